# ECO on the routed database: the last setup and hold misses on extracted wires

set results $::env(PNR_RESULTS)
file mkdir $results/reports
source $::env(FLOW_DIR)/scenes.tcl
read_db $results/11_fill.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Extraction as sign-off does it, with the via resistances of its rules.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/12_eco.before.spef
read_spef $results/12_eco.before.spef

# port budgets against the extracted arrivals
read_constraints

# A few picoseconds are kept in hand at each corner, for the gap between
# this extraction and sign-off's.
set setup_margin 10
set hold_margin 3
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000]]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $setup_misses setup and $hold_misses hold ends under the margins, $electrical_misses slew and load misses"

if {$setup_misses + $hold_misses + $electrical_misses > 0} {
  # Only new and resized cells may move; the rest of the placement stays.
  remove_fillers
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$electrical_misses > 0} {
    repair_design
  }
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach inst $unchanged {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of new or resized cells lose their wires and are routed again.
  # The repair itself takes the wires off the nets that it changes.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/reports/route_drc_12.rpt -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

write_db $results/12_eco.odb
write_def $results/12_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $results/12_eco.v
