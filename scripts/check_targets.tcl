# ============================================================================
# check_targets.tcl  Targets of the specification that signoff does not judge
# ============================================================================
#
# openroad -exit scripts/check_targets.tcl, driven by check_targets.sh
# (make targets).  Reads both levels' databases, the clock arrival reports
# of check_clocks.tcl and signoff's report.json of each level.  The spare
# cells are compared with each level's placed database, and in the second
# bin with the base databases too.

package require json

set top_odb         $::env(TOP_ODB)
set link_odb        $::env(LINK_ODB)
set top_base_odb    $::env(TOP_BASE_ODB)
set link_base_odb   $::env(LINK_BASE_ODB)
set top_placed_odb  $::env(TOP_PLACED_ODB)
set link_placed_odb $::env(LINK_PLACED_ODB)
set checks_dir      $::env(CHECKS_DIR)
set signoff_dir     $::env(SIGNOFF_DIR)
set stage           $::env(CHECK_STAGE)
set period_ps       $::env(CLOCK_PERIOD_PS)
set suffix          [expr {[info exists ::env(CHECK_SUFFIX)] ? $::env(CHECK_SUFFIX) : ""}]
set selected        [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : ""}]

# Limits
set slvt_share_max     25.0
set credit_cycles_max  5
set srams_expected     {gyre_ltx {fakeram_256x64 4 gyre_link 4} gyre_link {fakeregfile_128x64 4 fakeram_256x128 2 fakeram7_256x32 1}}
set srams_total        32
set ir_drop_total_max  3.0
set spare_share_min    1.0
set spare_reach_max    30.0
set spare_clock_port   clk

# The specification states no skew limit across the levels.  The window is
# the one that signoff applies to registers at ports on this kit, 5% of the
# clk period about the mean of the top's own flops.
set clock_window_pct   5.0

# ============================================================================
# Helpers
# ============================================================================

set failures 0

