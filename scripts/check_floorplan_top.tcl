# ============================================================================
# check_floorplan_top.tcl  Floorplan targets of the top level gyre_ltx
# ============================================================================
#
# openroad -exit scripts/check_floorplan_top.tcl, with the flow's environment
# of gyre_ltx (make top-run SCRIPT=scripts/check_floorplan_top.tcl).
# CHECK_ODB names another database than the placed one.

set build_dir $::env(BUILD_DIR)
set odb_file [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]

# ============================================================================
# Targets
# ============================================================================

# Outline of about 2:1
set aspect_range {1.8 2.2}

# Partitions in a row along the south edge
set link_orientations {R0}
set south_gap_max 12.0
set channel_max 12.0

# Flowset SRAMs upright under the north edge, beside their port's pins
set sram_orientations {R0 MY}
set sram_north_gap_max 2.0
set sram_pin_gap_max 12.0

# Ingress pins centred above their own partition
set ingress_centre_tolerance 2.0

# Interfaces on the west end
set west_patterns {axi_* scan_in* scan_out* rst_n axi_rst_n clk_half_en scan_en test_mode}

# Network spine share of the M7 tracks, overall and in each tenth of the width
set spine_share_min [expr {1.0 / 3.0}]
set spine_slice_share_min 0.25

# ============================================================================
# Helpers
# ============================================================================

set failures 0

proc result {name passed text} {
    global failures
    puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr failures
    }
}

# A check that can't run fails
proc run_check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc summary {problems passed_text} {
    if {[llength $problems]} {
        return [join [lrange $problems 0 9] "; "]
    }
    return $passed_text
}

proc edge_of {box die} {
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

# ============================================================================
# Database
# ============================================================================

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $odb_file"

set links {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        gyre_link      { lappend links $inst }
        fakeram_256x64 { lappend srams $inst }
    }
}
set links [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links]

# ============================================================================
# Outline
# ============================================================================

run_check outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    lassign $aspect_range low high
    result outline [expr {$aspect >= $low && $aspect <= $high}] \
        [format "%.2f x %.2f um, %.2f:1 (target %.1f to %.1f)" $width $height $aspect $low $high]
}

# ============================================================================
# Partitions: one row on the south edge, channels
# ============================================================================

run_check partitions {
    set problems {}
    if {[llength $links] != 4} {
        error "[llength $links] gyre_link instances, not 4"
    }
    set previous ""
    set bottom [um [[[lindex $links 0] getBBox] yMin]]
    set channels {}
    foreach inst $links index {0 1 2 3} {
        set box [$inst getBBox]
        if {[$inst getName] ne "u_link$index"} {
            lappend problems "[$inst getName] in place of u_link$index"
        }
        if {[$inst getOrient] ni $link_orientations} {
            lappend problems "[$inst getName] is [$inst getOrient]"
        }
        if {abs([um [$box yMin]] - $bottom) > 1e-3} {
            lappend problems "[$inst getName] is not in the row"
        }
        if {[um [expr {[$box yMin] - [$die yMin]}]] > $south_gap_max} {
            lappend problems "[$inst getName] is [um [expr {[$box yMin] - [$die yMin]}]] um from the south edge"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            lappend channels [format "%.2f" $gap]
            if {$gap < 0 || $gap > $channel_max} {
                lappend problems [format "%.2f um channel west of %s" $gap [$inst getName]]
            }
        }
        set previous $inst
    }

    # The row is centred, so the strip's logic spreads evenly over the ports
    set west [um [expr {[[[lindex $links 0] getBBox] xMin] - [$die xMin]}]]
    set east [um [expr {[$die xMax] - [[$previous getBBox] xMax]}]]
    if {abs($west - $east) > 1.0} {
        lappend problems [format "row off centre, %.2f um west and %.2f um east" $west $east]
    }
    result partitions [expr {![llength $problems]}] \
        [summary $problems "u_link0 to u_link3 west to east on the south edge, channels $channels um (at most $channel_max)"]
}

# ============================================================================
# Pins: sides per interface
# ============================================================================

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "port $name has no pin"
    }
    return [[lindex [$bterm getBPins] 0] getBBox]
}

