# ============================================================================
# eco.tcl  Gyre-LTX settings of the post-route repair
# ============================================================================

# The partitions' views give each input one hold value, taken at an ideal
# clock edge and without the partitions' own derates.  Flat timing read up
# to 20 ps less hold at the partitions' inputs than the top did against the
# views (top_route_3), so the repair on extracted parasitics leaves 20 ps
# more there.  Before routing the estimates read hold at these inputs far
# lower, and the same margin at the clock tree cost 11,449 hold buffers.
set_clock_uncertainty -hold 28 [get_pins u_link*/clk]

# The paths from the scan inputs into the partitions' scan inputs are shift
# paths.  Shift mode times them at its own 10 ns period, and the functional
# constraints of sign-off set them false (the flat timing session proves
# that each of these pins reaches only scan inputs whose scan enable is 0
# in functional mode).  The flow's constraints leave the test controls free
# and so time them at the functional period as well, a mode that the block
# does not have: on signoff_2's routed top that read -43.4 ps from
# scan_in[15] once the repeaters below were on its net, and asked for two
# more passes of repair and routing.  Their hold checks stay.
set_false_path -setup -to [get_pins u_link*/scan_in*]

# ============================================================================
# Repeaters into the partitions
# ============================================================================

# repair_design left the nets from scan_in[10] and scan_in[15] to the
# partitions' scan inputs unbuffered over their last 212 um (448 ps and
# 490 ps at the pins against 320 ps, top_route_4 at global route).  Each
# net into a partition's input whose driver lies over 100 um from the pin,
# with a slew within 10% of the limit at the pin gets repeaters at most
# 90 um apart, the last 2 um north of the pin.
proc level_eco_repair {} {
  partition_repeaters
  far_load_buffers
}

proc partition_repeaters {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set pitch [um2dbu 90.0]
  set count 0
  set nets 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gyre_link"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      # Pins on the north edge, driven from the strip above the partitions
      set box [$iterm getBBox]
      set edge [[$inst getBBox] yMax]
      lassign [$driver getLocation] x0 y0
      if {[$box yMax] < $edge - [um2dbu 1.0] || $y0 < $edge} {
        continue
      }
      set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y1 [expr {[$box yMax] + [um2dbu 2.0]}]
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set pin [get_pins [$iterm getName /]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$length <= [um2dbu 100.0] || $slew <= 288.0} {
        continue
      }
      set stages [expr {int(ceil(double($length) / $pitch))}]
      $iterm disconnect
      set input_net $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set run [expr {double($length) * $stage / $stages}]
        if {$run <= abs($x1 - $x0)} {
          set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - abs($x1 - $x0))}]
        }
        set name partition_repeater_$count
        set buffer [odb::dbInst_create $block $master $name]
        set output_net [odb::dbNet_create $block net_$name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        set input_net $output_net
        incr count
      }
      $iterm connect $input_net
      incr nets
    }
  }
  puts "eco: $count repeaters on $nets nets into the partitions"
}

# ============================================================================
# Far loads of the strongest buffers
# ============================================================================

# On signoff_2's routed top the ingress read pointers drive the crossbar's
# selects through BUFx24 buffers, the strongest.  One of them (net14581)
# spreads 91 loads over 20 x 17 um, and the wire's resistance alone left
# its far loads at 313 ps at SS and 344 ps at FF against 320 ps, with its
# near loads at 52 ps (after pass 1, eco_judge_FF_timing.rpt).  Sizing
# cannot help there.  For each net over its slew limit whose driver is
# already a buffer of the largest drive, the loads that read over half the
# limit move to a BUFx12f of the driver's flavour placed at their centre,
# which the net drives in their place.
proc far_load_buffers {} {
  set block [ord::get_db_block]
  set report $::build_dir/reports/eco_far_loads.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
      continue
    }
    if {[string first / $name] < 0} {
      continue
    }
    set net [[iterm_of_pin $block $name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]] || [stronger_master $master] ne ""} {
      continue
    }
    dict set nets [$net getName] [list $net $driver $limit]
  }
  set count 0
  dict for {name record} $nets {
    lassign $record net driver limit
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> flavour]} {
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName /]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit / 2.0} {
        lappend far $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} {
      continue
    }
    set index 0
    while {[$block findInst far_load_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour] far_load_buffer_$index]
    set far_net [odb::dbNet_create $block net_far_load_buffer_$index]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "eco: $name, driven by [[$driver getMaster] getName], gives [llength $far] far loads to [$buffer getName]"
    incr count
  }
  puts "eco: $count buffers for far loads of the strongest buffers"
}
