# ============================================================================
# scan_swap.tcl  Swap flops to scan flops and wire scan enable
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [port_net $::env(SCAN_ENABLE_PORT)]

# Clock gates with an enable tied high
# Synthesis can reduce a gate's enable to a constant after clock gating.
# Such a gate never stops its clock, and OpenSTA passes no edge through an
# ICG held enabled, so its flops move to the gate's input clock.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  set tied_high 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {!$tied_high} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  remove_dead_driver $enable_net
  incr bypassed
}

# Flops to scan flops
# DFFHQNxN and SDFHxN share D, CLK and QN.  The new instance takes the old
# name, so register names stay those of synthesis.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive tag]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDF* $master_name]} {
      error "scan: $name is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Clock gate test enables
# The ICGs from synthesis have SE tied low, so in shift mode their flops
# would hold.  SE takes the scan enable instead.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set old_net [$iterm getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  set tied_low 0
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      set tied_low 1
    }
  }
  if {!$tied_low} {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_enable
  remove_dead_driver $old_net
  incr gates
}

puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept out of the chains, $gates clock gates on $::env(SCAN_ENABLE_PORT), $bypassed clock gates with a constant enable bypassed"
set channel [open $build_dir/reports/scan_excluded.txt w]
foreach name $kept {
  puts $channel $name
}
close $channel
