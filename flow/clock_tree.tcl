# Clock trees of clk_core and clk_ring

set results $::env(PNR_RESULTS)

# SRAM clock lead
# Every SRAM input wants 50 ps of hold at each corner, so the SRAMs are
# clocked ahead of the registers around them. The tree builder balances a
# macro's clock pin by the clock-tree-path delay of its Liberty view, which
# the kit's views leave out, so the tree is built on copies that give each
# clock pin its lead (ps). Later stages and sign-off time the kit's views.
# 60 ps is the least lead that left no hold buffer at an SRAM pin in run 19,
# with the pin on the tree. Each pin now sits behind its clock gate, whose
# delay at SS (about 50 ps) is added here.
set sram_leads {
  fakeram7_64x256 {clk 110}
  fakeram_256x128 {clk 110}
  fakeram7_256x256 {clk 110}
  fakeram_256x64 {clk 110}
  fakeregfile_64x64 {wclk 110 rclk 110}
}
set lead_dir $results/sram_lead
file mkdir $lead_dir

proc with_lead {lib} {
  set cell [file rootname [file tail $lib]]
  if {![dict exists $::sram_leads $cell]} {
    return $lib
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "clock tree: $lib does not count time in ns"
  }
  dict for {pin lead} [dict get $::sram_leads $cell] {
    set pattern [string map [list PIN $pin] {pin\(PIN\)\s*\{[^{}]*?clock\s*:\s*true\s*;}]
    if {![regexp -indices $pattern $text found]} {
      error "clock tree: no clock pin $pin in $lib"
    }
    set delay [format %.4f [expr {$lead / 1000.0}]]
    set arcs ""
    foreach kind {min max} {
      append arcs "\n    timing() {\n      timing_type : ${kind}_clock_tree_path;\n      timing_sense : positive_unate;"
      append arcs "\n      cell_rise(scalar) { values (\"$delay\"); }\n      cell_fall(scalar) { values (\"$delay\"); }\n    }"
    }
    set text [string replace $text [lindex $found 1] [lindex $found 1] ";$arcs"]
  }
  set copy $::lead_dir/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow [with_lead $lib]
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast [with_lead $lib]
}
read_db $results/6_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# The tree is routed on M5 and up, whose resistance is well under the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Macro clock gates
# The tree builder would take a macro's gate for a register and give the pin
# behind it no lead. Each macro pin stands in its gate's place on the clock
# net while the tree is built, and the gate goes back between them after.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $sram_leads [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [dict keys [dict get $sram_leads [[$inst getMaster] getName]]] {
    set iterm [$inst findITerm $pin]
    set gated_net [$iterm getNet]
    set gate ""
    foreach driver [$gated_net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    # The gate goes to its pin, so that its output keeps the pin's slew; the
    # placer had left one 120 um from its register file.
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    set clock_net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    $iterm disconnect
    $iterm connect $clock_net
    lappend macro_gates [list $iterm $gate $gated_net]
  }
}
puts "clock tree: [llength $macro_gates] macro clock pins stand in for their gates"

clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_slew 50 \
  -max_skew 30

foreach entry $macro_gates {
  lassign $entry iterm gate gated_net
  set tree_net [$iterm getNet]
  $iterm disconnect
  [$gate findITerm CLK] connect $tree_net
  $iterm connect $gated_net
}

# Port registers ahead of the mean
# A register that takes an input port through buffers alone misses hold at
# FF by about 36 ps before repair, since its data count from the mean clock
# arrival. Each such register is clocked early: its leaf buffer (or a copy of
# it, where the leaf also clocks other registers) is driven from a net higher
# up its branch. A register behind a clock gate leads with its gate, if port
# registers are most of the gate's load. The net is the highest one that
# keeps the group's lead at SS within PORT_LEAD_LIMIT_PS on the placement's
# wires: 40 ps against the 62.5 ps port-skew window at 800 MHz, 30 ps against
# 50 ps at 1 GHz, since routing moves arrivals by up to 15 ps. One fixed level gave leads of 2 to 25 ps at FF, as the branches'
# depths differ.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  expr {$inst ne "" && [string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc is_register {inst} {
  expr {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]}
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# registers whose data input an input port reaches through buffers alone
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst] && $pin eq "D"} {
        dict set port_registers [$inst getName] $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] && ![is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# registers below each clock driver
proc clocked_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend found {*}[clocked_registers [[$inst findITerm [expr {[is_tree_buffer $inst] ? "Y" : "GCLK"}]] getNet]]
    }
  }
  return $found
}

# a leaf buffer leads by its parent's stage; a gate leads by its own parent's
set leaders [dict create]
dict for {name register} $port_registers {
  set driver [net_driver [[$register findITerm CLK] getNet]]
  while {[is_tree_buffer $driver] && ![is_tree_buffer [net_driver [[clock_input $driver] getNet]]]
         && [string match ICG* [[[net_driver [[clock_input $driver] getNet]] getMaster] getName]]} {
    set driver [net_driver [[clock_input $driver] getNet]]
  }
  if {$driver eq ""} {
    continue
  }
  dict lappend leaders [$driver getName] $register
}

