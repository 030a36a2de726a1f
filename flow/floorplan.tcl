# Floorplan: die, macros, taps and pins

set results $::env(PNR_RESULTS)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design smmu_write
read_sdc $::env(SDC_FILE)

# centre of a macro's first signal pin on M4, which sets its place on the tracks
proc signal_pin_y {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        }
      }
    }
  }
  error "floorplan: macro [$master getName] has no signal pin on M4"
}

set block [ord::get_db_block]

# Macro clock gates
# The wrappers gate each macro's clock with the small ICGx1 of every clock
# gate, which into a macro's 25 fF clock pin takes about 170 ps at SS with a
# 330 ps slew. Every gate that drives a macro clock pin is sized up.
set macro_gates 0
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $large_gate
      incr macro_gates
      break
    }
  }
}
puts "floorplan: $macro_gates macro clock gates sized to [$large_gate getName]"
if {$macro_gates != 12} {
  error "floorplan: $macro_gates clock gates drive macro clock pins, where the ten macros have 12"
}

# inventory of cells, macros and ports for the geometry script
set cell_area 0.0
set inventory [open $results/floorplan_inventory.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$block dbuToMicrons [$master getWidth]]
  set height [$block dbuToMicrons [$master getHeight]]
  if {[$master isBlock]} {
    puts $inventory "macro [$inst getName] [$master getName] $width $height [signal_pin_y $master]"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
puts $inventory "cell_area $cell_area"
foreach bterm [$block getBTerms] {
  puts $inventory "port [$bterm getName] [$bterm getIoType]"
}
close $inventory
exec python3 $::env(FLOW_DIR)/floorplan.py $results/floorplan_inventory.txt $results >@ stdout

# die and core, tracks and layers
source $results/die.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The pins lie half a pitch off the die's grid on M4 and M5, so that every
# orientation of a copy keeps them on the top's tracks. The block's own M4
# and M5 tracks are moved there to leave one pattern a layer.
foreach layer {M4 M5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
set_routing_layers -signal M2-M7 -clock M2-M7

# macros by the plan, with their keep-out
source $results/macros.tcl
set halo [$block micronsToDbu 2.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo $halo $halo $halo
  }
}

# taps along every row, rows cut 2 um from the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# pins by interface and edge
source $results/pins.tcl

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
