# ============================================================================
# spare_moved.tcl  Deliberate test bug: a spare cell moved in the second bin
# ============================================================================
#
# Moves one spare cell of a level's second-bin database one site east and
# writes it, with the base database, to a copy of the build folder, where
# the comparison of the spares between the bins must fail.
# openroad -exit tests/cases/spare_moved.tcl, then CHECK_BUILD=build/fault
# CHECK_SUFFIX=_eco CHECK_TARGETS='spares_*' bash scripts/check_targets.sh.
# FAULT_BUILD names another build folder, FAULT_DESIGN the level (gyre_link),
# FAULT_STAGE the database (7_final), FAULT_SPARE the cell (spare_c00_inv1)
# and FAULT_COPY the copy (build/fault).

set build  [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "gyre_link"}]
set stage  [expr {[info exists ::env(FAULT_STAGE)] ? $::env(FAULT_STAGE) : "7_final"}]
set spare  [expr {[info exists ::env(FAULT_SPARE)] ? $::env(FAULT_SPARE) : "spare_c00_inv1"}]
set copy   [expr {[info exists ::env(FAULT_COPY)] ? $::env(FAULT_COPY) : "build/fault"}]

read_db $build/${design}_eco/$stage.odb
set block [ord::get_db_block]
set inst [$block findInst $spare]
if {$inst eq "NULL"} {
  error "no $spare in $build/${design}_eco/$stage.odb"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
file mkdir $copy/${design}_eco
write_db $copy/${design}_eco/$stage.odb

# Base and placed databases of both levels and the other level's second
# bin unchanged
set files [list gyre_link/4_place.odb gyre_ltx/4_place.odb gyre_link/$stage.odb gyre_ltx/$stage.odb \
                gyre_link_eco/$stage.odb gyre_ltx_eco/$stage.odb]
foreach file [lsort -unique $files] {
  if {$file ne "${design}_eco/$stage.odb" && [file exists $build/$file]} {
    file mkdir [file dirname $copy/$file]
    file copy -force $build/$file $copy/$file
  }
}
puts "fault: $spare moved one site east in $copy/${design}_eco/$stage.odb"
