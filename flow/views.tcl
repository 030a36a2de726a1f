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
read_db $results/final.odb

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

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $results/final.spef
write_timing_model -library_name smmu_write_$corner $views/smmu_write_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smmu_write.lef
}
