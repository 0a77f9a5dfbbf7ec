# ============================================================================
# round3.tcl  Flavour swaps, with a margin, on the paths that sizing left
# ============================================================================

# After round 2 on run signoff_2's base, three endpoints still miss at SS
# (-3.2 ps at u_datapath.window_low[11] from u_regs.idle_gap[3], -1.7 and
# -1.0 ps at u_pick.order_q from u_datapath.sweep_busy).  Their paths hold
# 14 LVT and RVT gates that round 1 left, since those paths met the
# period then and only round 2's new wires made them miss.  A swap keeps
# the cell's outline and wires, so the round's estimate is what the
# extraction gives.  The margin of 10 ps covers the partitions' paths,
# which read about 5 ps worse in flat timing than at the top alone (run
# signoff_2: +2.6 against +7.3 ps), and the endpoints close behind the
# three.
#
# Cells whose faster flavour has another outline (the hold cells) are held
# before the repair, so that no swap needs the router.
hold_clock_cells
set held_outline {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    continue
  }
  foreach other {L R SL} {
    set other_master $stem$other
    if {$other ne $flavour && [[ord::get_db] findMaster $other_master] ne "NULL" &&
        ![keeps_footprint $master $other_master]} {
      $inst setDoNotTouch 1
      lappend held_outline $inst
      break
    }
  }
}
puts "$round: [llength $held_outline] cells held whose flavours differ in outline"

repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -max_passes 50 \
  -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_size_down \
  -skip_buffer_removal

foreach inst $held_outline {
  $inst setDoNotTouch 0
}
release_clock_cells
