# ============================================================================
# flat_timing.tcl  Flat timing of gyre_ltx with its four partitions
# ============================================================================

# sta -exit scripts/flat_timing.tcl, one corner and one mode a session:
#   FLAT_CORNER  SS, TT or FF
#   FLAT_MODE    func or shift
#   TOP_OUT      sign-off folder of gyre_ltx (layout/final.v, parasitics/)
#   LINK_OUT     sign-off folder of gyre_link
#   FLAT_REPORT  file that receives the summary lines
#   FLAT_SDC_FUNC, FLAT_SDC_SHIFT  the top's constraints of each mode

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top_out   $::env(TOP_OUT)
set link_out  $::env(LINK_OUT)
set report    $::env(FLAT_REPORT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# ============================================================================
# Libraries of one corner
# ============================================================================

set vt_list {LVT RVT SLVT}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt $vt_list {
  dict for {group date} $lib_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, read at every corner
set srams {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach netlist [list $link_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $netlist]} {
    error "flat_timing: missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design gyre_ltx

set spef_name [string tolower $corner]
proc find_spef {out corner} {
  set found [glob -nocomplain $out/parasitics/$corner.spef $out/parasitics/[string tolower $corner].spef]
  if {![llength $found]} {
    error "flat_timing: no parasitics for corner $corner in $out/parasitics"
  }
  return [lindex $found 0]
}

read_spef [find_spef $top_out $corner]
set link_spef [find_spef $link_out $corner]
set partitions [get_cells -filter "ref_name == gyre_link" *]
if {[llength $partitions] != 4} {
  error "flat_timing: expected four gyre_link instances, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $link_spef
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# The SDC counts port delays from the registers' mean clock arrival only
# once the tree is built (at_mean_arrival); without this the flat session
# counted them from the ideal edge, 366 ps early at SS.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1
# by case analysis, so in shift mode (scan_en and test_mode at 1) every
# register behind a clock gate, axi_clk's too, lost its clock latency
# (u_regs.hash_seed_q launched 0 ps after the axi_clk gate's output).  The
# constants are therefore moved from the ports to the pins that the test
# controls reach through buffers, inverters and the partitions' ports,
# leaving out the clock gates' SE and ENA pins.  Each port must reach at
# least one pin.
proc test_control_loads {net value visited} {
  upvar $visited seen
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      incr ::gate_pins_left_free
      continue
    }
    # A partition's port: the walk goes on from the net inside it
    if {[get_property $cell is_hierarchical]} {
      set inner [get_nets -quiet $name]
      if {$inner eq ""} {
        error "flat_timing: no net inside $name"
      }
      lappend loads {*}[test_control_loads $inner $value seen]
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $ref]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next_value [expr {[string match INV* $ref] ? 1 - $value : $value}]
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend loads {*}[test_control_loads $output_net $next_value seen]
      }
      continue
    }
    lappend loads [list $pin $value]
  }
  return $loads
}

if {$mode eq "shift"} {
  foreach port_name {scan_en test_mode} {
    set port [get_ports $port_name]
    unset_case_analysis $port
    array unset visited
    set ::gate_pins_left_free 0
    set loads [test_control_loads [get_nets $port_name] 1 visited]
    if {![llength $loads] && !$::gate_pins_left_free} {
      error "flat_timing: $port_name reaches no pin"
    }
    foreach load $loads {
      set_case_analysis [lindex $load 1] [lindex $load 0]
    }
    set refs [dict create]
    foreach load $loads {
      dict incr refs [get_property [get_cells -of_objects [lindex $load 0]] ref_name]
    }
    puts "flat_timing: $port_name held at [llength $loads] pins instead of its port ([lsort -stride 2 -index 0 $refs]), $::gate_pins_left_free clock gate pins left free"
  }
}

