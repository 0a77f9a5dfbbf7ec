# ============================================================================
# cts_post.tcl  Clock pins of the top, and the delay ahead of its register tree
# ============================================================================

# The tree builder balances the axi_clk gate's branch with a chain of delay
# buffers in front of the gate, which clocked the AXI4-Lite registers about
# 470 ps after the core registers.  The gate is moved up the tree instead,
# so that its registers are clocked with the core's.  The partitions' clock
# pins get a tree of their own from the clock port, and the register tree
# is delayed at its root until the partitions' registers and the top's are
# clocked together.

set block [ord::get_db_block]
set axi_gate [$block findInst u_clocking.u_axi_clock_gate.u_icg]
if {$axi_gate eq "NULL"} {
  error "cts: axi_clk gate u_clocking.u_axi_clock_gate.u_icg not found"
}

proc update_clock_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# Mean clock arrival at the registers of one clock, in ps
proc register_mean {clock_name} {
  set latencies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [[$inst findITerm CLK] getName /]]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend latencies $arrival
    }
  }
  if {![llength $latencies]} {
    error "cts: no register of clock $clock_name found"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
}

# A net of the ungated core tree: reached from the clock port through
# buffers alone.  Nets behind a clock gate would clock a pin only while
# that gate's enable is high.
proc on_core_tree {net} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  while {$net ne "NULL"} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Nets of the core tree that a clock buffer drives, with the arrival at the
# driver's output and its location.  The clock port's own net is left out,
# since a pin added there slows the whole tree, and so are the partitions'
# tree and, unless asked for, the buffers ahead of the register tree.
proc clock_net_candidates {{root_delay 0}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(CTS_BUFFERS) && $master ne $::env(CTS_ROOT_BUFFER)} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set excluded {^(delaybuf|clkbuf_partition|clkbuf_root_delay|clkbuf_gates|clkbuf_sram)|clknet_gates$}
    if {$root_delay} {
      set excluded {^(delaybuf|clkbuf_partition|clkbuf_gates|clkbuf_sram)|clknet_gates$}
    }
    if {$net eq "NULL" || [regexp $excluded [$inst getName]]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    if {![on_core_tree $net]} {
      continue
    }
    lappend candidates [list $net [pin_arrival $output] [$inst getLocation]]
  }
  return $candidates
}

# The candidate whose estimated arrival at the pin comes nearest the target.
# The wire from the driver, buffered later, is counted at 0.4 ps per um,
# and nearer drivers win ties.
proc best_clock_net {candidates target iterm} {
  set box [$iterm getBBox]
  return [best_clock_net_at $candidates $target \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc best_clock_net_at {candidates target pin_x pin_y} {
  set best ""
  set best_score 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival location
    set distance [dbu2um [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]]
    set estimate [expr {$arrival + 0.4 * $distance}]
    set score [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [concat $candidate $estimate]
    }
  }
  return $best
}

# Buffers left driving nothing, back along a chain
proc remove_dead_clock_chain {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

set ::clock_buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set ::clock_buffer_counts [dict create]
set ::repeater_pitch [um2dbu 100.0]

# New clock buffer at x y (dbu) driven from input_net; returns its output net
proc new_clock_buffer {prefix input_net x y} {
  set block [ord::get_db_block]
  set name ${prefix}_[expr {[dict exists $::clock_buffer_counts $prefix] ? [dict get $::clock_buffer_counts $prefix] : 0}]
  dict incr ::clock_buffer_counts $prefix
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers from (x0, y0) to (x1, y1), first along y and then along x, at
# most repeater_pitch apart, the last at (x1, y1); returns its output net
proc clock_chain {prefix input_net x0 y0 x1 y1} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil(double($length) / $::repeater_pitch)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set run [expr {double($length) * $stage / $stages}]
    if {$run <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($run - abs($y1 - $y0))}]
      set y $y1
    }
    set net [new_clock_buffer $prefix $net $x $y]
  }
  return $net
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Core clock gates
# ============================================================================

# The gate copies from cts.tcl have a tree of their own below
# clkbuf_gates_root, which the tree builder hung on the register tree as
# one sink.  The root moves to the clock port, and buffers go ahead of it
# until the gated registers are clocked with the ungated ones, so that each
# gate stands where a leaf buffer would.
proc register_groups {} {
  set gated {}
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq ""} {
      continue
    } elseif {[string match ICGx5* [$driver getName]]} {
      lappend gated [pin_arrival $clock_iterm]
    } elseif {[on_core_tree $net]} {
      lappend ungated [pin_arrival $clock_iterm]
    }
  }
  return [list $gated $ungated]
}

