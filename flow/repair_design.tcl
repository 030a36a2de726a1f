# Port buffers and electrical repair on the global placement

set results $::env(PNR_RESULTS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/4_global_place.odb
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift -mode shift -liberty $::env(LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# scan_en tree
# The placer's repeaters on scan_en go, and the enable gets a buffer tree of
# its own. Every load is a scan flop's or clock gate's enable, so none may
# see it inverted. The shift mode times scan_en, so repair builds its tree.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set repeaters {}
set sinks {}
set front [list [list $scan_enable 0]]
while {[llength $front] > 0} {
  set next_front {}
  foreach item $front {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
        lappend repeaters $inst
        lappend next_front [list [output_net $inst] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        error "repair design: [$inst getName] takes scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set front $next_front
}

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $repeaters {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  $iterm connect $scan_enable
}
puts "repair design: scan_en drives [llength $sinks] pins, [llength $repeaters] repeaters of the placer removed"

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

write_db $results/5_repair_design.odb
write_def $results/5_repair_design.def
