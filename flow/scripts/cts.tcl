# ============================================================================
# cts.tcl  Clock tree, timing repair and detailed placement
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

load_database 4_place.odb

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them
# apart from the registers.  Their clock pins are taken off the clock net
# before the tree is built and joined to a leaf net of the register tree
# after it.  Returns pairs of pin and former net.
proc detach_macro_clock_pins {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $pin_names && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  puts "cts: [llength $detached] macro clock pins detached"
  return $detached
}

# Gives each macro with detached clock pins a clock buffer of its own,
# beside its pins, fed from the net above a leaf of the register tree whose
# registers are clocked within 20 ps of the mean register latency less the
# macro's own lead (::macro_clock_lead, ps by master, for a block whose view
# carries its internal insertion delay).  The new buffer stands in for the
# leaf buffer, so the macro is clocked about as that leaf's registers are.
# Hung on a leaf net directly, the macro pins and their wire slowed the
# leaf's edge past the clock slew limit at its registers.  The tolerance
# widens when no leaf is found.
proc hang_macro_clock_pins {detached} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Leaf nets: driven by a buffer, loaded by register clock pins
  set leaves {}
  set total 0.0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [$iterm getName /]]
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {$driver eq "" || ![llength $arrivals] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set total [expr {$total + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
    lassign [$driver getLocation] x y
    lappend leaves [list $parent $mean $x $y [$net getName]]
  }
  if {!$count} {
    error "cts: no leaf net of the register tree found"
  }
  set register_mean [expr {$total / $count}]
  puts [format "cts: %d leaf nets, mean register latency %.1f ps" [llength $leaves] $register_mean]

  # Detached pins by macro
  set macros {}
  foreach pair $detached {
    set iterm [lindex $pair 0]
    dict lappend macros [[$iterm getInst] getName] $iterm
  }

  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set core [$block getCoreArea]
  set index 0
  dict for {name iterms} $macros {
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    set lead 0.0
    if {[info exists ::macro_clock_lead($master)]} {
      set lead $::macro_clock_lead($master)
    }
    set target [expr {$register_mean - $lead}]

    # Centre of the macro's clock pins, and a point 2 um outside the macro
    # edge nearest to it
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]
    set outline [$inst getBBox]
    set gap [um2dbu 2.0]
    set edges [list \
      [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMin] - $gap - [$buffer_master getWidth]}] $pin_y] \
      [list [expr {[$outline xMax] - $pin_x}] [expr {[$outline xMax] + $gap}] $pin_y] \
      [list [expr {$pin_y - [$outline yMin]}] $pin_x [expr {[$outline yMin] - $gap - [$buffer_master getHeight]}]] \
      [list [expr {[$outline yMax] - $pin_y}] $pin_x [expr {[$outline yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] edge_distance buffer_x buffer_y
    set buffer_x [expr {max([$core xMin], min($buffer_x, [$core xMax] - [$buffer_master getWidth]))}]
    set buffer_y [expr {max([$core yMin], min($buffer_y, [$core yMax] - [$buffer_master getHeight]))}]

    # Nearest leaf of the right latency; its parent net feeds the buffer
    set best ""
    for {set tolerance 20.0} {$best eq ""} {set tolerance [expr {$tolerance * 2}]} {
      set best_distance 1e18
      foreach leaf $leaves {
        lassign $leaf parent mean x y
        if {abs($mean - $target) > $tolerance} {
          continue
        }
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    lassign $best parent mean x y leaf_name

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "cts: %s (%d clock pins) on clkbuf_macro_%d from %s, beside leaf %s (leaf mean %.1f ps, target %.1f ps, %.1f um away)" \
      $name [llength $iterms] $index [$parent getName] $leaf_name $mean $target [dbu2um $best_distance]]
    incr index
  }
}

# ============================================================================
# Tree
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Every switching port gets its own buffer beside its pin.  Synthesis
# buffers are removed at floorplan, and repair_design left some inputs
# wired straight into logic.
buffer_ports

# Macro clock pins off the clock net
set detached [detach_macro_clock_pins $::env(CTS_MACRO_CLOCK_PINS)]

# A level hook may detach more pins (lappend detached) or set the lead of
# a block's clock pin in ps (::macro_clock_lead)
if {[file exists $level_dir/cts.tcl]} {
  source $level_dir/cts.tcl
}

# Register tree
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Macros on the register tree, then the level's own pins
hang_macro_clock_pins $detached
if {[file exists $level_dir/cts_post.tcl]} {
  source $level_dir/cts_post.tcl
}
estimate_parasitics -placement
repair_clock_nets

# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_corner_timing cts_tree
report_cts -out_file $build_dir/reports/cts_tree.txt

# Setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cells cts
report_design_area
report_corner_timing cts
check_flow_rules cts

write_stage 5_cts.odb