proc spread {values} {
  return [format "%.1f ps mean (%.1f to %.1f)" [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set gate_root [$block findInst clkbuf_gates_root]
if {$gate_root eq "NULL"} {
  error "cts: clkbuf_gates_root not found"
}
set gate_feed [$gate_root findITerm A]
set gate_old_net [$gate_feed getNet]
$gate_feed disconnect
$gate_feed connect [[$block findBTerm clk] getNet]
set removed [remove_dead_clock_chain $gate_old_net]
puts "cts: gate tree root on the clock port, $removed buffers above it removed"
lassign [$gate_root getLocation] gate_root_x gate_root_y

update_clock_arrivals
lassign [register_groups] gated ungated
puts "cts: gate tree built, gate clock pins [spread [lmap iterm $gate_clock_pins {pin_arrival $iterm}]],\
 gated registers [spread $gated], ungated [spread $ungated]"

set gate_delay_count 0
set gate_feed [$gate_root findITerm A]
while {1} {
  set gated_mean [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated])}]
  set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / double([llength $ungated])}]
  if {$ungated_mean - $gated_mean < 12.0 || $gate_delay_count >= 12} {
    break
  }
  set input_net [$gate_feed getNet]
  set delayed [new_clock_buffer clkbuf_gates_delay $input_net \
    [expr {$gate_root_x + [um2dbu 2.0] * ($gate_delay_count + 1)}] $gate_root_y]
  $gate_feed disconnect
  $gate_feed connect $delayed
  incr gate_delay_count
  update_clock_arrivals
  lassign [register_groups] gated ungated
}
puts "cts: $gate_delay_count buffers ahead of the gate tree, gate clock pins\
 [spread [lmap iterm $gate_clock_pins {pin_arrival $iterm}]], gated registers [spread $gated], ungated [spread $ungated]"

