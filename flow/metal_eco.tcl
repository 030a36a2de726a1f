# Metal-only change on the routed database of the release
#
# The edit list (ECO_EDITS) names new nets and the pins to join to them. Only
# spare cells change function: no instance is added, removed, resized or
# moved, and only the nets whose pins changed lose their wires and are routed
# again on M2 to M7. The result is written beside the release's database,
# which stays as it was, under the change's name (ECO_NAME).

set results $::env(PNR_RESULTS)
set name $::env(ECO_NAME)
file mkdir $results/reports
source $::env(FLOW_DIR)/scenes.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.0

# edits
set placements [dict create]
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
set edits [open $::env(ECO_EDITS)]
global_route -start_incremental
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    net {
      set net_name [lindex $line 1]
      if {[$block findNet $net_name] ne "NULL"} {
        error "metal eco: net $net_name exists already"
      }
      odb::dbNet_create $block $net_name
    }
    connect {
      lassign [lrange $line 1 3] inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal eco: $inst_name or $net_name not found"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal eco: $inst_name has no pin $pin"
      }
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $keep
      dict set touched $net_name 1
    }
    default {
      error "metal eco: unknown edit: $line"
    }
  }
}
close $edits

# The nets whose pins changed, spare ties included, lose their wires.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "metal eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/route_drc_$name.rpt -verbose 1
global_connect

# Nothing placed may have changed.
set changed 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placements $inst_name] || [dict get $placements $inst_name] ne $now} {
    puts "metal eco: $inst_name changed: $now"
    incr changed
  }
}
if {$changed > 0 || [dict size $placements] != [llength [$block getInsts]]} {
  error "metal eco: $changed instances added, moved or resized"
}
drt::check_drc -output_file $results/reports/$name.drc.rpt

write_db $results/$name.odb
write_def $results/$name.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $results/$name.v

# Sign-off's extraction, then timing of the touched nets in every scene
exec env EXTRACT_DEF=$results/$name.def EXTRACT_SPEF=$results/$name.spef \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
  > $results/$name.extract.log 2>@1
read_spef $results/$name.spef
read_constraints
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
