# ============================================================================
# eco.tcl  Timing repair of the routed database on extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

# ============================================================================
# Procedures, shared with the ECO rounds (eco/scripts/round.tcl)
# ============================================================================

# Markers in a report of the detailed router, one per violation.  A
# report that is missing is an error, never a count of 0.
proc route_violations {report} {
  set channel [open $report r]
  set violations 0
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
  return $violations
}

# The sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName /]
  }
  return [lsort $pins]
}

# The instance that drives a net, or "" for a net driven by a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The instance pin of a name that a report or the router prints
# (INSTANCE/PIN, with or without escapes in the instance name)
proc iterm_of_pin {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  # The router prints bus-like instance names without the database's escapes
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$slash < 0 || $inst eq "NULL"} {
    error "eco: no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# A swap to a master of the same outline and pin shapes, such as another
# flavour of the cell, keeps the cell's place and its wires
proc footprint {name} {
  if {![dict exists $::eco_footprints $name]} {
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set ::eco_footprints $name $shapes
  }
  return [dict get $::eco_footprints $name]
}
set ::eco_footprints [dict create]

proc keeps_footprint {old_master master} {
  return [expr {$old_master eq $master || [footprint $old_master] eq [footprint $master]}]
}

# The global router drops the wire of every net that an edit marks, a
# flavour swap's too, during repair and at its update.  set_wires_aside
# detaches every wire before the edits; restore_wires destroys those of
# the nets in the dict rerouted (name to net) and of removed nets, after
# which global_route -end_incremental runs and reattach_wires puts the
# others back.
proc set_wires_aside {block} {
  set ::eco_wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set ::eco_wires [$net getName] $wire
      $wire detach
    }
  }
}

proc drop_rerouted_wires {block rerouted} {
  dict for {name wire} $::eco_wires {
    if {[dict exists $rerouted $name] || [$block findNet $name] eq "NULL"} {
      odb::dbWire_destroy $wire
      dict unset ::eco_wires $name
    }
  }
}

proc reattach_wires {block} {
  dict for {name wire} $::eco_wires {
    $wire attach [$block findNet $name]
  }
  set ::eco_wires [dict create]
}

# A session's edits against the database that it read: new cells, other
# masters, places and orientations, and the pins of every changed net
proc write_journal {block before net_before file} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      lappend cells [list new $name $master $place]
    } else {
      lassign [dict get $before $name] old_master old_location
      if {$old_master ne $master || $old_location ne [$inst getLocation]} {
        lappend cells [list changed $name $master $place]
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [net_pins $net]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne $pins} {
      lappend nets [list $name [$net getSigType] $pins]
    }
  }
  set channel [open $file w]
  puts $channel [list $cells $nets]
  close $channel
  puts "eco: [llength $cells] cells and [llength $nets] nets handed on in $file"
}

proc replay_journal {block file} {
  set channel [open $file]
  lassign [read $channel] cells nets
  close $channel
  foreach cell $cells {
    lassign $cell kind name master_name place
    lassign $place x y orientation
    set master [[ord::get_db] findMaster $master_name]
    if {$kind eq "new"} {
      set inst [odb::dbInst_create $block $master $name]
    } else {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
      }
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Pins leave their old nets first, then join their new ones
  set wanted [dict create]
  foreach entry $nets {
    lassign $entry name type pins
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getName /] ni $pins} {
        $iterm disconnect
      }
    }
    dict set wanted $name $pins
  }
  dict for {name pins} $wanted {
    set net [$block findNet $name]
    foreach pin $pins {
      set iterm [iterm_of_pin $block $pin]
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
    }
  }
  puts "eco: [llength $cells] cells and [llength $nets] nets of the sessions before made again"
}

# ============================================================================
# Long nets of failing setup paths routed on M6 and M7
# ============================================================================

