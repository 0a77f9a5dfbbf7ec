# ============================================================================
# spare_cluster_removed.tcl  Deliberate test bug: one spare cluster removed
# ============================================================================
#
# Takes out one spare cluster of a level, its cells and tie nets, and
# writes the database to a copy of the build folder, with both levels'
# placed databases unchanged.  There the spare target must fail on the cells
# missing since placement, and for any cluster but the last on the gap in
# the cluster numbers too.  One cluster less still keeps the count and reach
# in bounds.  In the placed database itself (FAULT_STAGE=4_place) only the
# gap shows the loss.
# openroad -exit tests/cases/spare_cluster_removed.tcl, then
# CHECK_BUILD=build/fault CHECK_TARGETS='spares_*' bash scripts/check_targets.sh.
# FAULT_BUILD names another build folder, FAULT_DESIGN the level (gyre_link),
# FAULT_STAGE the database (7_final), FAULT_CLUSTER the cluster (the middle
# one) and FAULT_COPY the copy (build/fault).

set build  [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "gyre_link"}]
set stage  [expr {[info exists ::env(FAULT_STAGE)] ? $::env(FAULT_STAGE) : "7_final"}]
set copy   [expr {[info exists ::env(FAULT_COPY)] ? $::env(FAULT_COPY) : "build/fault"}]

source flow/scripts/spare_recipe.tcl
read_db $build/$design/$stage.odb
set block [ord::get_db_block]

# Spare cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  set parts [spare_name_parts [$inst getName]]
  if {[llength $parts]} {
    dict lappend clusters [lindex $parts 0] $inst
  }
}
set numbers [lsort [dict keys $clusters]]
if {![llength $numbers]} {
  error "no spare clusters in $build/$design/$stage.odb"
}
set cluster [lindex $numbers [expr {[llength $numbers] / 2}]]
if {[info exists ::env(FAULT_CLUSTER)]} {
  set cluster [format %02d [scan $::env(FAULT_CLUSTER) %d]]
}
if {![dict exists $clusters $cluster]} {
  error "no spare cluster $cluster in $build/$design/$stage.odb"
}

# Gates, ties and tie nets are dont_touch, which also stops a disconnect
set tie_nets {}
foreach tie {hi lo} {
  set net [$block findNet spare_c${cluster}_$tie]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
set cells [dict get $clusters $cluster]
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
file mkdir $copy/$design
write_db $copy/$design/$stage.odb

# The placed databases and the other level go along unchanged
foreach level {gyre_link gyre_ltx} {
  foreach file [lsort -unique [list 4_place.odb $stage.odb]] {
    if {($level ne $design || $file ne "$stage.odb") && [file exists $build/$level/$file]} {
      file mkdir $copy/$level
      file copy -force $build/$level/$file $copy/$level/$file
    }
  }
}
puts "fault: spare cluster $cluster removed ([llength $cells] cells and its tie nets) in $copy/$design/$stage.odb"
