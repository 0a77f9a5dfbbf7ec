# ============================================================================
# views.tcl  Abstract LEF and one corner's Liberty of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

set source_stage $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/$source_stage
set ::flow_block_views 1
read_constraints
if {[is_placed]} {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
