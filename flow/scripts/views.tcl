# ============================================================================
# views.tcl  Abstract LEF, netlist, and one corner's Liberty and SPEF
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

set source_stage $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/$source_stage

# A database with a clock tree is timed with propagated clocks, and one
# with wires on its extraction
set block [ord::get_db_block]
set has_tree 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set has_tree 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$has_tree} {
  set ::clock_tree_built 1
}

set ::flow_block_views 1
read_constraints
if {$routed} {
  read_extracted_parasitics $views_dir/${design}_$corner.spef
} elseif {[is_placed]} {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  file copy -force $::env(SDC_FUNC) $views_dir/${design}_func.sdc
  file copy -force $::env(SDC_SHIFT) $views_dir/${design}_shift.sdc
}
