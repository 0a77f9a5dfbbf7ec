# ============================================================================
# route.tcl  Gyre-LTX settings of the detailed route stage
# ============================================================================

# The partitions' clock tree (cts_post.tcl) is a feed buffer beside the
# clock port, a trunk to a point midway between the two pairs of partition
# pins and a branch to each pair, each net 50 to 100 um long.  The tree
# stage times it with placement wires.  The global router gives such a
# net guides on M2 and M3 for most of its length, although clock nets may
# not use layers below CLOCK_MIN_ROUTING_LAYER, and routed on them the
# partitions' pins are reached tens of picoseconds after the tree stage's
# estimate.  Every net of that tree that drives only its own
# buffers gets new guides here, before detailed routing: a via stack from
# M1 to M6 at its driver, M6 along the driver's gcell row to each load's
# column, M7 along that column to the load's row, and a via stack from M7
# down to M1 at the load.  M6 runs east-west and M7 north-south.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set ::trunk_columns [$grid getGridX]
set ::trunk_rows [$grid getGridY]
set ::trunk_die [$block getDieArea]
set ::trunk_layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
foreach layer $::trunk_layers {
  if {$layer eq "NULL"} {
    error "route: a layer from M1 to M7 is missing"
  }
}

# Column and row of the gcell that holds an instance pin's centre
proc trunk_gcell {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {max([lsearch -integer -sorted -bisect $::trunk_columns $x], 0)}]
  set row [expr {max([lsearch -integer -sorted -bisect $::trunk_rows $y], 0)}]
  return [list $column $row]
}

# Rectangle over the gcells from (c0, r0) to (c1, r1), either order
proc trunk_box {c0 r0 c1 r1} {
  set low_c [expr {min($c0, $c1)}]
  set low_r [expr {min($r0, $r1)}]
  set high_c [expr {max($c0, $c1) + 1}]
  set high_r [expr {max($r0, $r1) + 1}]
  set right [expr {$high_c < [llength $::trunk_columns] ? [lindex $::trunk_columns $high_c] : [$::trunk_die xMax]}]
  set top [expr {$high_r < [llength $::trunk_rows] ? [lindex $::trunk_rows $high_r] : [$::trunk_die yMax]}]
  return [odb::new_Rect [lindex $::trunk_columns $low_c] [lindex $::trunk_rows $low_r] $right $top]
}

# Guides on M1 to M6, each with its via to the layer above, in one gcell
proc trunk_stack {net column row} {
  for {set index 0} {$index < 6} {incr index} {
    set guide [odb::dbGuide_create $net [lindex $::trunk_layers $index] \
      [lindex $::trunk_layers [expr {$index + 1}]] [trunk_box $column $row $column $row] 0]
    if {$index == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
}

set m6 [lindex $::trunk_layers 5]
set m7 [lindex $::trunk_layers 6]
set promoted 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_partition_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "route: [$inst getName] drives no net"
  }
  set loads {}
  set own 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    if {![string match clkbuf_partition_* [[$iterm getInst] getName]]} {
      set own 0
    }
  }
  if {!$own || ![llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [trunk_gcell [$inst findITerm Y]] c0 r0
  trunk_stack $net $c0 $r0
  foreach load $loads {
    lassign [trunk_gcell $load] c1 r1
    odb::dbGuide_create $net $m6 $m6 [trunk_box $c0 $r0 $c1 $r0] 0
    odb::dbGuide_create $net $m6 $m7 [trunk_box $c1 $r0 $c1 $r0] 0
    odb::dbGuide_create $net $m7 $m7 [trunk_box $c1 $r0 $c1 $r1] 0
    trunk_stack $net $c1 $r1
  }
  puts "route: [$net getName] ([$inst getName] to [join [lmap load $loads {[$load getInst] getName}] {, }]) guided on M6 and M7"
  incr promoted
}
if {$promoted < 3} {
  error "route: only $promoted nets of the partitions' clock tree found, at least 3 expected"
}
