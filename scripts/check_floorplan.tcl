# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with the flow's environment
# (make link-check).  CHECK_ODB names another database; any flow setting
# can be overridden on make's command line.

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set odb_file  [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] && $::env(CHECK_FLOORPLAN_ODB) ne "" ? $::env(CHECK_FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]

# ============================================================================
# Targets by level
# ============================================================================

# Pin sides by port pattern, the first matching pattern binds
set targets [dict create \
  gyre_link [dict create \
    sides {
      xb_*        north
      cr_*        north
      cfg_*       north
      scan_*      north
      clk         north
      rst_sync_n  north
      test_mode   north
      lnk_*       south
      rev_*       south
    } \
    ordered_buses {lnk_data xb_data} \
    utilization {53.0 55.5} \
    placed_utilization_max 70.0 \
    halo {1.08 0.54} \
    hold_buffers 5 \
    orientations {R0 MY} \
    pin_clearance 4.0]]

if {![dict exists $targets $design]} {
  puts "FAIL setup: no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# ============================================================================
# Helpers
# ============================================================================

set failures 0
set results {}

proc result {name passed text} {
  global failures results
  if {$passed} {
    puts [format "PASS %-14s %s" $name $text]
  } else {
    puts [format "FAIL %-14s %s" $name $text]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Each check runs in a catch, so that a check that can't run fails
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

# The net that drives a net through buffers, for nets that repair split
proc buffer_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The net and the nets that buffers drive from it
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc utilization_pct {block include_placed_cells} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!$include_placed_cells && [string match TAPCELL* [$master getName]]} {
      continue
    }
    set used [expr {$used + [area_of $master]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# ============================================================================
# Databases
# ============================================================================

read_db $odb_file
set block [ord::get_db_block]
puts "checking $odb_file"

# Starting utilization, from the floorplan database
run_check utilization {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set start [utilization_pct [[$floorplan_db getChip] getBlock] 0]
  lassign [dict get $target utilization] low high
  result utilization [expr {$start >= $low && $start <= $high}] \
    [format "%.1f%% of the core at floorplan (target %.1f to %.1f)" $start $low $high]
}

run_check placed_util {
  set placed [utilization_pct $block 1]
  set limit [dict get $target placed_utilization_max]
  result placed_util [expr {$placed <= $limit}] [format "%.1f%% after placement (at most %.1f)" $placed $limit]
}

# ============================================================================
# Macros: orientation, pins toward logic, keep-outs and hold room
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

run_check macros {
  set problems {}
  set core [$block getCoreArea]
  lassign [dict get $target halo] halo_x halo_y
  set buffer_area [area_of [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
  set clearance [dict get $target pin_clearance]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]

    # Upright only
    if {[$inst getOrient] ni [dict get $target orientations]} {
      lappend problems "$name is [$inst getOrient]"
    }

    # Pin edge and the room in front of it
    set pin_x 0.0
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin_x [expr {$pin_x + [um [[$iterm getBBox] xMin]]}]
        incr inputs
      }
    }
    set pin_x [expr {$pin_x / max($inputs, 1)}]
    set east [expr {abs($pin_x - $x1) < abs($pin_x - $x0)}]
    if {$east} {
      set front [list $x1 [expr {$x1 + $halo_x + $clearance}]]
    } else {
      set front [list [expr {$x0 - $halo_x - $clearance}] $x0]
    }
    lassign $front front_x0 front_x1
    if {$front_x0 < [um [$core xMin]] || $front_x1 > [um [$core xMax]]} {
      lappend problems "$name has its pins toward the core edge"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[um [$other_box xMin]] < $front_x1 && $front_x0 < [um [$other_box xMax]] &&
          [um [$other_box yMin]] < $y1 && $y0 < [um [$other_box yMax]]} {
        lappend problems "$name faces [$other getName] with its pins"
      }
    }

    # Keep-out: no standard cell inside the halo
    # Hold room: free area in front of the pins for the hold buffers
    set band_x0 [expr {$east ? $x1 + $halo_x : $front_x0}]
    set band_x1 [expr {$east ? $front_x1 : $x0 - $halo_x}]
    set used 0.0
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {[$master isBlock]} {
        continue
      }
      set cell_box [$cell getBBox]
      set cx0 [um [$cell_box xMin]]
      set cy0 [um [$cell_box yMin]]
      set cx1 [um [$cell_box xMax]]
      set cy1 [um [$cell_box yMax]]
      if {$cx0 < $x1 + $halo_x - 1e-3 && $x0 - $halo_x + 1e-3 < $cx1 &&
          $cy0 < $y1 + $halo_y - 1e-3 && $y0 - $halo_y + 1e-3 < $cy1} {
        lappend problems "$name has [$cell getName] inside its keep-out"
      }
      if {$cx0 < $band_x1 && $band_x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
        set overlap [expr {(min($cx1, $band_x1) - max($cx0, $band_x0)) * (min($cy1, $y1) - max($cy0, $y0))}]
        set used [expr {$used + $overlap}]
      }
    }
    set free [expr {($band_x1 - $band_x0) * ($y1 - $y0) - $used}]
    set needed [expr {$inputs * [dict get $target hold_buffers] * $buffer_area}]
    if {$free < $needed} {
      lappend problems [format "%s has %.1f um2 free before its pins for %.1f um2 of hold buffers" $name $free $needed]
    }
  }
  result macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $macros] macros upright, pins toward logic, keep-outs clear, hold room free"}]
}