# The global router assigns layers by congestion alone, and on the top it
# put long repeater nets on M2, at 46 ohm/um against M6's 12 (the kit's
# layer resistances in setRC.tcl).  On run mend_1's routed top the four
# repeater nets from u_link3/scan_out[2] and scan_out[3] towards the west
# edge ran 105 to 112 um each, mostly on M2 and M4, and left those outputs
# at -23.5 ps after three passes of this repair, which sizes and swaps
# only.  A promoted net loses its wire and its global route guides and
# gets new guides one gcell wide: the pin stacks up to M6, M6 along the
# driver's row and M7 along the load's column; the detailed router then
# routes it within them.  A trial on that database (both nets of each of
# the two paths promoted, one detailed route) took scan_out[15] from -23.5
# to +23.4 ps, the rest of the design unchanged; the router kept 96 to 108
# um of three nets on M6 and took 77 to 80 um of the other two on M4.  The
# path to scan_out[12], not promoted, then led at +13.9 ps, about as close
# as sign-off reads these paths worse than this stage's judge (-35.9
# against -23.5 ps on run mend_1).  So the nets of every path under
# promote_slack_ps are promoted, from promote_min_um of length on.
set promote_min_um 40.0
set promote_slack_ps 20.0

# Routed length of a net on each layer, in um
proc wire_layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {1} {
    set op [$decoder next]
    # END_DECODE
    if {$op == 12} {
      break
    }
    # PATH, JUNCTION, SHORT and VWIRE start a path
    if {$op <= 3} {
      set previous ""
      set layer [[$decoder getLayer] getName]
      continue
    }
    # VIA and TECH_VIA change the layer
    if {$op == 6 || $op == 7} {
      set layer [[$decoder getLayer] getName]
      continue
    }
    # POINT and POINT_EXT extend the path
    if {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set run [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $run / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
      }
      set previous $point
    }
  }
  return $lengths
}

# Names of the nets to promote: every routed two-pin signal net between two
# standard cells on one of the max_paths worst paths under slack_ps of
# setup slack at a loaded corner (through the pins named, if any), at
# least min_um long, with less than upper_share of its length on M6 and M7
proc promotion_candidates {min_um slack_ps {max_paths 1000} {through {}} {upper_share 0.5}} {
  set block [ord::get_db_block]
  set names [dict create]
  set options [list -path_delay max -group_path_count $max_paths \
    -endpoint_path_count 1 -slack_max $slack_ps -sort_by_slack]
  if {[llength $through]} {
    lappend options -through $through
  }
  set path_ends [find_timing_paths {*}$options]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set iterm [iterm_of_pin $block [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 ||
          [llength [$net getBTerms]] != 0 || [dict exists $names [$net getName]]} {
        continue
      }
      set standard 1
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock] || [[[$other getInst] getMaster] getType] ne "CORE"} {
          set standard 0
        }
      }
      if {!$standard} {
        continue
      }
      set total 0.0
      set upper 0.0
      dict for {layer run} [wire_layer_lengths $net] {
        set total [expr {$total + $run}]
        if {$layer in {M6 M7}} {
          set upper [expr {$upper + $run}]
        }
      }
      if {$total >= $min_um && $upper < $total * $upper_share} {
        dict set names [$net getName] [format "%.1f um, %.1f um on M6 and M7" $total $upper]
      }
    }
  }
  return $names
}

# The gcell column or row of a coordinate on the grid's lines
proc gcell_index {lines coordinate} {
  set index [lsearch -integer -sorted -bisect $lines $coordinate]
  return [expr {max($index, 0)}]
}

# A guide box of the gcells from column c0 to c1 and row r0 to r1
proc gcell_box {xs ys c0 r0 c1 r1 xmax ymax} {
  set left [lindex $xs [expr {min($c0, $c1)}]]
  set bottom [lindex $ys [expr {min($r0, $r1)}]]
  set c [expr {max($c0, $c1) + 1}]
  set r [expr {max($r0, $r1) + 1}]
  set right [expr {$c < [llength $xs] ? [lindex $xs $c] : $xmax}]
  set top [expr {$r < [llength $ys] ? [lindex $ys $r] : $ymax}]
  return [odb::new_Rect $left $bottom $right $top]
}