set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]) &&
        [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend dead $inst $net
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach {inst net} $dead {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: $removed clock buffers left without loads removed"

# ============================================================================
# axi_clk gate
# ============================================================================

update_clock_arrivals
set core_mean [register_mean clk]
set axi_mean [register_mean axi_clk]
set gate_clock [$axi_gate findITerm CLK]
set gate_arrival [pin_arrival $gate_clock]
set branch [expr {$axi_mean - $gate_arrival}]
set gate_target [expr {$core_mean - $branch}]
puts [format "cts: core registers %.1f ps, axi_clk registers %.1f ps, gate branch %.1f ps" \
  $core_mean $axi_mean $branch]

set old_net [$gate_clock getNet]
lassign [best_clock_net [clock_net_candidates] $gate_target $gate_clock] net arrival location estimate
$gate_clock disconnect
$gate_clock connect $net
set removed [remove_dead_clock_chain $old_net]
puts [format "cts: axi_clk gate on %s (driver output %.1f ps, target %.1f ps), %d delay buffers removed" \
  [$net getName] $arrival $gate_target $removed]

update_clock_arrivals
puts [format "cts: axi_clk registers now %.1f ps, core registers %.1f ps" \
  [register_mean axi_clk] [register_mean clk]]

# ============================================================================
# Partition clock pins
# ============================================================================

# A partition's registers are clocked its insertion delay (from its view)
# after its pin.  Hung on the register tree at the core registers' latency
# less that delay, the pins, on the partitions' north edges 100 um apart and
# up to 250 um from the clock port, were reached 150 to 220 ps after the
# edge, and the partitions' registers were clocked 60 to 130 ps after the
# top's.  The pins are fed instead by a tree of their own: a buffer beside
# the clock port, a trunk to a point midway between the two pairs of pins,
# and a branch buffer midway between the two pins of each pair, with
# repeaters at most 100 um apart.  At 60 um, five buffers deep, the pins
# were reached 260 ps after the edge.
#
# Each pin then gets a buffer of its own, 3 um north of it.  A partition's
# view gives its clock tree and clock-to-output at an ideal edge on its clk
# pin.  Driven by the branch buffer over about 50 um, the pins of signoff_1
# saw a 73 ps edge at SS, which slowed the partition's first clock buffer
# from about 36 ps to 48 ps; flat timing read the partitions' registers
# about 17 ps later than the top did against the views, and missed setup
# by 2.5 ps from partition 3 into the top's registers and scan_out[14].


set block [ord::get_db_block]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
puts "cts: the clock port drives [join [lmap iterm [$port_net getITerms] {$iterm getName /}] {, }]"

# Pins by x, in pairs of neighbours
set pins [lmap pair $partition_clock_pins {lindex $pair 0}]
set pins [lsort -command {apply {{a b} {expr {[lindex [iterm_centre $a] 0] - [lindex [iterm_centre $b] 0]}}}} $pins]
set pairs {}
for {set index 0} {$index < [llength $pins]} {incr index 2} {
  lappend pairs [lrange $pins $index [expr {$index + 1}]]
}

# Branch points 3 um north of the pins, trunk end midway between them
set pin_y [lindex [iterm_centre [lindex $pins 0]] 1]
set branch_y [expr {$pin_y + [um2dbu 3.0]}]
set branch_xs {}
foreach pair $pairs {
  set xs [lmap iterm $pair {lindex [iterm_centre $iterm] 0}]
  lappend branch_xs [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
}
set trunk_x [expr {([tcl::mathop::+ {*}$branch_xs]) / [llength $branch_xs]}]

# Feed buffer beside the port, inside the core
set port_box [[$block findBTerm clk] getBBox]
set feed_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed_y [expr {[$core yMax] - [um2dbu 3.0]}]
set feed_net [new_clock_buffer clkbuf_partition $port_net $feed_x $feed_y]
set trunk_net [clock_chain clkbuf_partition $feed_net $feed_x $feed_y $trunk_x $branch_y]
foreach pair $pairs branch_x $branch_xs {
  set branch_net [clock_chain clkbuf_partition $trunk_net $trunk_x $branch_y $branch_x $branch_y]
  foreach iterm $pair {
    set pin_x [lindex [iterm_centre $iterm] 0]
    $iterm connect [clock_chain clkbuf_partition $branch_net $branch_x $branch_y $pin_x $branch_y]
  }
}
puts [format "cts: partition clock tree of %d buffers, trunk to (%.1f, %.1f) um" \
  [dict get $::clock_buffer_counts clkbuf_partition] [dbu2um $trunk_x] [dbu2um $branch_y]]

update_clock_arrivals
set pin_arrivals {}
foreach iterm $pins {
  set arrival [pin_arrival $iterm]
  lappend pin_arrivals $arrival
  puts [format "cts: %s/clk reached at %.1f ps" [[$iterm getInst] getName] $arrival]
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / double([llength $pin_arrivals])}]

# ============================================================================
# Flowset SRAM clock pins
# ============================================================================

# Each SRAM is clocked 20 ps ahead of the core registers, which gives its
# read path, the longest of the flowset stage, that much more time.  At
# 40 ps ahead, the SRAMs were reached 52 ps before the top's registers at
# the slow corner after routing, past the 49 ps window about them.
#
# An SRAM's clock pin takes 25 fF.  Hung straight on a net of the register
# tree, it slowed that net's edge to 160 ps at its far leaf buffers, whose
# registers came 90 ps late.  Each SRAM gets a buffer beside its pin
# instead, fed by a tap buffer beside the driver of the chosen net, so that
# the net sees one buffer input, with repeaters at most 100 um apart
# between them.  The pin is timed after each try, and the next try aims off
# by the error, for at most four tries.
set core_mean [register_mean clk]
set sram_target [expr {$core_mean - 20.0}]
set candidates [clock_net_candidates]
set clock_buffer_width [$::clock_buffer_master getWidth]
set clock_buffer_height [$::clock_buffer_master getHeight]
foreach pair $sram_clock_pins {
  set iterm [lindex $pair 0]
  lassign [iterm_centre $iterm] pin_x pin_y
  set outline [[$iterm getInst] getBBox]
  set gap [um2dbu 2.0]
  set edges [list \
    [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMin] - $gap - $clock_buffer_width}] $pin_y] \
    [list [expr {[$outline xMax] - $pin_x}] [expr {[$outline xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$outline yMin]}] $pin_x [expr {[$outline yMin] - $gap - $clock_buffer_height}]] \
    [list [expr {[$outline yMax] - $pin_y}] $pin_x [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] edge_distance buffer_x buffer_y
  set buffer_x [expr {max([$core xMin], min($buffer_x, [$core xMax] - $clock_buffer_width))}]
  set buffer_y [expr {max([$core yMin], min($buffer_y, [$core yMax] - $clock_buffer_height))}]

  set aim [expr {$sram_target - 56.0}]
  for {set try 1} {1} {incr try} {
    lassign [best_clock_net_at $candidates $aim $buffer_x $buffer_y] net arrival location estimate
    lassign $location driver_x driver_y
    set tap_x [expr {$driver_x + $clock_buffer_width}]
    set tap_net [new_clock_buffer clkbuf_sram_tap $net $tap_x $driver_y]
    set sram_net [clock_chain clkbuf_sram $tap_net $tap_x $driver_y $buffer_x $buffer_y]
    $iterm connect $sram_net
    update_clock_arrivals
    set error [expr {[pin_arrival $iterm] - $sram_target}]
    puts [format "cts: %s/clk on %s through its own buffers (driver output %.1f ps, %.1f um away), reached at %.1f ps, target %.1f ps" \
      [[$iterm getInst] getName] [$net getName] $arrival \
      [dbu2um [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]] [pin_arrival $iterm] $sram_target]
    if {abs($error) < 12.0 || $try >= 4} {
      break
    }
    $iterm disconnect
    remove_dead_clock_chain $sram_net
    set aim [expr {$aim - $error}]
  }
}

# ============================================================================
# Register tree delayed at the clock port
# ============================================================================

# Buffers go between the clock port and everything it drove before the
# partitions' tree, one at a time, until the core registers' mean latency
# is within half a buffer of the partitions' pin arrival plus their
# registers' delay behind the pin (partition_lead, cts.tcl).  They stand
# beside the port.  The pins are timed again
# at each step, since the port's net gets shorter with the first buffer.
set core_mean [register_mean clk]
puts [format "cts: core registers %.1f ps, partitions' registers about %.1f ps" \
  $core_mean [expr {$pin_mean + $partition_lead}]]
set feed_input [[$block findInst clkbuf_partition_0] findITerm A]
set step 0.0
set delay_count 0
while {1} {
  set arrivals [lmap iterm $pins {pin_arrival $iterm}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) + $partition_lead}]
  set remaining [expr {$target - $core_mean}]
  if {$remaining < $step / 2.0 || $delay_count >= 12} {
    break
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $feed_input} {
      lappend loads $iterm
    }
  }
  set delayed [new_clock_buffer clkbuf_root_delay $port_net \
    [expr {$feed_x - [um2dbu 2.0] * ($delay_count + 1)}] [expr {$feed_y - [um2dbu 2.0]}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  incr delay_count
  update_clock_arrivals
  set mean [register_mean clk]
  set step [expr {$mean - $core_mean}]
  set core_mean $mean
}
puts [format "cts: %d buffers ahead of the register tree, core registers now %.1f ps, partitions' about %.1f ps" \
  $delay_count $core_mean $target]

# ============================================================================
# axi_clk gate, on the buffers ahead of the register tree
# ============================================================================

# Its branch is shorter than the register tree, and the register tree's root
# net, the earliest it could join above, left the AXI4-Lite registers about
# 35 ps late.  The buffers ahead of the register tree give earlier nets.
update_clock_arrivals
set core_mean [register_mean clk]
set branch [expr {[register_mean axi_clk] - [pin_arrival $gate_clock]}]
set gate_target [expr {$core_mean - $branch}]
lassign [best_clock_net [clock_net_candidates 1] $gate_target $gate_clock] net arrival location estimate
$gate_clock disconnect
$gate_clock connect $net
update_clock_arrivals
puts [format "cts: axi_clk gate on %s (driver %.1f ps, target %.1f ps), axi_clk registers %.1f ps, core %.1f ps" \
  [$net getName] $arrival $gate_target [register_mean axi_clk] [register_mean clk]]

# ============================================================================
# Report
# ============================================================================

update_clock_arrivals
puts [format "cts: core registers %.1f ps, axi_clk registers %.1f ps" [register_mean clk] [register_mean axi_clk]]
foreach iterm $pins {
  puts [format "cts: %s/clk reached at %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
lassign [register_groups] gated ungated
puts "cts: gate clock pins [spread [lmap iterm $gate_clock_pins {pin_arrival $iterm}]],\
 gated registers [spread $gated], ungated [spread $ungated]"
