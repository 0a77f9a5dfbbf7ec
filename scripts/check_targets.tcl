# ============================================================================
# check_targets.tcl  Targets of the specification that signoff does not judge
# ============================================================================
#
# openroad -exit scripts/check_targets.tcl, driven by check_targets.sh
# (make targets).  Reads both levels' databases, the clock arrival reports
# of check_clocks.tcl and signoff's report.json of each level.

package require json

set top_odb       $::env(TOP_ODB)
set link_odb      $::env(LINK_ODB)
set checks_dir    $::env(CHECKS_DIR)
set signoff_dir   $::env(SIGNOFF_DIR)
set stage         $::env(CHECK_STAGE)
set period_ps     $::env(CLOCK_PERIOD_PS)
set suffix        [expr {[info exists ::env(CHECK_SUFFIX)] ? $::env(CHECK_SUFFIX) : ""}]
set selected      [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : ""}]

# Limits
set slvt_share_max     25.0
set credit_cycles_max  5
set srams_expected     {gyre_ltx {fakeram_256x64 4 gyre_link 4} gyre_link {fakeregfile_128x64 4 fakeram_256x128 2 fakeram7_256x32 1}}
set srams_total        32
set ir_drop_total_max  3.0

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

# Each level's database is read when a target first needs it
set blocks {}
set odb_files [dict create gyre_ltx $top_odb gyre_link $link_odb]

proc need_block {design} {
  global blocks odb_files
  if {![dict exists $blocks $design]} {
    dict set blocks $design [open_block [dict get $odb_files $design]]
  }
  return [dict get $blocks $design]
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
