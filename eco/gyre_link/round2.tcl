# ============================================================================
# round2.tcl  Stronger SLVT drivers on the scan outputs
# ============================================================================

# The top times each partition's scan outputs to its own scan_out ports,
# across the die to the west edge, and at 941.2 ps those paths lead the
# top's misses (scan_out[15] from u_link3/scan_out[3]).  Inside the
# partition each scan output is the last chain flop, then a BUFx2 of LVT
# into the pin, with over 200 ps to spare against the partition's own
# budget.  A BUFx4f of SLVT there took the pin's arrival 19 ps earlier at
# SS in a trial on round 1's database.  Its outline is wider, so the
# driver's two nets are routed again.
set driver_master BUFx4f_ASAP7_75t_SL
set resized 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUFx2_* [[$driver getMaster] getName]]} {
    error "$round: [$bterm getName] is not driven by a BUFx2"
  }
  $driver swapMaster [[ord::get_db] findMaster $driver_master]
  puts "$round: [$driver getName] drives [$bterm getName] as $driver_master"
  incr resized
}
if {$resized != 4} {
  error "$round: $resized scan outputs found, 4 expected"
}