# New guides for a two-pin net whose wire is gone: a via stack from M1 to
# M6 in the driver's gcell, M6 along its row to the load's column, M7
# along that column to the load's row, and a stack from M7 down to M1
# there.  Both pins are on M1, as every standard cell's are.  The M6 and M7
# runs are 2 x halo + 1 gcells wide; the post-route stage uses one.
proc promote_net {net {halo 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set xmax [$die xMax]
  set ymax [$die yMax]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    error "promote: [$net getName] has no driver or no load"
  }
  set cells {}
  foreach iterm [list $driver $load] {
    set box [$iterm getBBox]
    lappend cells [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $cells c0 r0 c1 r1
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  # Driver stack, M1 to M6
  for {set index 0} {$index < 5} {incr index} {
    set box [gcell_box $xs $ys $c0 $r0 $c0 $r0 $xmax $ymax]
    set guide [odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $box 0]
    if {$index == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
  # M6 along the driver's row, M7 along the load's column
  set m6 [lindex $layers 5]
  set m7 [lindex $layers 6]
  set last_column [expr {[llength $xs] - 1}]
  set last_row [expr {[llength $ys] - 1}]
  set low_row [expr {max($r0 - $halo, 0)}]
  set high_row [expr {min($r0 + $halo, $last_row)}]
  set low_column [expr {max($c1 - $halo, 0)}]
  set high_column [expr {min($c1 + $halo, $last_column)}]
  odb::dbGuide_create $net $m6 $m6 [gcell_box $xs $ys $c0 $low_row $c1 $high_row $xmax $ymax] 0
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $low_column $low_row $high_column $high_row $xmax $ymax] 0
  odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $low_column $r0 $high_column $r1 $xmax $ymax] 0
  # Load stack, M7 to M1
  for {set index 5} {$index >= 0} {incr index -1} {
    set box [gcell_box $xs $ys $c1 $r1 $c1 $r1 $xmax $ymax]
    set guide [odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $box 0]
    if {$index == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# ============================================================================
# Electrical repair by drive strength
# ============================================================================

# The repair session reads the extraction and no estimate, so a net that
# repair_design creates gets no wire (EST-0027).  On signoff_1's routed top
# its fanout split put a BUFx2 on 100 loads, estimated without wire, which
# routed read 436 ps at SS against 320 ps (269 slew pins, setup -25.6 to
# -63.7 ps).  A stronger cell of the same function keeps its net and that
# net's extracted wire, so the driver of each net over a slew or
# capacitance limit is sized up a step at a time instead.

# Drive of an ASAP7 cell name: x1, x2, x6f, x12f, xp5 (0.5), x1p5 (1.5)
proc drive_of {name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $name -> point whole - fraction]} {
    return ""
  }
  if {$point eq "p"} {
    return "0.$whole"
  }
  return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
}

# The usable master of the same function, flavour and pins with the next
# larger drive, or "" where there is none
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $name -> family - - flavour]} {
    return ""
  }
  set drive [drive_of $name]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_drive ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![string match ${family}x*_$flavour $other] || $other eq $name} {
        continue
      }
      if {![regexp "^${family}x(p?\[0-9\]+(p\[0-9\]+)?f?)_$flavour\$" $other]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other]} {
          set usable 0
        }
      }
      set other_drive [drive_of $other]
      if {!$usable || $other_drive eq "" || $other_drive <= $drive ||
          [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# A buffer beside a net's driver takes over the net and its wire, and the
# driver then drives the buffer alone.  It serves a net over a limit whose
# driver cannot be sized up, such as a hold buffer, whose stronger kin are
# delay cells (HB2xp67 is the strongest hold cell).  On signoff_1's top four nets from
# input ports' hold buffers, placed near their ports, ran about 50 um into
# input buffers placed near their loads, and read up to 339 ps at SS
# against 320 ps after the post-route stage.  The buffer has the driver's
# flavour; a later step of the size-up may size it up in turn.
proc buffer_after_driver {block driver net} {
  # A partition or an SRAM has no flavour: the buffer takes its first
  # load's
  set flavour ""
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> flavour]} {
    foreach iterm [$net getITerms] {
      if {$flavour eq "" && [$iterm isInputSignal] &&
          [regexp {_ASAP7_75t_([A-Z]+)$} [[[$iterm getInst] getMaster] getName] -> load_flavour]} {
        set flavour $load_flavour
      }
    }
  }
  if {$flavour eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      set output $iterm
    }
  }
  if {$master eq "NULL" || $output eq ""} {
    return ""
  }
  set index 0
  while {[$block findInst eco_drive_buffer_$index] ne "NULL" || [$block findNet net_eco_drive_buffer_$index] ne "NULL"} {
    incr index
  }
  set name eco_drive_buffer_$index
  set buffer [odb::dbInst_create $block $master $name]
  set short_net [odb::dbNet_create $block net_$name]
  $output disconnect
  $output connect $short_net
  [$buffer findITerm A] connect $short_net
  [$buffer findITerm Y] connect $net
  if {[[$driver getMaster] isBlock]} {
    # Just outside the macro's edge nearest to the pin
    set pin [$output getBBox]
    set box [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    set clear [um2dbu 1.0]
    switch $side {
      west  { set x [expr {[$box xMin] - $clear - [$master getWidth]}] }
      east  { set x [expr {[$box xMax] + $clear}] }
      south { set y [expr {[$box yMin] - $clear - [$master getHeight]}] }
      north { set y [expr {[$box yMax] + $clear}] }
    }
    $buffer setLocation $x $y
  } else {
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sizes up, for at most four steps, the driver of every net with a pin over
# its slew or capacitance limit.  Nets driven by ports, and clock nets, keep
# their driver and are reported.  A driver that cannot be sized up gets a
# buffer beside it instead, once a net: a hold buffer, a register (its
# stronger twins are not used), a partition's or an SRAM's pin, or a cell
# of the strongest drive.  After run mend_1's post-route stage seven pins
# were left over the slew limit at SS on four such nets, up to 370 ps
# against 320 ps: a strongest OA21x2 and two scan flops driving about
# 110 um of wire, and a partition's output pin.
proc size_up_electrical_drivers {report} {
  set block [ord::get_db_block]
  set sized 0
  set buffered [dict create]
  for {set step 1} {$step <= 4} {incr step} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set drivers [dict create]
    set kept [dict create]
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      if {[string first / $name] < 0} {
        dict set kept $name port
        continue
      }
      set net [[iterm_of_pin $block $name] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        dict set kept [$net getName] "driven by a port"
        continue
      }
      dict set drivers [$driver getName] [list $driver $net]
    }
    set changed 0
    dict for {name record} $drivers {
      lassign $record driver net
      set master [$driver getMaster]
      if {[$net getSigType] eq "CLOCK" || [$driver isDoNotTouch]} {
        dict set kept [$net getName] "driven by [$master getName]"
        continue
      }
      set sizable [expr {![$master isBlock] && ![string match *DFF* [$master getName]] &&
                         ![string match SDF* [$master getName]] && ![string match HB* [$master getName]]}]
      if {$sizable} {
        set stronger [stronger_master $master]
        if {$stronger ne ""} {
          $driver swapMaster $stronger
          incr changed
          continue
        }
      }
      if {[dict exists $buffered [$net getName]]} {
        dict set kept [$net getName] "driven by [$master getName] and buffered"
        continue
      }
      set buffer [buffer_after_driver [ord::get_db_block] $driver $net]
      if {$buffer eq ""} {
        dict set kept [$net getName] "driven by [$master getName], no buffer of its flavour"
        continue
      }
      dict set buffered [$net getName] 1
      puts "eco: [$net getName] over a limit, driven by [$master getName], taken over by [$buffer getName] ([[$buffer getMaster] getName])"
      incr changed
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  dict for {name reason} $kept {
    puts "eco: electrical violation left on $name, $reason"
  }
  puts "eco: $sized drivers sized up or buffered for slew and capacitance, [dict size $buffered] of them buffered"
}

set ::clock_tree_built 1

# What the ECO repairs is decided at each corner in a session of its own,
# as sign-off times it.  With the slow and the fast corner in one session,
# axi_clk, which is generated behind a clock gate, gets the slow corner's
# latency up to its gate at the fast corner too, and the fast corner's hold
# checks into axi_clk read far too pessimistic (top_route_3 at global route:
# -43.3 ps on scan_in[16] to u_axi_slave.write_data_q[28], where a session
# with the fast corner alone reads +67.5 ps).  Such a session is this script
# run again with ECO_JUDGE_CORNER set; it writes its worst slacks and its
# electrical violations to reports/eco_judge_CORNER.txt.
if {[info exists ::env(ECO_JUDGE_CORNER)]} {
  load_database $::env(ECO_SOURCE)
  if {[file exists $level_dir/eco.tcl]} {
    source $level_dir/eco.tcl
  }
  read_spef $::env(ECO_SPEF)
  lassign [worst_slacks] setup hold
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set report $build_dir/reports/eco_judge_${corner}_timing.rpt
  set channel [open $report w]
  puts $channel [format "# eco_judge at %s ps (%s): setup WNS %.1f ps, hold WNS %.1f ps, %d electrical violations" \
    $::clock_period_ps $corner $setup $hold $electrical]
  close $channel
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  set channel [open $build_dir/reports/eco_judge_$corner.txt w]
  puts $channel [format "%s %.1f %.1f %d" $corner $setup $hold $electrical]
  close $channel
  exit
}

# ============================================================================
# Repair session
# ============================================================================

# One pass of repair on ECO_SOURCE with its extraction, written to
# ECO_OUTPUT.  The judged figures come from the judging sessions.
if {[info exists ::env(ECO_REPAIR)]} {
  lassign $::env(ECO_REPAIR) setup hold electrical
  load_database $::env(ECO_SOURCE)
  if {[file exists $level_dir/eco.tcl]} {
    source $level_dir/eco.tcl
  }
  if {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $::env(ECO_SPEF)
    }
  } else {
    read_spef $::env(ECO_SPEF)
  }
  # A session of one corner has no scene of that corner's name
  if {[llength $corners] > 1} {
    report_corner_timing eco_before
  }

  # Snapshot of every instance and net
  set block [ord::get_db_block]
  set route_now [expr {![info exists ::env(ECO_UNROUTED)]}]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set net_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }

  # Long nets of the failing paths, to be routed on M6 and M7 by the
  # session that routes.  They are found while the nets hold their wires.
  if {$setup < 0} {
    set promoted [promotion_candidates $::promote_min_um $::promote_slack_ps]
    set channel [open $::env(ECO_PROMOTED) a]
    dict for {name text} $promoted {
      puts "eco: $name ($text) is promoted to M6 and M7"
      puts $channel $name
    }
    close $channel
  }

  # Repair
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  remove_fillers
  global_route -start_incremental

  set_wires_aside $block

  # The edits of the sessions before this one in the pass are made again
  # here, so that the global router sees them as this session's own.  Their
  # result written as a database and read back left their new nets
  # unrouted, and nets made again there ran the top's update into
  # congestion (GRT-0232).
  if {[info exists ::env(ECO_JOURNAL_IN)]} {
    replay_journal $block $::env(ECO_JOURNAL_IN)
  }
  if {$electrical} {
    if {[llength [info procs level_eco_repair]]} {
      level_eco_repair
    }
    size_up_electrical_drivers $build_dir/reports/eco_electrical.rpt
  }
  # Sizes and threshold flavours only.  The session reads the extraction
  # and no estimate (EST-0027), so a net that the repair creates gets no
  # wire: on top_route_4 a clone estimated at +10.2 ps drove its six loads
  # at a 177 ps edge once routed (-48.9 ps).  A resized cell keeps its nets
  # and their extracted wires.
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  # On extracted parasitics the hold margin covers only the new routes of
  # the touched nets, so it is 2 ps rather than the stages' margin
  if {$hold < 0} {
    free_hold_cells
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin 2 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers added at [join $corners { and }]"
  }

  # Legalize only the new and the resized cells; the others stay locked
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

  # The edits for the next session of the pass, which routes them
  if {!$route_now} {
    write_journal $block $before $net_before $::env(ECO_JOURNAL_OUT)
    exit
  }

  # Wires of every net whose pins changed or moved are rerouted; a flavour
  # swap keeps its wires
  set touched_insts 0
  set swapped 0
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr touched_insts
      lappend moved $inst
      continue
    }
    lassign [dict get $before $name] master location
    set new_master [[$inst getMaster] getName]
    if {$location ne [$inst getLocation] || ![keeps_footprint $master $new_master]} {
      incr touched_insts
      lappend moved $inst
    } elseif {$master ne $new_master} {
      incr touched_insts
      incr swapped
    }
  }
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
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  set promoted {}
  if {[file exists $::env(ECO_PROMOTED)]} {
    set channel [open $::env(ECO_PROMOTED)]
    foreach name [lsort -unique [split [string trim [read $channel]] "\n"]] {
      set net [$block findNet $name]
      if {$name ne "" && $net ne "NULL"} {
        lappend promoted $net
        dict set rerouted $name $net
      }
    }
    close $channel
  }
  # Nets of the pins that an earlier routing session of the stage found
  # without an access point are routed again as well
  if {[info exists ::env(ECO_NO_ACCESS)] && [file exists $::env(ECO_NO_ACCESS)]} {
    set channel [open $::env(ECO_NO_ACCESS)]
    foreach pin [lsort -unique [split [string trim [read $channel]] "\n"]] {
      if {$pin eq ""} {
        continue
      }
      set net [[iterm_of_pin $block $pin] getNet]
      if {$net ne "NULL"} {
        dict set rerouted [$net getName] $net
        puts "eco: $pin had no access point, its net is routed again"
      }
    }
    close $channel
  }
  drop_rerouted_wires $block $rerouted
  puts [format "eco: %d instances new, resized, swapped or moved (%d flavour swaps keep their wires); %d nets rerouted, %d of them promoted" \
    $touched_insts $swapped [dict size $rerouted] [llength $promoted]]

  # A repair that changed nothing ends the passes without routing again
  if {$touched_insts == 0 && [dict size $rerouted] == 0} {
    close [open $build_dir/reports/eco_unchanged w]
    exit
  }

  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
  reattach_wires $block
  foreach net $promoted {
    promote_net $net
  }

  # A pass of flavour swaps alone keeps every wire and needs no router
  if {![dict size $rerouted]} {
    puts "eco: every wire kept, no routing"
  } else {
    # The router can stop on a pin without an access point (DRT-1231) on a
    # net that was not touched.  A second detailed_route in the same
    # session starts from the router's state of the stopped one, markers
    # and all, and does not recover.  So the session names the pins in
    # ECO_NO_ACCESS and stops, and the pass runs the session again in a new
    # process, which destroys those nets' wires as well.
    set route_command [list detailed_route \
      -output_drc $build_dir/reports/eco_drc.rpt \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -verbose 1]
    file delete -force $build_dir/reports/eco_drc.rpt
    # The router's output goes to its own log alone, so that a stop that
    # the pass handles leaves no error line in the stage's log
    if {[catch {tee -quiet -file $::env(ECO_ROUTE_LOG) $route_command} message]} {
      set channel [open $::env(ECO_ROUTE_LOG)]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
      close $channel
      if {![llength $pins] || ![info exists ::env(ECO_NO_ACCESS)]} {
        error $message
      }
      set channel [open $::env(ECO_NO_ACCESS) a]
      foreach {line pin} $pins {
        puts $channel $pin
      }
      close $channel
      error "eco: [expr {[llength $pins] / 2}] pins without access point, written to $::env(ECO_NO_ACCESS)"
    }
    # The router ends after ROUTE_END_ITERATION iterations whatever is left,
    # so the markers of its report are counted.  A route that leaves any is
    # run again from its own result, at most twice, and a database with
    # markers left is not handed on.
    for {set rerun 1} {1} {incr rerun} {
      set violations [route_violations $build_dir/reports/eco_drc.rpt]
      puts "eco: detailed route left $violations routing violations"
      if {!$violations} {
        break
      }
      if {$rerun > 2} {
        error "eco: $violations routing violations left after three detailed routes"
      }
      file delete -force $build_dir/reports/eco_drc.rpt
      tee -quiet -file [file rootname $::env(ECO_ROUTE_LOG)]_rerun_$rerun.log $route_command
    }
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  report_cells eco
  write_stage $::env(ECO_OUTPUT)
  exit
}