run_check pins {
    set problems {}
    set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set strip_bottom [um [[[lindex $links 0] getBBox] yMax]]
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend problems "$name has no pin"
            continue
        }
        set box [[lindex $bpins 0] getBBox]
        set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $min_level || $level > $max_level} {
            lappend problems "$name is on [$layer getName]"
        }
        set side [edge_of $box $die]
        incr counted

        if {[regexp {^ing(\d)_} $name -> port] || $name eq "clk"} {
            set expected north
        } elseif {[regexp {^(lnk|rev)(\d)_(.*)$} $name -> prefix index field]} {
            set expected south

            # Directly below the partition pin of the same signal, on its layer
            set link [lindex $links $index]
            set iterm [$link findITerm "${prefix}_$field"]
            if {$iterm eq "NULL"} {
                lappend problems "$name has no pin on [$link getName]"
            } else {
                set link_box [$iterm getBBox]
                set link_x [expr {([$link_box xMin] + [$link_box xMax]) / 2}]
                set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set link_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
                if {$link_x != $port_x || [$link_layer getName] ne [$layer getName]} {
                    lappend problems [format "%s at x %.3f on %s, partition pin at x %.3f on %s" \
                        $name [um $port_x] [$layer getName] [um $link_x] [$link_layer getName]]
                }
            }
        } else {
            set expected ""
            foreach pattern $west_patterns {
                if {[string match $pattern $name]} {
                    set expected west
                }
            }
            if {$expected eq ""} {
                lappend problems "$name belongs to no interface of the floorplan"
                continue
            }
            if {[um [$box yMin]] < $strip_bottom} {
                lappend problems "$name lies below the strip"
            }
        }
        if {$side ne $expected} {
            lappend problems "$name is on the $side edge, not $expected"
        }
    }

    # Each ingress port centred above its own partition
    for {set port 0} {$port < 4} {incr port} {
        set low 1e12
        set high -1e12
        foreach bterm [$block getBTerms] {
            if {[string match "ing${port}_*" [$bterm getName]]} {
                set box [pin_box [$bterm getName]]
                set low [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
            }
        }
        set link_box [[lindex $links $port] getBBox]
        set offset [um [expr {($low + $high) / 2 - ([$link_box xMin] + [$link_box xMax]) / 2}]]
        if {abs($offset) > $ingress_centre_tolerance || $low < [$link_box xMin] || $high > [$link_box xMax]} {
            lappend problems [format "ing%d pins span %.1f to %.1f um, %.1f um off the centre of u_link%d" \
                $port [um $low] [um $high] $offset $port]
        }
    }
    result pins [expr {![llength $problems]}] \
        [summary $problems "$counted ports: ingress north above their partitions, links under their partition pins, control west"]
}

# ============================================================================
# Flowset SRAMs: upright, north strip, beside their port, pins to the logic
# ============================================================================

run_check srams {
    set problems {}
    if {[llength $srams] != 4} {
        error "[llength $srams] fakeram_256x64 instances, not 4"
    }
    foreach inst $srams {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![regexp {g_port\\?\[(\d)} $name -> port]} {
            lappend problems "$name names no ingress port"
            continue
        }
        if {[$inst getOrient] ni $sram_orientations} {
            lappend problems "$name is [$inst getOrient]"
        }
        if {[um [expr {[$core yMax] - [$box yMax]}]] > $sram_north_gap_max} {
            lappend problems "$name is not under the north edge"
        }

        # Span of the port's pins
        set low 1e12
        set high -1e12
        foreach bterm [$block getBTerms] {
            if {[string match "ing${port}_*" [$bterm getName]]} {
                set pin [pin_box [$bterm getName]]
                set low [expr {min($low, [$pin xMin])}]
                set high [expr {max($high, [$pin xMax])}]
            }
        }
        if {[$box xMax] <= $low} {
            set gap [um [expr {$low - [$box xMax]}]]
            set toward east
        } elseif {[$box xMin] >= $high} {
            set gap [um [expr {[$box xMin] - $high}]]
            set toward west
        } else {
            set gap 0.0
            set toward under
        }
        if {$gap > $sram_pin_gap_max || $toward eq "under"} {
            lappend problems [format "%s is %.1f um from the ing%d pins (%s)" $name $gap $port $toward]
        }

        # Signal pins on the edge that faces the port's logic
        set pin_x 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
                incr count
            }
        }
        set pin_x [expr {$pin_x / max($count, 1)}]
        set facing [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
        if {$facing ne $toward} {
            lappend problems "$name faces $facing, its logic lies $toward"
        }
    }
    result srams [expr {![llength $problems]}] \
        [summary $problems "4 flowset SRAMs upright under the north edge, beside their port, pins toward its logic"]
}

# ============================================================================
# Network spine reservation on M7
# ============================================================================

