# ============================================================================
# round1b.tcl  Critical loads of long nets apart from the others
# ============================================================================

# On run signoff_6's base, flavour swaps (round 1) left setup at SS at
# -29.7 ps at 941.2 ps, and 47 of the 49 endpoints under 0 passed one net:
# net12977, driven by place12978 (BUFx16f SLVT) over 214 um of wire to 27
# loads, whose wire took 99.9 ps to place12977/A at a slew of 300 to 305
# ps.  The cells on those paths are SLVT already, and the net's driver is
# the strongest buffer, so neither swaps nor sizes can recover it.  The
# worst of them end at the enables of port 0's queue clock gates, which sit
# near the root of the tree.
#
# For each net of a path under margin_ps of setup slack at SS whose wire
# takes wire_ps or more from its driver to the path's pin, the loads with
# load_slack_ps of slack or more move behind a new buffer beside the
# driver: of the driver's master where the driver is a buffer, else a
# BUFx4f of its flavour, whose input loads a gate little.  The driver then
# drives the critical loads and the buffer alone, so its wire and its load
# fall, and the loads that moved take one buffer's delay, for which they
# have the slack.  A two-pin net of such a path goes to M6 and M7 instead.
# Nets driven by a port, a partition or an SRAM, and clock nets, are left
# as they are.  The new cells and nets are placed and routed by the round;
# the session reads the extraction, so it does not time them, and the
# judge after the round does.
set margin_ps 10.0
set wire_ps 25.0
set load_slack_ps 40.0
set max_paths 2000

# The larger of a pin's rise and fall values of a property, in ps (the
# timer's units), or "" where the pin has none
proc pin_worst {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# Setup slack of a pin in ps, or "" where it has none or is unconstrained
proc pin_setup_slack {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin slack_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# Nets to split: name -> {net driver_iterm worst_wire_ps worst_path_slack_ps}.
# The paths' pins are read first: a pin's arrival or slack may start a new
# search, which frees the path ends (a crash in Path::minMax otherwise);
# the pins themselves are the netlist's and stay.
set split [dict create]
set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths \
  -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
puts [format "%s: %d endpoints under %.1f ps at SS" $round [llength $path_ends] $margin_ps]
set paths {}
foreach path_end $path_ends {
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
  }
  # The timer lists a path's pins from its end back to its start
  lappend paths [list [sta::time_sta_ui [$path_end slack]] [lreverse $pins]]
}
foreach path $paths {
  lassign $path path_slack pins
  set previous ""
  foreach pin $pins {
    set this $previous
    set previous $pin
    if {$this eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_port] ||
        [get_property $this direction] ne "output" || [get_property $this is_port]} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [iterm_of_pin $block $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver_iterm [iterm_of_pin $block [get_full_name $this]]
    set driver [$driver_iterm getInst]
    if {![standard_cell $driver] || [dict exists $clock_cells [$driver getName]]} {
      continue
    }
    set arrival [pin_worst $pin arrival_max]
    set driver_arrival [pin_worst $this arrival_max]
    if {$arrival eq "" || $driver_arrival eq ""} {
      error "$round: no arrival at [get_full_name $this] or $name"
    }
    set wire [expr {$arrival - $driver_arrival}]
    if {$wire < $wire_ps} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $split $net_name]} {
      lassign [dict get $split $net_name] - - worst_wire worst_slack
      dict set split $net_name [list $net $driver_iterm [expr {max($wire, $worst_wire)}] \
        [expr {min($path_slack, $worst_slack)}]]
    } else {
      dict set split $net_name [list $net $driver_iterm $wire $path_slack]
    }
  }
}

# A two-pin net has no load to move: where it runs promote_min_um or more
# between standard cells with less than half of it on M6 and M7, it is
# routed again on M6 and M7 (promote_net), in runs three gcells either
# side of one as in round 2.  Its length is read with the wires attached.
set promote_min_um 40.0
reattach_wires $block
set two_pin [dict create]
dict for {name record} $split {
  set net [lindex $record 0]
  if {[llength [$net getITerms]] != 2} {
    continue
  }
  set standard 1
  foreach iterm [$net getITerms] {
    if {![standard_cell [$iterm getInst]]} {
      set standard 0
    }
  }
  set total 0.0
  set upper 0.0
  dict for {layer run} [wire_layer_lengths $net] {
    set total [expr {$total + $run}]
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $run}]
    }
  }
  if {$standard && $total >= $promote_min_um && $upper < $total * 0.5} {
    dict set two_pin $name [format "%.1f um, %.1f um on M6 and M7" $total $upper]
  }
}
set_wires_aside $block
set round_promote_halo 3

# The loads of every net are sorted before any edit, on the extraction:
# an edit retimes the nets after it with the new nets unwired (EST-0027),
# which on the top's routed database made the loads of later nets in a
# chain of repeaters read slack that they do not have.
set loads [dict create]
dict for {name record} $split {
  lassign $record net driver_iterm
  set moving {}
  set staying 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_iterm || ![$iterm isInputSignal]} {
      continue
    }
    set slack [pin_setup_slack [get_pins [$iterm getName /]]]
    if {[standard_cell [$iterm getInst]] && $slack ne "" && $slack >= $load_slack_ps} {
      lappend moving $iterm
    } else {
      incr staying
    }
  }
  dict set loads $name [list $moving $staying]
}

set buffers 0
dict for {name record} $split {
  lassign $record net driver_iterm wire path_slack
  lassign [dict get $loads $name] moving staying
  set driver [$driver_iterm getInst]
  set driver_master [[$driver getMaster] getName]
  set text [format "%s: %s (%s, %d loads, wire up to %.1f ps, path %.1f ps)" \
    $round $name $driver_master [expr {[llength $moving] + $staying}] $wire $path_slack]
  if {![llength $moving] && $staying == 1 && [dict exists $two_pin $name]} {
    lappend round_promoted $name
    puts "$text: one load, [dict get $two_pin $name], promoted to M6 and M7"
    continue
  }
  if {![llength $moving] || !$staying} {
    puts "$text: [llength $moving] loads with slack, $staying without, left as it is"
    continue
  }
  if {[string match BUF* $driver_master]} {
    set master [$driver getMaster]
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $driver_master -> flavour]} {
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
  } else {
    puts "$text: no buffer for $driver_master, left as it is"
    continue
  }
  set index 0
  while {[$block findInst split_load_buffer_$index] ne "NULL" ||
         [$block findNet net_split_load_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master split_load_buffer_$index]
  set load_net [odb::dbNet_create $block net_split_load_buffer_$index]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  lassign [$driver getLocation] x y
  $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "$text: [llength $moving] loads with $load_slack_ps ps of slack or more to [$buffer getName] ([$master getName]), $staying stay"
  incr buffers
}
puts "$round: [dict size $split] nets with $wire_ps ps of wire or more on paths under $margin_ps ps, $buffers buffers, [llength $round_promoted] nets to M6 and M7"
