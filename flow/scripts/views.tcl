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

# Mean insertion delay of the registers at this corner, beside the view.
# The view's max_clock_tree_path is its latest sink with the late derate
# (260.8 ps at SS on signoff_1's partition, whose registers are clocked
# 159 to 236 ps after its pin, 199.5 ps on average), and a top that
# balances its own registers against it clocks the partitions' registers
# about 60 ps early.  The file comes from the same session as the view, so
# a changed view changes it too.
if {$has_tree} {
  report_worst_slack -max -digits 1
  set arrivals {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name]} {
      continue
    }
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e10} {
      error "views: no clock arrival at [$inst getName]/CLK"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "views: no registers in $design"
  }
  set channel [open $views_dir/${design}_$corner.insertion w]
  puts $channel "# Written by flow/scripts/views.tcl: mean late clock arrival (ps) at the\n# [llength $arrivals] registers' clock pins of $design at $corner, from its clk pin"
  puts $channel [format "%.2f" [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
  close $channel
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  file copy -force $::env(SDC_FUNC) $views_dir/${design}_func.sdc
  file copy -force $::env(SDC_SHIFT) $views_dir/${design}_shift.sdc
}