# arrivals at SS on the placement's wires, the mean or the earliest
proc arrival {pins {kind mean}} {
  set sum 0.0
  set earliest ""
  set count 0
  foreach pin $pins {
    set object [get_pins [string map {\[ \\[ \] \\]} $pin]]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $object}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set middle [expr {($early + $late) / 2}]
      set sum [expr {$sum + $middle}]
      if {$earliest eq "" || $middle < $earliest} {
        set earliest $middle
      }
      incr count
    }
  }
  if {$count != [llength $pins]} {
    error "clock tree: arrival found at $count of [llength $pins] clock pins"
  }
  return [expr {$kind eq "earliest" ? $earliest : $sum / $count}]
}

# The highest net up the branch above a clock driver that keeps the earliest
# of its port registers within the lead limit, or "" if the next is too far.
proc highest_net {driver pins} {
  set own [arrival $pins earliest]
  set start [arrival [list [pin_name [clock_input $driver]]]]
  set chosen ""
  set net [[clock_input $driver] getNet]
  while {[is_tree_buffer [net_driver $net]]} {
    set parent [net_driver $net]
    set net [[clock_input $parent] getNet]
    set lead [expr {$::mean - ($own - $start + [arrival [list [pin_name [clock_input $parent]]]])}]
    if {$lead > $::lead_limit} {
      break
    }
    set chosen [list $net $lead]
  }
  return $chosen
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set sample {}
set index 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [incr index] % 16 == 0} {
    lappend sample "[$inst getName]/CLK"
  }
}
set mean [arrival $sample]
set lead_limit $::env(PORT_LEAD_LIMIT_PS)

set lifted 0
set copied 0
set led 0
set skipped 0
dict for {name registers} $leaders {
  set driver [$block findInst $name]
  set below [clocked_registers [[$driver findITerm [expr {[is_tree_buffer $driver] ? "Y" : "GCLK"}]] getNet]]
  set share [expr {double([llength $registers]) / [llength $below]}]
  set whole [expr {$share >= 0.999 || ([string match ICG* [[$driver getMaster] getName]] && $share >= 0.75)}]
  if {!$whole && ![is_tree_buffer $driver]} {
    incr skipped [llength $registers]
    continue
  }

  set pins {}
  foreach register $registers {
    lappend pins "[$register getName]/CLK"
  }
  set own [arrival $pins earliest]
  set found [highest_net $driver $pins]
  if {$found eq ""} {
    incr skipped [llength $registers]
    puts [format "clock tree: %s stays, %.1f ps ahead at SS" $name [expr {$mean - $own}]]
    continue
  }
  lassign $found chosen chosen_lead

  if {$whole} {
    [clock_input $driver] disconnect
    [clock_input $driver] connect $chosen
    incr lifted
    incr led [llength $below]
  } else {
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_port_$copied]
    set copy_net [odb::dbNet_create $block clknet_port_$copied]
    $copy_net setSigType CLOCK
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $chosen
    [$copy findITerm Y] connect $copy_net
    foreach register $registers {
      [$register findITerm CLK] disconnect
      [$register findITerm CLK] connect $copy_net
    }
    incr copied
    incr led [llength $registers]
  }
  puts [format "clock tree: %s with %d port registers from %.1f to %.1f ps ahead at SS (earliest, predicted)" $name \
    [llength $registers] [expr {$mean - $own}] $chosen_lead]
}

# A gate whose branch below holds port registers for the most part climbs
# too, since its leaves cannot pass it.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set below [clocked_registers [[$gate findITerm GCLK] getNet]]
  set pins {}
  foreach register $below {
    if {[dict exists $port_registers [$register getName]]} {
      lappend pins "[$register getName]/CLK"
    }
  }
  if {[llength $below] == 0 || [llength $pins] < 0.75 * [llength $below]} {
    continue
  }
  set found [highest_net $gate $pins]
  if {$found ne ""} {
    lassign $found chosen chosen_lead
    [clock_input $gate] disconnect
    [clock_input $gate] connect $chosen
    incr lifted
    puts [format "clock tree: gate %s with %d port registers up to %.1f ps ahead at SS (earliest, predicted)" \
      [$gate getName] [llength $pins] $chosen_lead]
    continue
  }

  # One level up is too far, so the gate gets a copy of its driver of its
  # own, beside it and fed from the level above. The copy drives one pin in
  # place of a leaf's load, which leads the gate by part of a stage. It is
  # kept only if the earliest register stays within the limit.
  set driver [net_driver [[clock_input $gate] getNet]]
  if {![is_tree_buffer $driver]} {
    continue
  }
  set before [expr {$mean - [arrival $pins earliest]}]
  set old_net [[clock_input $gate] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_port_$copied]
  set copy_net [odb::dbNet_create $block clknet_port_$copied]
  $copy_net setSigType CLOCK
  lassign [$gate getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[clock_input $driver] getNet]
  [$copy findITerm Y] connect $copy_net
  [clock_input $gate] disconnect
  [clock_input $gate] connect $copy_net
  estimate_parasitics -placement
  set after [expr {$mean - [arrival $pins earliest]}]
  if {$after > $lead_limit || $after <= $before} {
    [clock_input $gate] disconnect
    [clock_input $gate] connect $old_net
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    estimate_parasitics -placement
    puts [format "clock tree: gate %s stays, a copy of its driver would put it %.1f ps ahead at SS" [$gate getName] $after]
    continue
  }
  incr copied
  incr lifted
  puts [format "clock tree: gate %s with %d port registers from %.1f to %.1f ps ahead at SS on a driver copy (earliest, predicted)" \
    [$gate getName] [llength $pins] $before $after]
}
puts "clock tree: [dict size $port_registers] port registers, $led registers moved up ($lifted drivers lifted, $copied leaf copies), $skipped left, register mean [format %.1f $mean] ps at SS"

