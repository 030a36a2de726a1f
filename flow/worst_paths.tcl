# Worst setup paths of the routed layout at one corner, with sign-off's parasitics

set results $::env(PNR_RESULTS)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)
set count $::env(PATHS_COUNT)

if {$corner eq "SS"} {
  set libs $::env(LIB_FILES)
} elseif {$corner eq "FF"} {
  set libs $::env(FAST_LIB_FILES)
} else {
  set libs $::env(TYPICAL_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the worst path of each of the most failing endpoints, worst first, or
# from the instances that PATHS_FROM names to the pins that PATHS_TO names
set ends {}
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set starts [get_cells $::env(PATHS_FROM)]
  if {[llength $starts] == 0} {
    error "worst paths: no instance matches $::env(PATHS_FROM)"
  }
  lappend ends -from $starts
}
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
  set finishes [get_pins $::env(PATHS_TO)]
  if {[llength $finishes] == 0} {
    error "worst paths: no pin matches $::env(PATHS_TO)"
  }
  lappend ends -to $finishes
}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$ends \
  -fields {fanout capacitance slew net} -digits 1 > $out
