# ============================================================================
# round5.tcl  SLVT on the top's part of the partitions' scan outputs
# ============================================================================

# The paths from the partitions' scan outputs to the scan_out ports are
# the top's closest at 941.2 ps after rounds 1 to 4, and sign-off reads
# them about 10 ps worse than these rounds' judges: its port budgets refer
# to another register near the mean clock arrival, clocked 10 ps earlier
# at SS on run mend_2's first bin.  The partition's part of each path is
# fixed at the top (its own round 2 gives it a stronger driver), and the
# top's part is five buffers across the die to the west edge.  Every top
# cell on a path from a partition's scan output to a port whose slack is
# under 40 ps takes the SLVT flavour of its outline.  A swap keeps
# outline, pins and wires, so no net is routed.
set slack_limit_ps 40
set swaps 0
set ends [find_timing_paths -path_delay max -through [get_pins u_link*/scan_out*] \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit_ps]
foreach path_end $ends {
  puts [format "%s: %.1f ps to %s" $round [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [[$path_end path] pin]]]
  foreach pin [[$path_end path] pins] {
    # Ports have no instance; an instance's name is its pin's up to the
    # last slash, with the timer's escapes or without them
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "$round: no instance $name in the database"
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [[$inst getMaster] isBlock] ||
        ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set faster ${stem}SL
    set dont_use 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $faster]} {
        set dont_use 1
      }
    }
    if {$dont_use || [[ord::get_db] findMaster $faster] eq "NULL" ||
        ![keeps_footprint $master $faster]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swaps
  }
}
puts "$round: [llength $ends] paths under $slack_limit_ps ps, $swaps cells to SLVT"
