# ============================================================================
# check_clocks.tcl  Clock arrivals at one level's sinks, one corner
# ============================================================================
#
# openroad -exit scripts/check_clocks.tcl with the level's flow environment,
# CHECK_ODB, CLOCK_CORNER (SS or FF) and CLOCK_REPORT set (make targets).

set odb_file $::env(CHECK_ODB)
set corner   $::env(CLOCK_CORNER)
set report   $::env(CLOCK_REPORT)

if {![file exists $odb_file]} {
  puts "FAIL clocks: $odb_file does not exist"
  exit 1
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner per session, so that no view takes another corner's delays
set libs [dict create \
  SS [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  FF [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)]]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

set clock_period_ps $::env(CLOCK_PERIOD_PS)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Extracted wires on a routed database, estimates before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer reads an extraction only once it is written and read back as
# SPEF.  Without that, signoff_1's arrivals had no wire delay: 366 ps at
# u_datapath.sweep_busy, where sign-off read 476 ps, and 89.9 ps at the
# partitions' pins, where it read about 170 ps.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Timing is brought up to date before any pin's arrival is read: on the
# top's final database, get_property crashed openroad (segmentation fault
# in Properties::pinArrival) when it came first.
report_worst_slack -max -digits 1

# ============================================================================
# Sinks by group
# ============================================================================

# Late rising arrival at every clock pin of a flop, an SRAM or a hardened
# block, in ps from the clk port
set channel [open $report w]
puts $channel "# group instance pin arrival_ps, $corner, $parasitics, $odb_file"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
    set group flops
    set clock_pins {CLK}
  } elseif {[$master isBlock] && [string match fake* $master_name]} {
    set group srams
    set clock_pins {}
    foreach mterm [$master getMTerms] {
      if {[regexp {^[rw]?clk$} [$mterm getName]]} {
        lappend clock_pins [$mterm getName]
      }
    }
  } elseif {[$master isBlock]} {
    set group block_[$inst getName]
    set clock_pins {clk}
  } else {
    continue
  }
  foreach pin_name $clock_pins {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq ""} {
      puts "FAIL clocks: no pin [$inst getName]/$pin_name"
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e10 || $arrival < -1e10} {
      puts "FAIL clocks: no clock arrival at [$inst getName]/$pin_name"
      exit 1
    }
    puts $channel [format "%s %s %s %.2f" $group [$inst getName] $pin_name $arrival]
    dict incr counts $group
  }
}
close $channel
puts "clocks: $corner, $parasitics, [dict size $counts] groups: $counts"
