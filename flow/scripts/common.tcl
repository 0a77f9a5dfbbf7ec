# ============================================================================
# common.tcl  Kit views, design loading and reports for OpenROAD stages
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
file mkdir $build_dir/reports

# ============================================================================
# Kit views
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# Standard cells first, so that the SDC units are ps and fF.  A session
# that writes a block view reads the one corner of that view.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set corner_libs [dict create SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)]
set block_typical_libs [expr {[info exists ::env(BLOCK_TYPICAL_LIBS)] ? $::env(BLOCK_TYPICAL_LIBS) : ""}]
set corner_block_libs [dict create SS $::env(BLOCK_SLOW_LIBS) TT $block_typical_libs FF $::env(BLOCK_FAST_LIBS)]

# Clock tree and routing stages repair setup and hold together, so they
# load the slow and the fast corner (FLOW_CORNERS) in one session.
set corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
  set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] == 1} {
  foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS) [dict get $corner_block_libs $corner]] {
    read_liberty $lib
  }
} else {
  # The fast corner's SIMPLE library is a later release, whose XOR and half
  # adder arcs are grouped apart from the slow one's (STA-1111).  Sign-off
  # reads each corner alone, so the message is left out of these sessions.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [dict get $corner_libs $name] $::env(MACRO_LIBS) [dict get $corner_block_libs $name]] {
      read_liberty -corner $name $lib
    }
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ============================================================================
# Design
# ============================================================================

proc load_database {stage_file} {
  read_db $::build_dir/$stage_file
  read_constraints
}

proc read_constraints {{period_ps ""}} {
  if {$period_ps eq ""} {
    set period_ps $::env(CLOCK_PERIOD_PS)
  }
  set ::clock_period_ps $period_ps
  set ::flow_test_pins_free 1
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use_cells
}

# Instances of a master, by name pattern, sorted by instance name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc um2dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu2um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Reports
# ============================================================================

# Cell counts by kind and threshold voltage
proc report_cells {stage} {
  set counts [dict create logic 0 flop 0 clock_gate 0 buffer 0 tap 0 macro 0]
  set vt [dict create L 0 R 0 SL 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts tap
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
      dict incr counts flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      dict incr vt $tag
    }
    set area [expr {$area + [dbu2um [$master getWidth]] * [dbu2um [$master getHeight]]}]
  }
  set cells [expr {[dict get $vt L] + [dict get $vt R] + [dict get $vt SL]}]
  set channel [open $::build_dir/reports/${stage}_cells.txt w]
  puts $channel [format "%-12s %8s" kind count]
  dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
  }
  puts $channel [format "%-12s %8d" "cells" $cells]
  puts $channel [format "%-12s %8.1f" "cell um2" $area]
  foreach tag {L R SL} {
    set share [expr {$cells ? 100.0 * [dict get $vt $tag] / $cells : 0.0}]
    puts $channel [format "%-12s %8d %6.1f%%" "Vt $tag" [dict get $vt $tag] $share]
  }
  close $channel
  puts [exec cat $::build_dir/reports/${stage}_cells.txt]
}

# Slow corner timing at the base period, and the worst paths at the ECO
# period when asked
proc report_stage_timing {stage {eco 0}} {
  set report $::build_dir/reports/${stage}_timing.rpt
  set periods [list $::env(CLOCK_PERIOD_PS)]
  if {$eco} {
    lappend periods $::env(ECO_PERIOD_PS)
  }
  set channel [open $report w]
  close $channel
  foreach period $periods {
    if {$period != $::env(CLOCK_PERIOD_PS)} {
      read_constraints $period
    }
    if {[llength [[ord::get_db_block] getRows]] && [is_placed]} {
      estimate_parasitics -placement
    }
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set line [format "%s at %s ps (slow corner): WNS %.1f ps TNS %.1f ps" $stage $period \
      [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    puts $line
    set channel [open $report a]
    puts $channel "# $line"
    close $channel
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  }
  if {[llength $periods] > 1} {
    read_constraints
  }
}

proc is_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
      return 0
    }
  }
  return 1
}

proc write_stage {stage_file} {
  write_db $::build_dir/$stage_file.tmp
  file rename -force $::build_dir/$stage_file.tmp $::build_dir/$stage_file
}

# ============================================================================
# Floorplan helpers
# ============================================================================

# Places a macro with its bounding box's lower left corner at x y (um)
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-20s %s at %.3f %.3f to %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation \
    [dbu2um [$box xMin]] [dbu2um [$box yMin]] [dbu2um [$box xMax]] [dbu2um [$box yMax]]]
}