# ============================================================================
# Passes
# ============================================================================

# Each pass judges the routed database at each corner alone, repairs what
# is violated and routes the touched nets again, then extracts the result.
# On top_route_3 one pass left 55 pins over the slew limit on nets that
# its detailed route had made longer, so the result is judged again, for
# at most three passes of repair.
proc run_session {settings} {
  exec env {*}$settings [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) [info script] \
    >@ stdout 2>@ stderr
}

# Pins named in a file of pins without an access point; none if it is missing
proc no_access_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set pins [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  return [llength [lsearch -all -inline -not -exact $pins ""]]
}

proc judge {source spef} {
  set judged [dict create]
  foreach name $::corners {
    set result $::build_dir/reports/eco_judge_$name.txt
    file delete -force $result
    run_session [list ECO_JUDGE_CORNER=$name VIEW_CORNER=$name FLOW_CORNERS= ECO_SOURCE=$source ECO_SPEF=$spef]
    set channel [open $result]
    lassign [gets $channel] judged_corner judged_setup judged_hold judged_electrical
    close $channel
    if {$judged_corner ne $name || ![string is double -strict $judged_setup] ||
        ![string is double -strict $judged_hold] || ![string is integer -strict $judged_electrical]} {
      error "eco: unreadable result of the $name session in $result"
    }
    dict set judged $name [list $judged_setup $judged_hold $judged_electrical]
  }
  return $judged
}