# ============================================================================
# Pins: sides by interface, bit order, layers
# ============================================================================

run_check pins {
  set problems {}
  set die [$block getDieArea]
  set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set sides [dict get $target sides]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend problems "$name has no side in the targets"
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend problems "$name has no pin"
      continue
    }
    foreach bpin $bpins {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_layer} {
          lappend problems "$name is on [$layer getName]"
        }
        set side ""
        if {[$shape yMax] == [$die yMax]} {
          set side north
        } elseif {[$shape yMin] == [$die yMin]} {
          set side south
        } elseif {[$shape xMin] == [$die xMin]} {
          set side west
        } elseif {[$shape xMax] == [$die xMax]} {
          set side east
        }
        if {$side ne $expected} {
          lappend problems "$name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $expected"
        }
      }
    }
  }

  # Bus bits west to east in bit order, where the top lines up with them
  foreach bus [dict get $target ordered_buses] {
    set last -1
    set width 0
    for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
      set box [[lindex [[$block findBTerm "$bus\[$bit\]"] getBPins] 0] getBBox]
      if {[$box xMin] <= $last} {
        lappend problems "$bus\[$bit\] is not east of bit [expr {$bit - 1}]"
        break
      }
      set last [$box xMin]
      incr width
    }
    if {!$width} {
      lappend problems "bus $bus not found"
    }
  }
  result pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength [$block getBTerms]] ports on their sides, buses in bit order"}]
}

# ============================================================================
# Routing layers
# ============================================================================

run_check layers {
  set problems {}
  set channel [open signoff/$design.limits.toml r]
  set limits [read $channel]
  close $channel
  if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
    error "no top_layer in signoff/$design.limits.toml"
  }
  if {$::env(MAX_ROUTING_LAYER) ne $limit_layer} {
    lappend problems "flow routes to $::env(MAX_ROUTING_LAYER), the specification's limit is $limit_layer"
  }
  set supply_limit $limit_layer
  regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit
  set limit_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
  set supply_level [[[ord::get_db_tech] findLayer $supply_limit] getRoutingLevel]
  set supply_pin_layers {}
  foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > ($power ? $supply_level : $limit_level)} {
          lappend problems "[$net getName] has wire on [$layer getName]"
          break
        }
      }
    }
    if {$power} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach shape [$bpin getBoxes] {
            lappend supply_pin_layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
  }
  set supply_pin_layers [lsort -unique $supply_pin_layers]
  if {$supply_pin_layers ne [list $supply_limit]} {
    lappend problems "supply pins on {$supply_pin_layers}, not $supply_limit"
  }
  result layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 9] "; "] : "signals to $limit_layer, supply pins on $supply_limit"}]
}

# ============================================================================
# Scan chains
# ============================================================================

run_check scan {
  set problems {}
  set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    # Spare flops hold SE low and stay out of the chains, so they are
    # passed over here; the targets script checks their ties.
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDF* $master_name]} {
      dict set scan_flops [$inst getName] 0
      if {[buffer_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
        lappend problems "[$inst getName]/SE is not on $::env(SCAN_ENABLE_PORT)"
      }
    } elseif {[string match ICG* $master_name] && [buffer_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend problems "clock gate [$inst getName]/SE is not on $::env(SCAN_ENABLE_PORT)"
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      set excluded 0
      foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend problems "[$inst getName] is a $master_name outside the chains"
      }
    }
  }

  # Trace each chain from its scan input to its scan output
  set lengths {}
  foreach bit $::env(SCAN_BITS) {
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
    set net [$in_port getNet]
    set length 0
    set reached 0
    while {$net ne "NULL"} {
      set next ""
      foreach branch [buffered_nets $net] {
        if {[lsearch [$branch getBTerms] $out_port] >= 0} {
          set reached 1
        }
        foreach iterm [$branch getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            if {$next ne ""} {
              lappend problems "chain $bit forks at [$net getName]"
            }
            set next $inst
          }
        }
      }
      if {$reached} {
        break
      }
      if {$next eq ""} {
        break
      }
      if {[dict get $scan_flops [$next getName]]} {
        lappend problems "chain $bit loops at [$next getName]"
        break
      }
      dict set scan_flops [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      lappend problems "chain $bit stops after $length flops before $::env(SCAN_OUT_PORT)\[$bit\]"
    }
    lappend lengths $length
  }
  if {[llength $lengths] != $::env(SCAN_CHAINS)} {
    lappend problems "[llength $lengths] chains, not $::env(SCAN_CHAINS)"
  }
  set unchained 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr unchained
    }
  }
  if {$unchained} {
    lappend problems "$unchained scan flops are in no chain"
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    lappend problems "chains are unbalanced ($lengths)"
  }
  result scan [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $lengths] chains of $lengths flops, every flop and clock gate on $::env(SCAN_ENABLE_PORT)"}]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
