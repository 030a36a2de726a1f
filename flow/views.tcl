# Hand-off views of the routed block, one corner a session

set results $::env(PNR_RESULTS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Each corner's model is written with only that corner's Liberty loaded, since
# with several corners the fast model takes the slow clock-to-output.
switch $corner {
  slow {
    set libs $::env(LIB_FILES)
  }
  typical {
    set libs $::env(TYPICAL_LIB_FILES)
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
  }
  default {
    error "views: unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/$::env(HANDOFF_LAYOUT).odb

# The model's constraints drop the input drivers. With them, the clock
# port's driver would be counted into every arc of the model.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views/model_$corner.sdc
set stripped [open $model_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $stripped $line
  }
}
close $stripped

# Parasitics before and after the constraints, as sign-off reads them, so
# that the port budgets' reference register is chosen on wired arrivals
set ::clock_tree_built 1
read_spef $results/$::env(HANDOFF_LAYOUT).spef
read_sdc $model_sdc
read_spef $results/$::env(HANDOFF_LAYOUT).spef
write_timing_model -library_name smmu_write_$corner $views/smmu_write_$corner.lib

# The abstract, and the M9 supply shapes as built (net, box in um) to check
# its supply pins against
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smmu_write.lef

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set shapes [open $views/m9_supply.txt w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M9"} {
            puts $shapes [format "%s %.3f %.3f %.3f %.3f" [$net getName] [expr {[$box xMin] / $units}] \
              [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
          }
          continue
        }
        # A via's layers are placed about its origin, which the box's lower
        # left corner gives through the lowest layer shape.
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [$via getBoxes]
        set left [tcl::mathfunc::min {*}[lmap layer $layers {$layer xMin}]]
        set bottom [tcl::mathfunc::min {*}[lmap layer $layers {$layer yMin}]]
        foreach layer $layers {
          if {[[$layer getTechLayer] getName] ne "M9"} {
            continue
          }
          set x [expr {[$box xMin] - $left}]
          set y [expr {[$box yMin] - $bottom}]
          puts $shapes [format "%s %.3f %.3f %.3f %.3f" [$net getName] [expr {($x + [$layer xMin]) / $units}] \
            [expr {($y + [$layer yMin]) / $units}] [expr {($x + [$layer xMax]) / $units}] \
            [expr {($y + [$layer yMax]) / $units}]]
        }
      }
    }
  }
  close $shapes
}