# Setup and electrical repair run in a session of both corners.  Hold is
# repaired in a session of each corner that misses it alone, since with
# both corners loaded the axi_clk checks read too pessimistic (above; 261
# needless hold buffers on top_route_2).  Each session of a pass reads the
# routed database and hands its edits on to the next, and only the last
# routes, because each detailed route of the top takes about an hour.
set source 6_2_route.odb
set spef $::env(ECO_SPEF)
# Pins without an access point, kept for every later pass: on the top the
# same pin stopped the router in two passes, each time after its net had
# been routed again
set no_access $build_dir/reports/eco_no_access.txt
file delete -force $no_access
for {set pass 1} {1} {incr pass} {
  set judged [judge $source $spef]
  set setup 1e9
  set electrical 0
  set hold_misses {}
  dict for {name result} $judged {
    lassign $result corner_setup corner_hold corner_electrical
    set setup [expr {min($setup, $corner_setup)}]
    incr electrical $corner_electrical
    if {$corner_hold < 0} {
      lappend hold_misses $name $corner_hold
    }
    puts [format "eco: %s at %s alone, setup %.1f ps, hold %.1f ps, %d electrical violations" \
      $source $name $corner_setup $corner_hold $corner_electrical]
  }
  if {$setup >= 0 && ![llength $hold_misses] && !$electrical} {
    puts "eco: nothing left to repair, $source passes as it is"
    break
  }
  if {$pass > 3} {
    puts "eco: violations remain after three passes, $source passes as it is"
    break
  }

  # Sessions of the pass: settings and what each repairs
  set sessions {}
  if {$setup < 0 || $electrical} {
    lappend sessions [list [list ECO_REPAIR=[list $setup 0.0 $electrical]] \
      "setup and electrical violations at both corners"]
  }
  foreach {name corner_hold} $hold_misses {
    lappend sessions [list [list ECO_REPAIR=[list 0.0 $corner_hold 0] VIEW_CORNER=$name FLOW_CORNERS=] \
      "hold at $name alone"]
  }
  set output 6_3_eco_pass$pass.odb
  set promoted_file $build_dir/reports/eco_pass${pass}_promoted.txt
  file delete -force $promoted_file
  close [open $promoted_file w]
  set journal ""
  set last [expr {[llength $sessions] - 1}]
  file delete -force $build_dir/reports/eco_unchanged
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $sessions $index] settings text
    lappend settings ECO_SOURCE=$source ECO_SPEF=$spef ECO_PROMOTED=$promoted_file
    if {$journal ne ""} {
      lappend settings ECO_JOURNAL_IN=$journal
    }
    if {$index < $last} {
      set journal $build_dir/reports/eco_pass${pass}_journal_$index.tcl
      lappend settings ECO_UNROUTED=1 ECO_JOURNAL_OUT=$journal
      puts "eco: pass $pass repairs $text, and hands its edits on"
    } else {
      lappend settings ECO_OUTPUT=$output ECO_NO_ACCESS=$no_access
      puts "eco: pass $pass repairs $text and routes"
    }
    # A routing session that stops on pins without an access point is run
    # again, at most three times in all, with those pins' nets rerouted too
    for {set attempt 1} {1} {incr attempt} {
      set route_log $build_dir/reports/eco_pass${pass}_route_$attempt.log
      set pins_before [no_access_count $no_access]
      if {![catch {run_session [concat $settings [list ECO_ROUTE_LOG=$route_log]]} message]} {
        break
      }
      if {$index < $last || $attempt >= 3 || [no_access_count $no_access] <= $pins_before} {
        error $message
      }
      puts "eco: pass $pass routes again in a new session, [no_access_count $no_access] pins without access point rerouted"
    }
  }
  if {[file exists $build_dir/reports/eco_unchanged]} {
    puts "eco: pass $pass changed nothing, $source passes as it is"
    break
  }
  set spef $build_dir/parasitics/6_3_eco_pass$pass.spef
  exec env EXTRACT_SOURCE=$output EXTRACT_SPEF=$spef \
    [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
    $::env(SCRIPTS_DIR)/extract.tcl >@ stdout 2>@ stderr
  set source $output
}
file copy -force $build_dir/$source $build_dir/6_3_eco.odb