# Orders macros by the mean bit index of the port bus that their pins reach
# through at most depth cells, so that macros line up with their pins.
proc order_by_port_bits {insts pin_pattern bus direction {depth 8}} {
  set keyed {}
  foreach inst $insts {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[string match $pin_pattern* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set bits [reach_port_bits $nets $bus $direction $depth]
    if {![llength $bits]} {
      puts "floorplan: warning, [$inst getName] reaches no $bus bit; ordered by name"
      lappend keyed [list 1e9 $inst]
    } else {
      lappend keyed [list [expr {[tcl::mathop::+ {*}$bits] / double([llength $bits])}] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc reach_port_bits {nets bus direction depth} {
  set seen [dict create]
  set bits {}
  set frontier $nets
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set key [$net getName]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      foreach iterm [$net getITerms] {
        set from_output [$iterm isOutputSignal]
        if {($direction eq "output" && $from_output) || ($direction eq "input" && !$from_output)} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [[$other getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          if {($direction eq "output" && [$other isOutputSignal]) ||
              ($direction eq "input" && [$other isInputSignal])} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $bits
}

# Partial blockage beside a macro's pin edge, deep enough for the given
# number of hold buffers on each input at half density
proc reserve_hold_room {inst buffers density} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[dbu2um [$buffer getWidth]] * [dbu2um [$buffer getHeight]]}]
  set box [$inst getBBox]
  set inputs 0
  set pin_x 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_or_constant $iterm]} {
      incr inputs
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + [dbu2um [$pin_box xMin]]}]
    }
  }
  set pin_x [expr {$pin_x / $inputs}]
  set x0 [dbu2um [$box xMin]]
  set x1 [dbu2um [$box xMax]]
  set y0 [dbu2um [$box yMin]]
  set y1 [dbu2um [$box yMax]]
  set band [expr {$inputs * $buffers * $buffer_area / (($y1 - $y0) * (1.0 - $density))}]
  set core [$block getCoreArea]
  if {abs($pin_x - $x0) < abs($pin_x - $x1)} {
    set from [expr {max([dbu2um [$core xMin]], $x0 - $::macro_halo_x - $band)}]
    set to [expr {$x0 - $::macro_halo_x}]
  } else {
    set from [expr {$x1 + $::macro_halo_x}]
    set to [expr {min([dbu2um [$core xMax]], $x1 + $::macro_halo_x + $band)}]
  }
  create_blockage -region [list $from $y0 $to $y1] -max_density [expr {round($density * 100)}]
  puts [format "hold room: %s %d inputs, band %.2f um at x %.2f to %.2f" [$inst getName] $inputs $band $from $to]
}

# A pin on a clock net or a tie cell needs no hold buffer
proc is_clock_or_constant {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^(TIE|ICG)} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return 1
    }
  }
  return 0
}

# Port names matching a pattern, buses in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over x_from to x_to on the north or south edge, each
# on its own track with at least one free track between neighbours
proc spread_pins {names edge layer_name x_from x_to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [dbu2um $origin]
  set step [dbu2um $step]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [dbu2um [$die yMax]] : [dbu2um [$die yMin]]}]
  set pitch [expr {($x_to - $x_from) / double([llength $names])}]
  if {$pitch < 2 * $step} {
    error "spread_pins: [llength $names] pins do not fit in $x_from to $x_to um"
  }
  set last_track -2
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $pitch}]
    set track [expr {max(round(($x - $origin) / $step), $last_track + 2)}]
    set last_track $track
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {$origin + $track * $step}] $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins not placed: [lrange $missing 0 20]"
  }
}

# ============================================================================
# Scan helpers
# ============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Deletes a tie or buffer whose output drives nothing, and its net
proc remove_dead_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
    return
  }
  if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# ============================================================================
# Flow checks
# ============================================================================

# Stops the stage on an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.  SDC names that match nothing stop it through
# the log check of run_stage.sh.
proc check_flow_rules {stage} {
  set block [ord::get_db_block]
  set failures {}

  # Unconstrained endpoints
  set report $::build_dir/reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks > $report
  set channel [open $report r]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    lappend failures "check_setup reports problems, see $report"
  }

  # Macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # Supplies
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 5} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "FLOW CHECK FAILED: $failure"
    }
    error "$stage: [llength $failures] flow check failures"
  }
  puts "$stage: flow checks passed (constraints, macros, supplies)"
}

# ============================================================================
# Back end helpers
# ============================================================================

# Setup and hold at every loaded corner, clock skew and electrical misses.
# The caller has set the parasitics.  Each corner's figures go on one line
# of the log, which the run register quotes.
proc report_corner_timing {stage} {
  set report $::build_dir/reports/${stage}_timing.rpt
  set channel [open $report w]
  close $channel
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set line [format "%s at %s ps (%s): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $::clock_period_ps $name $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    set channel [open $report a]
    puts $channel "# $line"
    close $channel
    report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  # The fanout count crashes OpenSTA after global routing, and the kit's
  # Liberty sets no fanout limit, so only slew and capacitance are counted
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "%s: %d slew, %d capacitance violations" $stage $slew $capacitance]
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}

# The kit's delay cells (HB*xp67) fall under the *xp* pattern of the
# cells never used.  Hold repair takes them back, because one delay cell
# does the work of three or four small buffers.
proc free_hold_cells {} {
  foreach name $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$name]
  }
}

# Worst setup and hold slack over the loaded corners, in ps
proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $hold]
}

# Parasitics of the routed database by OpenRCX with the platform's rules,
# written to SPEF and read back for every loaded corner.  ASAP7 has one set
# of rules, so every corner reads the same extraction.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach name $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $name $spef
    } else {
      read_spef $spef
    }
  }
}
