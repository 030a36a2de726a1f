# Power grid: rails on M1 and M2, straps on M8 and M9 only

set results $::env(PNR_RESULTS)
read_db $results/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps, fed at the M9 block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0 -extend_to_boundary

# The kit's single-cut vias are named for V5 to V8, because the 18 nm rails
# are too narrow for the vias that pdngen would generate there. The cut
# pitch keeps V6 and V8 cuts at the kit's spacing.
set stack_vias {VIA56 VIA67 VIA78 VIA89}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -fixed_vias $stack_vias -cut_pitch 0.114 -max_columns 2

# macros: their M4 supply bars joined to the M9 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2.0
add_pdn_connect -grid macros -layers {M4 M9} -fixed_vias $stack_vias -cut_pitch 0.114

pdngen

# M8 straps
# pdngen stops on channel repair when M8 straps stand beside followpins, so
# the M8 straps are drawn here, from die edge to die edge as the M9 straps
# run. Each lies over a rail of its own net, 0.288 um wide, so the stacks of
# the other net's neighbouring rails keep the M8 spacing. Where a strap
# crosses a macro, the stacks of the other net under it, and those of its own
# net that reach only partly into it, are taken out.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [$block micronsToDbu 0.27]
set pitch [expr {24 * $row}]
set half [$block micronsToDbu 0.144]
set clearance [expr {$half + [$block micronsToDbu 0.04]}]

set first_vdd ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      set first_vdd [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  if {$first_vdd ne ""} {
    break
  }
}
set base(VDD) [expr {$first_vdd % $pitch}]
set base(VSS) [expr {($base(VDD) + 13 * $row) % $pitch}]

# The straps stop short of the narrow register files, whose few stacks
# must all stay.
set gaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getWidth] < 2 * $pitch} {
    set box [$inst getBBox]
    lappend gaps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
      [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc in_gap {x y gaps} {
  foreach gap $gaps {
    lassign $gap left right bottom top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# how a shape from low to high in y meets the nearest strap of a net:
# apart, inside it, or touching it (overlapping an edge or too close)
proc strap_contact {low high base pitch half clearance} {
  set centre [expr {$base + round(double(($low + $high) / 2 - $base) / $pitch) * $pitch}]
  if {$high < $centre - $clearance || $low > $centre + $clearance} {
    return apart
  }
  if {$low >= $centre - $half && $high <= $centre + $half} {
    return inside
  }
  return touching
}

foreach {net_name other} {VDD VSS VSS VDD} {
  set net [$block findNet $net_name]
  set conflicts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {"M8" ni $layers} {
        continue
      }
      lassign [$box getViaXY] x y
      if {[in_gap $x $y $gaps]} {
        continue
      }
      set own [strap_contact [$box yMin] [$box yMax] $base($net_name) $pitch $half $clearance]
      set foreign [strap_contact [$box yMin] [$box yMax] $base($other) $pitch $half $clearance]
      if {$own eq "touching" || $foreign ne "apart"} {
        dict set conflicts [$box getViaXY] 1
      }
    }
  }

  # The whole stack goes, with the fill patches that pdngen centred on it,
  # so that no piece of it is left unconnected.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set centre [$box getViaXY]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        continue
      }
      if {[dict exists $conflicts $centre]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set y [expr {$base($net_name) + ([$core yMin] / $pitch) * $pitch}]} {$y < [$core yMax]} {incr y $pitch} {
    if {$y - $half < [$core yMin]} {
      continue
    }
    set left [$die xMin]
    foreach gap [lsort -real -index 0 $gaps] {
      lassign $gap gap_left gap_right bottom top
      if {$y + $half < $bottom || $y - $half > $top} {
        continue
      }
      odb::dbSBox_create $swire $m8 $left [expr {$y - $half}] $gap_left [expr {$y + $half}] STRIPE
      set left $gap_right
    }
    odb::dbSBox_create $swire $m8 $left [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_power_grid.odb
write_def $results/2_power_grid.def
