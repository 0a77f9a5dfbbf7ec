# ============================================================================
# round.tcl  One timing ECO round on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl
# The procedures of the post-route stage (flow/scripts/eco.tcl): net_pins,
# footprint, keeps_footprint and the wire procedures.  Only its proc
# commands are evaluated, since that script sources common.tcl again,
# which reads the kit's views a second time (STA-0482).
proc source_procs {file names} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  foreach name $names {
    if {![llength [info procs ::$name]]} {
      error "round: no procedure $name in $file"
    }
  }
}
source_procs $::env(SCRIPTS_DIR)/eco.tcl \
  {net_pins footprint keeps_footprint set_wires_aside drop_rerouted_wires reattach_wires
   iterm_of_pin wire_layer_lengths promotion_candidates gcell_index gcell_box promote_net}
set ::eco_footprints [dict create]

set ::clock_tree_built 1
set input_dir $::env(ECO_INPUT_DIR)
set round_script $::env(ECO_ROUND_SCRIPT)
set round [file rootname [file tail $round_script]]

# ============================================================================
# Sessions
# ============================================================================

# A routed database at the ECO period on its own extraction, at every
# loaded corner
#
# The flow's constraints leave scan_en and test_mode free, so that hold
# repair also covers the shift paths, and so time the scan paths at the
# functional clock too.  A round with ECO_ROUND_MODE func is judged and
# edited under sign-off's functional constraints instead, with the test
# controls held at 0: the flow's constraints read signoff_1's top after
# round 1 at -20.2 ps on scan_in[13] into partition 3's scan input, a path
# that sign-off's functional mode sets false.
proc load_routed {dir} {
  read_db $dir/7_final.odb
  if {[info exists ::env(ECO_ROUND_MODE)] && $::env(ECO_ROUND_MODE) eq "func"} {
    set ::clock_period_ps $::env(CLOCK_PERIOD_PS)
    set ::flow_test_pins_free 0
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use_cells
  } elseif {[info exists ::env(ECO_ROUND_MODE)] && $::env(ECO_ROUND_MODE) ne ""} {
    error "round: unknown ECO_ROUND_MODE $::env(ECO_ROUND_MODE)"
  } else {
    read_constraints
  }
  foreach name $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $name $dir/parasitics/7_final.spef
    } else {
      read_spef $dir/parasitics/7_final.spef
    }
  }
}

# Each corner is judged in a session of its own, as sign-off times it
# (ECO_STEP judge, with ECO_JUDGE before for the input or after for the
# round's result).  The report's first line goes to the log.
set step $::env(ECO_STEP)
if {$step eq "judge"} {
  set when $::env(ECO_JUDGE)
  load_routed [expr {$when eq "before" ? $input_dir : $build_dir}]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]

  set report $build_dir/reports/judge_${when}_$corner.rpt
  set channel [open $report w]
  puts $channel [format "# %s %s at %s ps (%s): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew, %d capacitance" \
    $round $when $::clock_period_ps $corner $setup_wns $setup_tns $hold_wns $hold_tns $slew $capacitance]
  close $channel
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  puts [exec head -n 1 $report]
  exit
}

# ============================================================================
# Edits
# ============================================================================

