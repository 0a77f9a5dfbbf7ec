# ============================================================================
# cts.tcl  Clock tree settings of gyre_ltx, before the tree is built
# ============================================================================

# The partitions' and SRAMs' clock pins leave the list of macro pins that
# the common script hangs on register leaves.  A partition's own tree delays its registers by about as
# much as the top's tree, so its pin is fed from higher up the top's tree
# (cts_post.tcl), early by about the insertion delay that its view gives.
set partition_clock_pins {}
set sram_clock_pins {}
foreach pair $detached {
  set iterm [lindex $pair 0]
  if {[[[$iterm getInst] getMaster] getName] eq "gyre_link"} {
    lappend partition_clock_pins $pair
  } else {
    lappend sram_clock_pins $pair
  }
}
# The flowset SRAMs are hung by cts_post.tcl too, near their pins, since
# the nearest register leaf of the right latency can be 130 um away.
set detached {}
puts "cts: [llength $partition_clock_pins] partition and [llength $sram_clock_pins] SRAM clock pins held"

# Insertion delay of the partition at the slow corner, the rise of the
# max_clock_tree_path arc of its clk pin in the view
proc view_insertion_delay {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pin_start [string first "pin(\"$pin_name\")" $text]
  if {$pin_start < 0} {
    error "cts: no pin $pin_name in $lib_file"
  }
  set arc_start [string first "max_clock_tree_path" $text $pin_start]
  if {$arc_start < 0 || ![regexp -start $arc_start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path rise on $pin_name in $lib_file"
  }
  return $value
}

# The pins aim at the middle of the partition's two register groups.  On
# the partition's extracted layout at SS its flops are clocked 264.5 ps and
# its SRAMs 292.7 ps after its pin on average, both later than the view's
# insertion of 254.0 ps, so the middle lies 24.6 ps past the view's
# insertion.  Each group's mean is to lie within the clock window of the
# top's flops (own check clocks_hierarchy).
set partition_view_insertion [view_insertion_delay [lindex $::env(BLOCK_SLOW_LIBS) 0] clk]
set partition_lead [expr {$partition_view_insertion + 24.6}]
puts [format "cts: partition insertion delay from its view %.1f ps, aimed at %.1f ps" \
  $partition_view_insertion $partition_lead]


# ============================================================================
# Clock gates of the core clock
# ============================================================================

# The tree builder hung the gates high in the tree and built a tree of up
# to four levels below each, so a gate was clocked up to 180 ps before the
# registers that launch its enable.  Each gate is split instead into copies
# of at most 12 registers within 30 um, one at each group's centre, driving
# its registers directly.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_group_size 12
set gate_group_span [um2dbu 30.0]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a group of {iterm x y} across its longer side until each part
# is small enough
proc split_group {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::gate_group_size && $width + $height <= $::gate_group_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {max(2, int(ceil([llength $sorted] / double($::gate_group_size))))}]
  set half [expr {$groups / 2 * [llength $sorted] / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_group [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set core_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [[$inst findITerm CLK] getNet] eq $clock_port_net &&
      [$inst getName] ne "u_clocking.u_axi_clock_gate.u_icg"} {
    lappend core_gates $inst
  }
}
set core_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $core_gates]

set gate_clock_pins {}
foreach gate $core_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat $iterm [inst_centre [$iterm getInst]]]
    }
  }
  set groups [split_group $sinks]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
      $copy_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend gate_clock_pins [$copy findITerm CLK]
    incr index
  }
  $gate swapMaster $gate_master
}
# The copies hang on a net of their own behind one buffer beside the clock
# port, which cts_post.tcl moves to the port once the trees are built.
# Nothing is built below the copies.
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_gates_root]
set gate_net [odb::dbNet_create $block clknet_gates]
$gate_net setSigType CLOCK
$gate_root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2 + [um2dbu 4.0]}] [expr {[$core yMax] - [um2dbu 6.0]}]
$gate_root setPlacementStatus PLACED
[$gate_root findITerm A] connect $clock_port_net
[$gate_root findITerm Y] connect $gate_net
set gated_nets {}
foreach iterm $gate_clock_pins {
  $iterm disconnect
  $iterm connect $gate_net
  lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set_cts_config -skip_nets $gated_nets
puts "cts: [llength $core_gates] core clock gates split into [llength $gate_clock_pins] on clknet_gates"