run_check spine {
    set problems {}
    set layer [$tech findLayer M7]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set grid [$block findTrackGrid $layer]
    set half_width [expr {[$layer getWidth] / 2}]
    set slices 10
    set slice_width [expr {double([$die dx]) / $slices}]
    set slice_total [lrepeat $slices 0]
    set slice_blocked [lrepeat $slices 0]
    set total 0
    set blocked 0
    set band_of {}
    foreach x [$grid getGridX] {
        if {$x < [$die xMin] || $x > [$die xMax]} {
            continue
        }
        set covered 0
        foreach band $bands {
            if {[lindex $band 0] <= $x - $half_width && $x + $half_width <= [lindex $band 1]} {
                set covered 1
            }
        }
        set slice [expr {min($slices - 1, int(($x - [$die xMin]) / $slice_width))}]
        incr total
        lset slice_total $slice [expr {[lindex $slice_total $slice] + 1}]
        if {$covered} {
            incr blocked
            lset slice_blocked $slice [expr {[lindex $slice_blocked $slice] + 1}]
        }
    }
    set share [expr {double($blocked) / $total}]
    if {$share < $spine_share_min} {
        lappend problems [format "%d of %d M7 tracks reserved (%.1f%%)" $blocked $total [expr {100 * $share}]]
    }
    set low_slices {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set slice_share [expr {double([lindex $slice_blocked $slice]) / max(1, [lindex $slice_total $slice])}]
        if {$slice_share < $spine_slice_share_min} {
            lappend low_slices [format "%.0f%% at x %.0f um" [expr {100 * $slice_share}] [um [expr {$slice * $slice_width}]]]
        }
    }
    if {[llength $low_slices]} {
        lappend problems "thin reservation in tenths of the width: [join $low_slices {, }]"
    }

    # Nothing of the top's own on M7 inside a band: straps and pins
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                foreach band $bands {
                    if {[$wire xMin] < [lindex $band 1] && [lindex $band 0] < [$wire xMax]} {
                        lappend problems [format "%s strap at x %.2f um in a spine band" [$net getName] [um [$wire xMin]]]
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                foreach band $bands {
                    if {[$box xMin] < [lindex $band 1] && [lindex $band 0] < [$box xMax]} {
                        lappend problems "pin [$bterm getName] in a spine band"
                    }
                }
            }
        }
    }
    result spine [expr {![llength $problems]}] \
        [summary [lsort -unique $problems] [format "%d of %d M7 tracks (%.1f%%) reserved over the full height, at least %.0f%% in every tenth of the width, no strap or pin in them" \
            $blocked $total [expr {100 * $share}] [expr {100 * $spine_slice_share_min}]]]
}

# ============================================================================
# Routing layers and partition supplies
# ============================================================================

run_check layers {
    set problems {}
    set channel [open signoff/gyre_ltx.limits.toml r]
    set limits [read $channel]
    close $channel
    if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
        error "no top_layer in signoff/gyre_ltx.limits.toml"
    }
    if {$::env(MAX_ROUTING_LAYER) ne $limit_layer} {
        lappend problems "flow routes to $::env(MAX_ROUTING_LAYER), the specification's limit is $limit_layer"
    }
    if {$::env(MIN_ROUTING_LAYER) ne "M2"} {
        lappend problems "flow routes from $::env(MIN_ROUTING_LAYER), not M2"
    }
    set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_level} {
                lappend problems "[$net getName] has wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }

    # Every partition's M6 supply pins joined from the top's M7 straps
    set cut [$tech findLayer V6]
    foreach inst $links {
        set box [$inst getBBox]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set vias 0
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach wire [$swire getWires] {
                        if {![$wire isVia]} {
                            continue
                        }
                        set via_layers {}
                        if {[$wire getTechVia] ne "NULL"} {
                            set via_layers [list [[[$wire getTechVia] getBottomLayer] getName]]
                        } elseif {[$wire getBlockVia] ne "NULL"} {
                            set via_layers [list [[[$wire getBlockVia] getBottomLayer] getName]]
                        }
                        if {$via_layers eq "M6" && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                            incr vias
                        }
                    }
                }
            }
            if {!$vias} {
                lappend problems "[$inst getName] $net_name has no M6 to M7 via from the top grid"
            }
        }
    }
    result layers [expr {![llength $problems]}] \
        [summary [lsort -unique $problems] "signals on M2 to $limit_layer, every partition's M6 supply joined from M7"]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "CHECK FLOORPLAN TOP FAIL: $failures checks failed"
    exit 1
}
puts "CHECK FLOORPLAN TOP PASS"