# The edits, legalization and global route of the touched nets are written
# to edit.odb; routing follows in sessions of their own (ECO_STEP route).
if {$step eq "edit"} {
  load_routed $input_dir

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }

  # The clock tree is frozen.  Its nets are marked dont_touch during the
  # edits, and its cells are checked after them; marking the cells too makes
  # the resizer stop (RSZ-3006) where it buffers a net into a clock gate's
  # enable.  Registers and clock gates cannot be resized, because every SDF*
  # and ICG* cell is dont_use.
  set clock_nets {}
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend clock_nets $net
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
  puts "$round: [llength $clock_nets] clock nets held, [dict size $clock_cells] cells on them"

  # A round that only swaps or sizes cells holds the cells on clock nets
  # too (hold_clock_cells, then release_clock_cells): the flavour move
  # passes over the clock nets' dont_touch
  proc hold_clock_cells {} {
    set ::held_clock_cells {}
    foreach name [dict keys $::clock_cells] {
      set inst [[ord::get_db_block] findInst $name]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::held_clock_cells $inst
      }
    }
  }
  proc release_clock_cells {} {
    foreach inst $::held_clock_cells {
      $inst setDoNotTouch 0
    }
    set ::held_clock_cells {}
  }

  # A flavour swap keeps every wire only where the new cell has the old
  # one's outline.  A round of swaps holds the cells that a swap could take
  # to another outline: those whose other flavours differ in outline, and
  # the hold buffers, which the swap exchanges for a BUFx2 (HB2xp67_R for
  # BUFx2_SL cost a detailed route of the top for 2 nets on run mend_2's
  # base).  What still changed outline is undone after the repair.
  proc hold_other_outlines {} {
    set ::held_outline {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set hold 0
      if {[string match HB* $master]} {
        set hold 1
      } elseif {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        foreach other {L R SL} {
          set other_master [[ord::get_db] findMaster $stem$other]
          if {$other ne $flavour && $other_master ne "NULL" && ![keeps_footprint $master $stem$other]} {
            set hold 1
          }
        }
      }
      if {$hold} {
        $inst setDoNotTouch 1
        lappend ::held_outline $inst
      }
    }
    puts "$::round: [llength $::held_outline] cells held whose swaps change the outline"
  }
  proc release_other_outlines {} {
    foreach inst $::held_outline {
      $inst setDoNotTouch 0
    }
    set ::held_outline {}
    set undone 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $::before $name]} {
        continue
      }
      set old_master [lindex [dict get $::before $name] 0]
      if {![keeps_footprint $old_master [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr undone
      }
    }
    puts "$::round: $undone swaps to another outline undone"
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  remove_fillers
  global_route -start_incremental

  # Every wire is set aside over the edits, and only the rerouted nets'
  # are dropped
  set_wires_aside $block

  # A round may name nets in round_promoted, to be routed on M6 and M7
  # (promote_net in flow/scripts/eco.tcl) in runs round_promote_halo
  # gcells either side of one.  It finds them with the wires attached:
  # reattach_wires, promotion_candidates, set_wires_aside.
  set round_promoted {}
  set round_promote_halo 0
  source $round_script

  foreach net $clock_nets {
    $net setDoNotTouch 0
  }

  # Only new and resized cells move; the others stay locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [keeps_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Touched instances, fill aside
  set touched [dict create added {} removed {} resized {} swapped {} moved {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    if {![dict exists $before $name]} {
      dict lappend touched added $name
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne $master} {
      dict lappend touched [expr {[keeps_footprint $old_master $master] ? "swapped" : "resized"}] $name
    } elseif {$old_location ne [$inst getLocation]} {
      dict lappend touched moved $name
    }
  }
  dict for {name record} $before {
    if {![string match FILLER* [lindex $record 0]] && [$block findInst $name] eq "NULL"} {
      dict lappend touched removed $name
    }
  }

  # Wires of every net whose pins changed or moved are rerouted
  set rerouted [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
  }
  foreach name [concat [dict get $touched added] [dict get $touched resized] [dict get $touched moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  set promoted {}
  foreach name $round_promoted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$round: no net $name to promote"
    }
    lappend promoted $net
    dict set rerouted $name $net
  }
  drop_rerouted_wires $block $rerouted

  set clock_touched {}
  foreach kind {removed resized swapped moved} {
    foreach name [dict get $touched $kind] {
      if {[dict exists $clock_cells $name]} {
        lappend clock_touched $name
      }
    }
  }
  if {[llength $clock_touched]} {
    error "$round: clock tree cells changed: [lrange $clock_touched 0 20]"
  }

  set channel [open $build_dir/reports/touched.txt w]
  set count 0
  foreach kind {added removed resized swapped moved} {
    set names [dict get $touched $kind]
    incr count [llength $names]
    puts $channel [format "%-8s %5d  %s" $kind [llength $names] [lsort -dictionary $names]]
  }
  puts $channel [format "%-8s %5d" touched $count]
  puts $channel [format "%-8s %5d" rerouted [dict size $rerouted]]
  close $channel
  set channel [open $build_dir/reports/rerouted.txt w]
  foreach name [lsort -dictionary [dict keys $rerouted]] {
    puts $channel $name
  }
  close $channel
  puts [format "%s: %d instances touched, %d nets rerouted" $round $count [dict size $rerouted]]

  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
  reattach_wires $block
  foreach net $promoted {
    promote_net $net $round_promote_halo
  }
  puts "$round: [llength $promoted] nets promoted to M6 and M7"
  write_stage edit.odb
  exit
}

# ============================================================================
# Routing
# ============================================================================

if {$step ne "route"} {
  error "round: unknown step $step"
}

# An untouched pin can lose its access point when the router runs again on
# a routed block (DRT-1231).  The controller then lists the pin in
# route_pins.txt, and its net is routed again too.
read_db $build_dir/edit.odb
set block [ord::get_db_block]
set pins_file $build_dir/reports/route_pins.txt
if {[file exists $pins_file]} {
  set channel [open $pins_file]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$round: no instance for pin $pin of route_pins.txt"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$round: [$net getName] routed again for $pin"
  }
  close $channel
}

# A round that kept every wire, such as one of flavour swaps alone, needs
# no router, which passed 11.5 GB a tenth into its first pass on the top
if {[file size $build_dir/reports/rerouted.txt] == 0 && ![file exists $pins_file]} {
  puts "$round: every wire kept, no routing"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
}
if {![design_is_routed -verbose]} {
  error "$round: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches from the wires that the session holds
report_cells $round
write_stage 7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
file mkdir $build_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/parasitics/7_final.spef
