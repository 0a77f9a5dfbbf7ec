# ============================================================================
# spare_recipe.tcl  Cells of a spare cluster, shared by the flow and checks
# ============================================================================
#
# A spare cluster is twelve R-flavour cells: eight gates of the types that
# the synthesized netlists of both levels use most, two scan flip-flops of
# the registers' type (every register is an SDFHx1 twin after the floorplan
# stage), and a tie-high and a tie-low cell that hold every gate input and
# the flip-flops' D, SI and SE.  Outputs are left open.  A cluster where no
# clock runs (the top's south rows) carries a second NAND2 and NOR2 in place
# of the flip-flops.
#
# Each entry: role, master, and the input pins with the tie (hi or lo)
# that holds them.  Instances are named spare_cNN_ROLE, their tie nets
# spare_cNN_hi and spare_cNN_lo.

set ::spare_flavour R

set ::spare_gates {
  inv1   INVx1_ASAP7_75t_R   {A lo}
  inv2   INVx2_ASAP7_75t_R   {A lo}
  buf    BUFx2_ASAP7_75t_R   {A lo}
  nand2  NAND2x1_ASAP7_75t_R {A hi B hi}
  nor2   NOR2x1_ASAP7_75t_R  {A lo B lo}
  aoi21  AOI21x1_ASAP7_75t_R {A1 hi A2 hi B hi}
  oai22  OAI22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
  xor2   XOR2x2_ASAP7_75t_R  {A lo B lo}
}

# The flip-flops' clock pins are on the level's clock
set ::spare_flops {
  ff0    SDFHx1_ASAP7_75t_R  {D lo SI lo SE lo}
  ff1    SDFHx1_ASAP7_75t_R  {D lo SI lo SE lo}
}

# In place of the flip-flops where no clock runs
set ::spare_unclocked {
  nand2b NAND2x1_ASAP7_75t_R {A hi B hi}
  nor2b  NOR2x1_ASAP7_75t_R  {A lo B lo}
}

set ::spare_ties {
  tiehi  TIEHIx1_ASAP7_75t_R H hi
  tielo  TIELOx1_ASAP7_75t_R L lo
}

# The roles of a clocked and of an unclocked cluster
proc spare_roles {clocked} {
  set roles {}
  foreach {role master pins} $::spare_gates {
    lappend roles $role $master
  }
  foreach {role master pins} [expr {$clocked ? $::spare_flops : $::spare_unclocked}] {
    lappend roles $role $master
  }
  foreach {role master pin tie} $::spare_ties {
    lappend roles $role $master
  }
  return $roles
}

# A spare instance's cluster and role, or an empty list
proc spare_name_parts {name} {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)$} $name -> cluster role]} {
    return [list $cluster $role]
  }
  return {}
}

# Cells that count as a level's logic for the reach of the spares: fill,
# taps, ties, spares, SRAMs and partitions aside
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return 1
}

# Largest Manhattan distance from a logic cell's centre to the nearest spare
# cell's centre, in dbu, with that cell's name.  The cells are taken by
# square tiles of the given side.  A tile's reach is the least distance
# within which one spare covers the whole tile, and only the spares that
# can lie that close to the tile are measured, found through their
# clusters' boxes.
proc farthest_from_spares {logic_cells clusters side} {
  set boxes {}
  dict for {cluster points} $clusters {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
  }
  set tiles [dict create]
  foreach {name x y} $logic_cells {
    dict lappend tiles [list [expr {$x / $side}] [expr {$y / $side}]] $name $x $y
  }
  set worst -1
  set worst_name ""
  dict for {tile cells} $tiles {
    lassign $tile column row
    set x0 [expr {$column * $side}]
    set y0 [expr {$row * $side}]
    set x1 [expr {$x0 + $side}]
    set y1 [expr {$y0 + $side}]

    # Clusters first, then their spares
    set reach 1e18
    foreach box $boxes {
      lassign [lindex $box 4 0] px py
      set reach [expr {min($reach, max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1)))}]
    }
    set near {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1 points
      if {max($bx0 - $x1, 0, $x0 - $bx1) + max($by0 - $y1, 0, $y0 - $by1) <= $reach} {
        lappend near {*}$points
      }
    }
    foreach point $near {
      lassign $point px py
      set reach [expr {min($reach, max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1)))}]
    }
    set candidates {}
    foreach point $near {
      lassign $point px py
      if {max($px - $x1, 0, $x0 - $px) + max($py - $y1, 0, $y0 - $py) <= $reach} {
        lappend candidates $px $py
      }
    }

    foreach {name x y} $cells {
      set best 1e18
      foreach {px py} $candidates {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}