# In functional mode scan_en holds the scan flops' SE pins at 0, so each
# takes D and never captures SI (the cell's function: SE ? SI : D).  The
# Liberty's SI checks carry the conditions D * SE and !D * SE, which the
# case analysis turns off, and a third check without a condition, which
# OpenSTA keeps: the session timed scan_in into partition 3's first scan
# flops as functional paths (signoff_1: -60.1 ps at SS).  Paths to SI are
# therefore false in functional mode at each flop where the timer's own
# constant propagation reads 0 at the same flop's SE pin; a flop whose SE is
# not held keeps its SI checks.  Shift mode times the scan paths.  (Leaving
# out every check without a condition, sta_cond_default_arcs_enabled 0, also
# dropped the D checks of some flops, such as the +1.7 ps path into
# u_datapath.g_port[0].u_flowset.f2_pick[0], so it is not used.)
if {$mode eq "func"} {
  set released {}
  set kept 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    set name [get_full_name $cell]
    set se [sta::find_pin $name/SE]
    set si [sta::find_pin $name/SI]
    if {$se eq "" || $si eq ""} {
      error "flat_timing: scan flop $name without SE or SI"
    }
    if {[sta::pin_sim_logic_value $se] eq "0"} {
      lappend released $si
    } else {
      incr kept
    }
  }
  if {![llength $released]} {
    error "flat_timing: no scan flop has SE held at 0 in functional mode"
  }
  set_false_path -to $released
  puts "flat_timing: SI of [llength $released] scan flops false in functional mode (SE at 0), $kept keep their SI checks"

  # Proof of the top's false path to the partitions' scan inputs in this
  # mode (its functional constraints): through buffers, inverters and hold
  # cells, each such pin reaches only SI pins of scan flops with SE at 0.
  set released_names [dict create]
  foreach pin $released {
    dict set released_names [get_full_name $pin] 1
  }
  set scan_inputs [get_pins -quiet u_link*/scan_in*]
  if {![llength $scan_inputs]} {
    error "flat_timing: no scan input on the partitions"
  }
  set reached 0
  foreach scan_input $scan_inputs {
    set name [get_full_name $scan_input]
    set nets [list [get_nets -quiet $name]]
    if {[lindex $nets 0] eq ""} {
      error "flat_timing: no net inside $name"
    }
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $ref]} {
          set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          if {$output_net ne ""} {
            lappend nets $output_net
          }
        } elseif {[dict exists $released_names $load_name]} {
          incr reached
        } else {
          error "flat_timing: $name reaches $load_name ($ref), not the SI of a scan flop held in shift off"
        }
      }
    }
  }
  puts "flat_timing: [llength $scan_inputs] partition scan inputs reach only SI pins with SE at 0 ($reached pins)"
}

# The top's SDC derates its own SRAM. The partition's SRAMs get the same
# doubled derate, since they have a typical view only.
foreach sram {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# ============================================================================
# Reports
# ============================================================================

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set setup_tns   [sta::total_negative_slack_cmd max]
set hold_tns    [sta::total_negative_slack_cmd min]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# Worst paths that cross a partition's edge, in each direction. The
# partition's views are written at an ideal slew on every pin, so the slews
# at its first cells show what the top's own timing cannot.
set edge_fields {slew cap input_pins}
foreach partition $partitions {
  set name [get_full_name $partition]
  report_checks -path_delay max -through [get_pins $name/xb_*] -fields $edge_fields -digits 1
  report_checks -path_delay max -through [get_pins $name/cr_*] -fields $edge_fields -digits 1
  report_checks -path_delay max -through [get_pins $name/scan_in*] -fields $edge_fields -digits 1
  report_checks -path_delay min -through [get_pins $name/xb_*] -fields $edge_fields -format full_clock_expanded -digits 1
}

set channel [open $report a]
puts $channel [format "flat %-5s %-2s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
  $mode $corner [expr {$setup_slack * 1e12}] [expr {$setup_tns * 1e12}] \
  [expr {$hold_slack * 1e12}] [expr {$hold_tns * 1e12}]]
close $channel