proc result {name passed text} {
  global failures
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# A target that can't be judged fails.  CHECK_TARGETS may name a few
# targets by pattern, as a fault's test does.
proc run_check {name body} {
  global selected
  if {[llength $selected]} {
    set wanted 0
    foreach pattern $selected {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      return
    }
  }
  incr ::checks_run
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}
set checks_run 0

proc open_block {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc is_flop {master_name} {
  return [regexp {^(SDF|DFF)} $master_name]
}

# Nets reached from a set of nets through combinational cells, with the
# flops whose D they reach, the block pins and the output ports
proc closure {nets} {
  set reached {}
  set flops {}
  set block_pins {}
  set ports {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $reached $net]} {
      continue
    }
    dict set reached $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend block_pins "[$inst getName]/$pin"
      } elseif {[is_flop [$master getName]]} {
        if {$pin eq "D"} {
          lappend flops $inst
        }
      } elseif {![string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list [dict keys $reached] [lsort -unique $flops] $block_pins $ports]
}

# Least number of registers passed from a net to a target, through D
# inputs only: an output port, a block pin, or with "flop:PATTERN" the D of
# a flop of that name (not counted); -1 when it is not reached
proc register_depth {net target} {
  set frontier [list $net]
  set passed {}
  for {set depth 0} {$depth <= 8} {incr depth} {
    lassign [closure $frontier] nets flops block_pins ports
    if {$target in $ports || $target in $block_pins} {
      return $depth
    }
    if {[regexp {^flop:(.*)$} $target -> pattern]} {
      foreach flop $flops {
        if {[string match $pattern [$flop getName]]} {
          return $depth
        }
      }
    }
    set frontier {}
    foreach flop $flops {
      if {![dict exists $passed $flop]} {
        dict set passed $flop 1
        set output [[$flop findITerm QN] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
    if {![llength $frontier]} {
      break
    }
  }
  return -1
}

proc read_report {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set channel [open $file r]
  set report [json::json2dict [read $channel]]
  close $channel
  return $report
}

proc figure {report name file} {
  if {![dict exists $report figures $name]} {
    error "$file has no figure $name"
  }
  set value [dict get $report figures $name]
  if {![string is double -strict $value]} {
    error "$file gives $name as '$value'"
  }
  return $value
}

# ============================================================================
# Databases
# ============================================================================

# Each database is read once, when a target first needs it
set blocks {}
set odb_files [dict create gyre_ltx $top_odb gyre_link $link_odb]
set placed_odb_files [dict create gyre_ltx $top_placed_odb gyre_link $link_placed_odb]

proc read_block {file} {
  global blocks
  set key [file normalize $file]
  if {![dict exists $blocks $key]} {
    dict set blocks $key [open_block $file]
  }
  return [dict get $blocks $key]
}

proc need_block {design} {
  return [read_block [dict get $::odb_files $design]]
}

# ============================================================================
# SLVT share of cells, per level
# ============================================================================

foreach design {gyre_link gyre_ltx} {
  run_check slvt_$design {
    set block [need_block $design]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    if {!$cells} {
      error "no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    result slvt_$design [expr {$share <= $slvt_share_max}] \
      [format "%.1f%% SLVT, %d of %d cells (at most %.0f%%)" $share $slvt $cells $slvt_share_max]
  }
}

# ============================================================================
# SRAMs per level and in all
# ============================================================================

run_check srams {
  set problems {}
  set counts {}
  foreach design {gyre_ltx gyre_link} {
    set block [need_block $design]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr counts "$design [$master getName]"
      }
    }
    foreach {macro expected} [dict get $srams_expected $design] {
      set found [expr {[dict exists $counts "$design $macro"] ? [dict get $counts "$design $macro"] : 0}]
      if {$found != $expected} {
        lappend problems "$design has $found $macro, not $expected"
      }
    }
  }
  dict for {key count} $counts {
    lassign $key design macro
    if {![dict exists [dict get $srams_expected $design] $macro]} {
      lappend problems "$design has $count $macro"
    }
  }
  set top_srams [dict get $counts "gyre_ltx fakeram_256x64"]
  set copies [dict get $counts "gyre_ltx gyre_link"]
  set link_srams 0
  foreach {macro expected} [dict get $srams_expected gyre_link] {
    incr link_srams [dict get $counts "gyre_link $macro"]
  }
  set total [expr {$top_srams + $copies * $link_srams}]
  if {$total != $srams_total} {
    lappend problems "$total SRAMs in all, not $srams_total"
  }
  result srams [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$top_srams in the top, $link_srams in each of $copies partitions, $total in all"}]
}

# ============================================================================
# Credit return, register stages from the reverse channel pin to the counter
# ============================================================================

# Counted in the netlists: registers between rev{k}_credit[v] and the
# partition pin at the top, through the partition to cr_credit[v], from
# there to the allocator's credit counters, and the counter itself.
run_check credit_return {
  set top [need_block gyre_ltx]
  set link [need_block gyre_link]
  set problems {}
  set stages {}
  for {set vl 0} {$vl < 8} {incr vl} {
    set net [[$link findBTerm "rev_credit\[$vl\]"] getNet]
    set inside($vl) [register_depth $net "cr_credit\[$vl\]"]
    if {$inside($vl) < 0} {
      lappend problems "gyre_link rev_credit\[$vl\] does not reach cr_credit\[$vl\]"
    }
  }
  for {set link_index 0} {$link_index < 4} {incr link_index} {
    set inst [$top findInst u_link$link_index]
    if {$inst eq "NULL"} {
      error "no instance u_link$link_index"
    }
    for {set vl 0} {$vl < 8} {incr vl} {
      set port [$top findBTerm "rev${link_index}_credit\[$vl\]"]
      if {$port eq "NULL"} {
        error "no port rev${link_index}_credit\[$vl\]"
      }
      set before [register_depth [$port getNet] "u_link$link_index/rev_credit\[$vl\]"]
      if {$before < 0} {
        lappend problems "rev${link_index}_credit\[$vl\] does not reach u_link$link_index"
        continue
      }
      set output [[$inst findITerm "cr_credit\[$vl\]"] getNet]
      set after [register_depth $output "flop:*u_alloc.credit_q*"]
      if {$after < 0} {
        lappend problems "u_link$link_index/cr_credit\[$vl\] reaches no credit counter"
        continue
      }
      lappend stages [expr {$before + $inside($vl) + $after + 1}]
    }
  }
  if {[llength $stages] != 32 && ![llength $problems]} {
    lappend problems "[llength $stages] of 32 paths traced"
  }
  set longest [tcl::mathfunc::max {*}[concat 0 $stages]]
  set shortest [tcl::mathfunc::min {*}[concat 99 $stages]]
  if {$longest > $credit_cycles_max} {
    lappend problems "$longest register stages from a reverse channel pin to the counter"
  }
  result credit_return [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
      "[llength $stages] paths, $shortest to $longest register stages from rev*_credit to the allocator's counters (at most $credit_cycles_max), counted in the netlists"}]
}

# ============================================================================
# Clock arrival across the levels
# ============================================================================

proc read_arrivals {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set groups {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line group inst pin arrival
    dict lappend groups $group $arrival
  }
  close $channel
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The partitions' own arrivals are added to the top's arrival at their clk pin
set window_ps [expr {$clock_window_pct / 100.0 * $period_ps}]
foreach corner {SS FF} {
  run_check clocks_hierarchy_$corner {
    set top [read_arrivals $checks_dir/clocks_gyre_ltx_$corner.txt]
    set link [read_arrivals $checks_dir/clocks_gyre_link_$corner.txt]
    foreach group {flops srams} {
      if {![dict exists $top $group] || ![dict exists $link $group]} {
        error "no $group in the clock reports"
      }
    }
    set reference [mean [dict get $top flops]]
    set all [concat [dict get $top flops] [dict get $top srams]]
    set means [list top_flops $reference top_srams [mean [dict get $top srams]]]
    for {set index 0} {$index < 4} {incr index} {
      if {![dict exists $top block_u_link$index]} {
        error "no arrival at u_link$index/clk"
      }
      set entry [dict get $top block_u_link$index]
      foreach group {flops srams} {
        set shifted {}
        foreach arrival [dict get $link $group] {
          lappend shifted [expr {$entry + $arrival}]
        }
        lappend means u_link${index}_$group [mean $shifted]
        set all [concat $all $shifted]
      }
    }
    set problems {}
    set text {}
    foreach {group value} $means {
      lappend text [format "%s %.0f" $group $value]
      if {abs($value - $reference) > $window_ps} {
        lappend problems [format "%s %+.1f ps" $group [expr {$value - $reference}]]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    result clocks_hierarchy_$corner [expr {![llength $problems]}] \
      [format "mean insertion (ps) %s; every sink within %.0f ps; %s" [join $text ", "] $spread \
        [expr {[llength $problems] ? "off the top's flops by more than [format %.1f $window_ps] ps: [join $problems {, }]" : \
          "group means within [format %.1f $window_ps] ps of the top's flops"}]]
  }
}

# ============================================================================
# Static IR drop of both levels against the rail's 3%
# ============================================================================

run_check ir_drop_total {
  set drops {}
  foreach design {gyre_link gyre_ltx} {
    set file $signoff_dir/$design$suffix/report.json
    dict set drops $design [figure [read_report $file] ir_drop_pct $file]
  }
  set total [expr {[dict get $drops gyre_link] + [dict get $drops gyre_ltx]}]
  result ir_drop_total [expr {$total <= $ir_drop_total_max}] \
    [format "%.2f%% + %.2f%% = %.2f%% of the supply, partition and top (at most %.1f%%)" \
      [dict get $drops gyre_link] [dict get $drops gyre_ltx] $total $ir_drop_total_max]
}

# ============================================================================
# Spare cells per level
# ============================================================================

source flow/scripts/spare_recipe.tcl

# Recipe pins by role: each pin with the tie net (hi or lo) that it must be on
set spare_pins [dict create]
foreach {role master pins} [concat $::spare_gates $::spare_flops $::spare_unclocked] {
  dict set spare_pins $role $pins
}
foreach {role master pin tie} $::spare_ties {
  dict set spare_pins $role [list $pin $tie]
}

# Whether a net is the clock port's net or a tree net below it, through
# buffers and inverters
proc on_clock_tree {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc first_problems {problems} {
  set text [join [lrange $problems 0 7] "; "]
  if {[llength $problems] > 8} {
    append text " and [expr {[llength $problems] - 8}] more"
  }
  return $text
}

# Master by spare instance
proc spare_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc some_names {names} {
  set text [join [lrange [lsort -dictionary $names] 0 3] ", "]
  if {[llength $names] > 4} {
    append text " and [expr {[llength $names] - 4}] more"
  }
  return $text
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach design {gyre_link gyre_ltx} {
  run_check spares_$design {
    set block [need_block $design]
    set dbu [$block getDbUnitsPerMicron]
    set problems {}
    set cells 0
    set logic_cells {}
    set members [dict create]
    set points [dict create]
    set types [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
      }
      if {[is_logic_cell $inst]} {
        lappend logic_cells $name {*}[centre $inst]
        continue
      }
      if {![string match spare_* $name]} {
        continue
      }
      set parts [spare_name_parts $name]
      if {![llength $parts]} {
        lappend problems "$name is not named as a spare of a cluster"
        continue
      }
      lassign $parts cluster role
      dict set members $cluster $role $inst
      dict lappend points $cluster [centre $inst]
      dict incr types [$master getName]
    }
    if {![dict size $members]} {
      error "no spare cells"
    }
    if {![llength $logic_cells]} {
      error "no logic cells"
    }

    # Same spare cells as the placement stage made them, by name and master.
    # Later stages legalize them, so positions are not compared.
    set placed_file [dict get $placed_odb_files $design]
    set placed [spare_masters [read_block $placed_file]]
    if {![dict size $placed]} {
      error "no spare cells in $placed_file"
    }
    set checked [spare_masters $block]
    set missing {}
    set changed {}
    dict for {name master_name} $placed {
      if {![dict exists $checked $name]} {
        lappend missing $name
      } elseif {[dict get $checked $name] ne $master_name} {
        lappend changed "$name now [dict get $checked $name]"
      }
    }
    set added {}
    foreach name [dict keys $checked] {
      if {![dict exists $placed $name]} {
        lappend added $name
      }
    }
    if {[llength $missing]} {
      lappend problems "[llength $missing] placed spare cells are missing: [some_names $missing]"
    }
    if {[llength $added]} {
      lappend problems "[llength $added] spare cells are not in $placed_file: [some_names $added]"
    }
    if {[llength $changed]} {
      lappend problems "[llength $changed] spare cells changed master since placement: [some_names $changed]"
    }
    set alike [expr {[dict size $placed] - [llength $missing] - [llength $changed]}]

    # Clusters are numbered from 00 without gaps
    set numbers [lsort -integer [lmap cluster [dict keys $members] {scan $cluster %d}]]
    for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
      if {$number ni $numbers} {
        lappend problems [format "cluster %02d is missing" $number]
      }
    }

    # Every cluster holds exactly the recipe's roles, wired as the recipe says
    set flop_roles [lmap {role master pins} $::spare_flops {set role}]
    set clocked_clusters 0
    dict for {cluster roles} $members {
      set clocked 0
      foreach role $flop_roles {
        if {[dict exists $roles $role]} {
          set clocked 1
        }
      }
      incr clocked_clusters $clocked
      set expected [spare_roles $clocked]
      foreach {role master_name} $expected {
        if {![dict exists $roles $role]} {
          lappend problems "spare_c${cluster}_$role is missing"
        } elseif {[[[dict get $roles $role] getMaster] getName] ne $master_name} {
          lappend problems "spare_c${cluster}_$role is not a $master_name"
        }
      }
      dict for {role inst} $roles {
        if {![dict exists $expected $role]} {
          lappend problems "spare_c${cluster}_$role is not a role of [expr {$clocked ? "a clocked" : "an unclocked"}] cluster"
          continue
        }
        set name [$inst getName]
        set pins [dict get $spare_pins $role]
        set flop [string match SDF* [[$inst getMaster] getName]]
        if {!$flop && ![$inst isDoNotTouch]} {
          lappend problems "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
          if {[dict exists $pins $pin]} {
            if {$net_name ne "spare_c${cluster}_[dict get $pins $pin]"} {
              lappend problems "$name/$pin is on $net_name, not spare_c${cluster}_[dict get $pins $pin]"
            }
          } elseif {$flop && $pin eq "CLK"} {
            if {![on_clock_tree $net $spare_clock_port]} {
              lappend problems "$name/CLK is on $net_name, not on the $spare_clock_port tree"
            }
          } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend problems "$name/$pin drives $net_name"
          } elseif {[$iterm isInputSignal]} {
            lappend problems "$name/$pin is an input outside the recipe"
          }
        }
      }

      # Tie nets carry their own cluster's pins only
      foreach tie {hi lo} {
        set net [$block findNet spare_c${cluster}_$tie]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![string match spare_c${cluster}_* [[$iterm getInst] getName]]} {
            lappend problems "spare_c${cluster}_$tie reaches [$iterm getName /]"
          }
        }
      }
    }

    set spares [tcl::mathop::+ {*}[dict values $types]]
    set share [expr {100.0 * $spares / $cells}]
    if {$share < $spare_share_min} {
      lappend problems [format "%.2f%% spare cells, fewer than %.1f%%" $share $spare_share_min]
    }
    lassign [farthest_from_spares $logic_cells $points [expr {10 * $dbu}]] worst worst_name
    set reach [expr {double($worst) / $dbu}]
    if {$reach > $spare_reach_max} {
      lappend problems [format "%s lies %.1f um from the nearest spare, beyond %.1f um" $worst_name $reach $spare_reach_max]
    }

    set type_text [join [lmap type [lsort [dict keys $types]] {list $type [dict get $types $type]}] ", "]
    set figures [format "%d spare cells in %d clusters (%d with flip-flops), %d of %d placed ones alike by name and master, %.2f%% of %d cells (at least %.1f%%), farthest logic cell %s at %.1f um (at most %.1f um); %s" \
      $spares [dict size $members] $clocked_clusters $alike [dict size $placed] $share $cells $spare_share_min $worst_name $reach $spare_reach_max $type_text]
    if {[llength $problems]} {
      set figures "[first_problems $problems]; $figures"
    }
    result spares_$design [expr {![llength $problems]}] $figures
  }
}

# ============================================================================
# Spare cells unchanged by the ECO rounds
# ============================================================================

# Master, origin, orientation and the net of every pin, by spare instance
proc spare_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

if {$suffix eq "_eco"} {
  set base_odb_files [dict create gyre_ltx $top_base_odb gyre_link $link_base_odb]
  foreach design {gyre_link gyre_ltx} {
    run_check spares_frozen_$design {
      set base [spare_state [read_block [dict get $base_odb_files $design]]]
      set eco [spare_state [need_block $design]]
      if {![dict size $base]} {
        error "no spare cells in [dict get $base_odb_files $design]"
      }
      set problems {}
      dict for {name before} $base {
        if {![dict exists $eco $name]} {
          lappend problems "$name is missing"
          continue
        }
        set after [dict get $eco $name]
        foreach field {master origin orientation} before_value [lrange $before 0 2] after_value [lrange $after 0 2] {
          if {$before_value ne $after_value} {
            lappend problems "$name $field $before_value, now $after_value"
          }
        }
        set after_pins [lindex $after 3]
        dict for {pin net} [lindex $before 3] {
          set now [expr {[dict exists $after_pins $pin] ? [dict get $after_pins $pin] : "-"}]
          if {$now ne $net} {
            lappend problems "$name/$pin on $net, now $now"
          }
        }
      }
      foreach name [dict keys $eco] {
        if {![dict exists $base $name]} {
          lappend problems "$name is not in the base"
        }
      }
      result spares_frozen_$design [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [first_problems $problems] : \
          "[dict size $base] spare cells alike in the base and second bin databases: master, origin, orientation, pin nets"}]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

# A selection that names no target runs nothing, which is no pass
if {!$checks_run} {
  puts "FAIL selection: no target matches CHECK_TARGETS '[join $selected { }]'"
  incr failures
}
if {$failures} {
  puts "TARGETS FAIL: $failures targets failed ($stage databases)"
  exit 1
}
puts "TARGETS PASS ($stage databases)"
