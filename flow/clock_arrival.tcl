# Mean clock arrival at the registers of the routed block, one mode and corner a session

set results $::env(PNR_RESULTS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $views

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
    error "clock arrival: unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/$::env(HANDOFF_LAYOUT).odb

# The committed constraints, drivers included, read after the parasitics as
# sign-off reads them, so that the reference register is chosen on wired
# arrivals. The second read times the loads that the constraints set.
set ::clock_tree_built 1
read_spef $results/$::env(HANDOFF_LAYOUT).spef
read_sdc constraints/$mode.sdc
read_spef $results/$::env(HANDOFF_LAYOUT).spef

# For each clock: the mean arrival at its registers, and the register that
# the port budgets count from, with its early and late arrival of the rising
# edge. Times in ps.
set output [open $views/arrival_${mode}_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text {report_arrival -digits 3 $reference}
  if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
    error "clock arrival: no rising arrival of $clock at [get_full_name $reference]"
  }
  puts $output [format "%s mean %.3f early %.3f late %.3f reference %s" $clock $mean $early $late \
    [get_full_name $reference]]
}
close $output
puts [exec cat $views/arrival_${mode}_$corner.txt]
