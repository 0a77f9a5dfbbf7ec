# ============================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ============================================================================

# Clusters stand on a staggered lattice, rows SPARE_PITCH_UM apart and
# points twice that apart, shifted by half in every other row, so that every
# point lies within the pitch of one, Manhattan.  Logic cells still beyond
# it get a cluster of their own, and the control logic (SPARE_CONTROL,
# pattern and count in pairs) gets extra clusters at the centres of its
# cells.  The spares go in after global placement, so that legalization,
# the clock tree, routing and the post-route repair treat them as ordinary
# cells.

source $::env(SCRIPTS_DIR)/spare_recipe.tcl

set spare_reach   $::env(SPARE_REACH_UM)
set spare_pitch   $::env(SPARE_PITCH_UM)
set spare_min     $::env(SPARE_CELLS_MIN)
set spare_control $::env(SPARE_CONTROL)
set spare_south   $::env(SPARE_UNCLOCKED_BELOW_UM)

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Room on the rows
# ============================================================================

# Rows by height: y (dbu) -> list of {x_min x_max}, and the keep-outs
set spare_rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]

set keep_outs {}
set keep_margin [um2dbu 2.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
                           [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] >= 100} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Width of the widest row of a cluster (three rows)
set cluster_width [um2dbu 2.4]

proc in_keep_out {x y half} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $::row_height > $y0 && $y - $::row_height < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point (row origin height, centre x) with room for a cluster row
# and the rows above and below it, within limit (dbu); empty if none
proc nearest_room {x y limit} {
  set half [expr {$::cluster_width / 2}]
  set best {}
  set best_distance [expr {$limit + 1}]
  foreach row_y $::spare_row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    # The rows above and below must exist too
    if {![dict exists $::spare_rows [expr {$row_y - $::row_height}]] ||
        ![dict exists $::spare_rows [expr {$row_y + $::row_height}]]} {
      continue
    }
    foreach span [dict get $::spare_rows $row_y] {
      lassign $span x0 x1
      if {$x1 - $x0 < 2 * $half} {
        continue
      }
      # The nearest x on the span, or beside a keep-out that covers it
      set centre_y [expr {$row_y + $::row_height / 2}]
      set candidates [list $x]
      foreach box $::keep_outs {
        lassign $box kx0 ky0 kx1 ky1
        if {$centre_y + $::row_height > $ky0 && $centre_y - $::row_height < $ky1} {
          lappend candidates [expr {$kx0 - $half}] [expr {$kx1 + $half}]
        }
      }
      foreach candidate $candidates {
        set cx [expr {min(max($candidate, $x0 + $half), $x1 - $half)}]
        set distance [expr {$dy + abs($cx - $x)}]
        if {$distance < $best_distance && ![in_keep_out $cx $centre_y $half]} {
          set best [list $cx $row_y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# ============================================================================
# Logic cells and their reach
# ============================================================================

set logic_points {}
set control_points [dict create]
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend logic_points $point
  foreach {pattern extra} $spare_control {
    if {[string match $pattern [$inst getName]]} {
      dict lappend control_points $pattern $point
      break
    }
  }
}
if {![llength $logic_points]} {
  error "spares: no logic cells"
}

# Cluster centres, each {x row_y}, the centre at row_y + row_height / 2,
# and each logic cell's distance to the nearest centre so far
set cluster_sites {}
set reach_of [lrepeat [llength $logic_points] 1e18]

proc centre_of {site} {
  lassign $site x row_y
  return [list $x [expr {$row_y + $::row_height / 2}]]
}

proc add_cluster {site} {
  lappend ::cluster_sites $site
  lassign [centre_of $site] cx cy
  set index 0
  foreach point $::logic_points reach $::reach_of {
    lassign $point x y
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $reach} {
      lset ::reach_of $index $distance
    }
    incr index
  }
}

proc distance_to_clusters {point} {
  lassign $point x y
  set best 1e18
  foreach site $::cluster_sites {
    lassign [centre_of $site] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc cells_near {point limit} {
  lassign $point x y
  foreach cell $::logic_points {
    lassign $cell px py
    if {abs($px - $x) + abs($py - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Lattice
# ============================================================================

# SPARE_LATTICE_MARGIN_UM lays the lattice that far past the core's edges,
# and its points there move in onto the rows
set pitch [um2dbu $spare_pitch]
set margin 0
if {[info exists ::env(SPARE_LATTICE_MARGIN_UM)] && $::env(SPARE_LATTICE_MARGIN_UM) ne ""} {
  set margin [um2dbu $::env(SPARE_LATTICE_MARGIN_UM)]
}
set core [$block getCoreArea]
set lattice_row 0
for {set y [expr {[$core yMin] + $pitch / 2 - $margin}]} {$y < [$core yMax] + $margin} {incr y $pitch} {
  set shift [expr {($lattice_row % 2) ? $pitch : 0}]
  for {set x [expr {[$core xMin] + $pitch / 2 + $shift - $margin}]} {$x < [$core xMax] + $margin} {incr x [expr {2 * $pitch}]} {
    set site [nearest_room $x $y [expr {$pitch / 2 + $margin}]]
    if {![llength $site]} {
      continue
    }
    set centre [centre_of $site]
    if {![cells_near $centre $pitch]} {
      continue
    }
    if {[llength $cluster_sites] && [distance_to_clusters $centre] < $pitch / 2} {
      continue
    }
    add_cluster $site
  }
  incr lattice_row
}
set lattice_clusters [llength $cluster_sites]

# Logic cells beyond the pitch, farthest first
set added_for_reach 0
while {1} {
  set worst [tcl::mathfunc::max {*}$reach_of]
  if {$worst <= $pitch} {
    break
  }
  set worst_point [lindex $logic_points [lsearch -exact $reach_of $worst]]
  set site [nearest_room {*}$worst_point $pitch]
  if {![llength $site]} {
    error [format "spares: no room for a cluster within %.1f um of the cell at %.1f %.1f" \
      $spare_pitch [dbu2um [lindex $worst_point 0]] [dbu2um [lindex $worst_point 1]]]
  }
  add_cluster $site
  incr added_for_reach
}

# ============================================================================
# Control logic
# ============================================================================

# k centres of a set of points: Lloyd's iterations from points spread
# along the set's order by x
proc centres_of {points k} {
  set sorted [lsort -integer -index 0 $points]
  set count [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]]
  }
  for {set iteration 0} {$iteration < 12} {incr iteration} {
    set sums [lrepeat $k {0 0 0}]
    foreach point $sorted {
      lassign $point x y
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $i
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n} {
        lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

set cells_per_cluster [expr {[llength [spare_roles 1]] / 2}]
set control_clusters 0
foreach {pattern extra} $spare_control {
  if {![dict exists $control_points $pattern]} {
    error "spares: no logic cell matches the control pattern $pattern"
  }
  foreach centre [centres_of [dict get $control_points $pattern] $extra] {
    set site [nearest_room {*}$centre $pitch]
    if {[llength $site]} {
      add_cluster $site
      incr control_clusters
    }
  }
}

# More clusters for the count, at the centres of all control logic
set control_all {}
dict for {pattern points} $control_points {
  set control_all [concat $control_all $points]
}
set needed [expr {int(ceil(double($spare_min) / $cells_per_cluster)) - [llength $cluster_sites]}]
if {$needed > 0} {
  foreach centre [centres_of $control_all $needed] {
    set site [nearest_room {*}$centre $pitch]
    if {[llength $site]} {
      add_cluster $site
      incr control_clusters
    }
  }
}

# ============================================================================
# Cells
# ============================================================================

# Clusters are numbered from south-west to north-east
set cluster_sites [lsort -integer -index 1 [lsort -integer -index 0 $cluster_sites]]

set clock_bterm [$block findBTerm $::env(SPARE_CLOCK_PORT)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "spares: clock port $::env(SPARE_CLOCK_PORT) has no net"
}
set clock_net [$clock_bterm getNet]

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set index 0
set unclocked_clusters 0
foreach site $cluster_sites {
  lassign $site cx row_y
  set prefix [format "spare_c%02d" $index]
  set clocked [expr {$spare_south eq "" || [dbu2um $row_y] >= $spare_south}]
  if {!$clocked} {
    incr unclocked_clusters
  }

  set tie_nets [dict create]
  foreach {role master_name pin tie} $::spare_ties {
    dict set tie_nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }

  # Cells in three rows, widest first into the emptiest row
  set members {}
  foreach {role master_name pins} [concat $::spare_gates [expr {$clocked ? $::spare_flops : $::spare_unclocked}]] {
    lappend members [list $role $master_name $pins]
  }
  foreach {role master_name pin tie} $::spare_ties {
    lappend members [list $role $master_name [list $pin $tie]]
  }
  set filled {0 0 0}
  set placed {{} {} {}}
  foreach member [lsort -decreasing -command {apply {{a b} {
      expr {[[$::db findMaster [lindex $a 1]] getWidth] - [[$::db findMaster [lindex $b 1]] getWidth]}}}} $members] {
    set row 0
    for {set r 1} {$r < 3} {incr r} {
      if {[lindex $filled $r] < [lindex $filled $row]} {
        set row $r
      }
    }
    set width [[spare_master [lindex $member 1]] getWidth]
    lset filled $row [expr {[lindex $filled $row] + $width}]
    set row_members [lindex $placed $row]
    lappend row_members $member
    lset placed $row $row_members
  }
  for {set r 0} {$r < 3} {incr r} {
    set y [expr {$row_y + ($r - 1) * $row_height}]
    set x [expr {$cx - [lindex $filled $r] / 2}]
    foreach member [lindex $placed $r] {
      lassign $member role master_name pins
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {[string match TIE* $master_name]} {
        lassign $pins pin tie
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
        continue
      }
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
      }
      if {[string match SDF* $master_name]} {
        [$inst findITerm CLK] connect $clock_net
      }
    }
  }
  incr index
}

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
puts [format "spares: %d clusters (%d on the lattice, %d for reach, %d at the control logic, %d without flip-flops), %d cells" \
  [llength $cluster_sites] $lattice_clusters $added_for_reach $control_clusters $unclocked_clusters $spare_cells]

# Gates, ties and their tie nets become dont_touch once their supply pins
# are connected (global_connect passes over a dont_touch instance); the
# flip-flops stay free for the tree builder.
proc spare_hold {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {[llength [spare_name_parts [$inst getName]]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_c\d+_(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $held gates and ties dont_touch"
}

# ============================================================================
# Report after legalization
# ============================================================================

# Count, types and the largest distance of a logic cell from a spare cell,
# to reports/spares.txt; the stage stops on too few cells or too far a
# reach.  The targets script checks the same on the routed databases.
proc spare_report {} {
  set block [ord::get_db_block]
  set spares {}
  set types [dict create]
  set members [dict create]
  set logic_cells {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[is_logic_cell $inst]} {
      lappend logic_cells [$inst getName] {*}$point
      continue
    }
    set parts [spare_name_parts [$inst getName]]
    if {![llength $parts]} {
      continue
    }
    lappend spares $point
    dict lappend members [lindex $parts 0] $point
    dict incr types [$master getName]
  }
  lassign [farthest_from_spares $logic_cells $members [um2dbu 10]] worst worst_name
  set channel [open $::build_dir/reports/spares.txt w]
  puts $channel [format "spares: %d cells in %d clusters, %.2f%% of %d cells; farthest logic cell %s at %.1f um (at most %.1f um)" \
    [llength $spares] [dict size $members] [expr {100.0 * [llength $spares] / $cells}] $cells \
    $worst_name [dbu2um $worst] $::spare_reach]
  foreach type [lsort [dict keys $types]] {
    puts $channel [format "  %-24s %4d" $type [dict get $types $type]]
  }
  close $channel
  puts [exec cat $::build_dir/reports/spares.txt]
  if {[llength $spares] < $::spare_min} {
    error "spares: [llength $spares] cells, fewer than $::spare_min"
  }
  if {[dbu2um $worst] > $::spare_reach} {
    error [format "spares: %s lies %.1f um from the nearest spare, beyond %.1f um" $worst_name [dbu2um $worst] $::spare_reach]
  }
}