# Gated branches of the data path
# The tree builder balances a gated branch against free ones only roughly,
# and run 35 found the decode registers 50 ps behind the strobes that they
# feed. A gate whose registers arrive more than 10 ps after the
# registers that they feed climbs to the level of the tree that brings the
# two closest. Port register gates keep their lead from above.
set branch_late 10.0

proc fed_registers {registers} {
  set found {}
  foreach register [lrange $registers 0 3] {
    set output [$register findITerm QN]
    if {$output eq "NULL"} {
      set output [$register findITerm Q]
    }
    foreach end [get_fanout -from [get_pins [pin_name $output]] -endpoints_only -flat] {
      if {[$end is_top_level_port] || [get_property $end lib_pin_name] ne "D"} {
        continue
      }
      lappend found "[[sta::sta_to_db_inst [$end instance]] getName]/CLK"
    }
  }
  return [lsort -unique $found]
}

set balanced 0
set compared 0
set worst_gap 0.0
set worst_gate ""
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set below [clocked_registers [[$gate findITerm GCLK] getNet]]
  if {[llength $below] == 0 || [dict exists $port_registers [[lindex $below 0] getName]]} {
    continue
  }
  set pins {}
  set own [dict create]
  foreach register $below {
    lappend pins "[$register getName]/CLK"
    dict set own "[$register getName]/CLK" 1
  }
  set fed {}
  foreach pin [fed_registers $below] {
    if {![dict exists $own $pin]} {
      lappend fed $pin
    }
  }
  if {[llength $fed] == 0} {
    continue
  }
  set gated_mean [arrival $pins]
  set fed_mean [arrival $fed]
  incr compared
  if {$gated_mean - $fed_mean > $worst_gap} {
    set worst_gap [expr {$gated_mean - $fed_mean}]
    set worst_gate [$gate getName]
  }
  if {$gated_mean - $fed_mean <= $branch_late} {
    continue
  }

  set start [arrival [list [pin_name [clock_input $gate]]]]
  set best_net ""
  set best_gap [expr {$gated_mean - $fed_mean}]
  set net [[clock_input $gate] getNet]
  while {[is_tree_buffer [net_driver $net]]} {
    set parent [net_driver $net]
    set net [[clock_input $parent] getNet]
    set gap [expr {$gated_mean - $start + [arrival [list [pin_name [clock_input $parent]]]] - $fed_mean}]
    if {abs($gap) >= abs($best_gap)} {
      break
    }
    set best_net $net
    set best_gap $gap
  }
  if {$best_net eq ""} {
    puts [format "clock tree: gate %s stays, %.1f ps after the %d registers that it feeds" [$gate getName] \
      [expr {$gated_mean - $fed_mean}] [llength $fed]]
    continue
  }
  [clock_input $gate] disconnect
  [clock_input $gate] connect $best_net
  incr balanced
  puts [format "clock tree: gate %s from %.1f to %.1f ps after the %d registers that it feeds (predicted)" \
    [$gate getName] [expr {$gated_mean - $fed_mean}] $best_gap [llength $fed]]
}
puts [format "clock tree: %d gated branches against the registers that they feed, latest %s at %.1f ps, %d moved up" \
  $compared $worst_gate $worst_gap $balanced]

# Scan chains in clock order
# Chains were stitched by location before the tree existed, so neighbours in
# a chain often sit under different leaves, or behind different clock gates,
# and a scan input there misses hold by up to 40 ps at the fast corner. Each
# chain keeps its registers and its last register, and is put in the order
# of its leaf clusters, each cluster taken where the chain first reaches it.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set moved 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set head [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set head_net [$head getNet]
  set members {}
  for {set scan_input $head} {$scan_input ne ""} {} {
    set inst [$scan_input getInst]
    lappend members $inst
    set scan_input [next_scan_input [[$inst findITerm QN] getNet]]
  }

  set clusters {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $clusters] [list [lindex $members end]]]
  for {set position 0} {$position < [llength $order]} {incr position} {
    if {[lindex $order $position] ne [lindex $members $position]} {
      incr moved
    }
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "clock tree: scan chain $index, [llength $order] registers in [dict size $clusters] leaf clusters"
}

# repeaters left driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "clock tree: $moved scan registers reordered, $removed idle repeaters removed"

global_connect

detailed_placement
check_placement -verbose

write_db $results/7_cts.odb
write_def $results/7_cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/7_cts.v
