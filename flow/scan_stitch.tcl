# Scan chains stitched by location: 16 on clk_core, one on clk_ring

set block [ord::get_db_block]
set core_chains 16

# clock root of a register, traced back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers(clk_core) {}
set registers(clk_ring) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists registers($root)]} {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
  set location [$inst getLocation]
  lappend registers($root) [list $inst [lindex $location 0] [lindex $location 1]]
}

# Order within a column: up its west half, down its east half, so that a
# chain starts and ends at the south edge where its pins are.
proc column_order {members} {
  set members [lsort -real -index 1 $members]
  set middle [expr {[llength $members] / 2}]
  set west [lsort -real -index 2 [lrange $members 0 [expr {$middle - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $members $middle end]]
  return [concat $west $east]
}

# A chain must not end on the first stage of a synchronizer, so such a
# register is moved one place up.
proc chain_end {chain} {
  set last [lindex $chain end]
  if {[string match *sync*.meta* [[lindex $last 0] getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

set chains {}
set core_registers [lsort -real -index 1 $registers(clk_core)]
set count [llength $core_registers]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_end [column_order [lrange $core_registers $first $last]]]
}
lappend chains [chain_end [column_order $registers(clk_ring)]]

# scan_out was tied low until now; its tie cell goes
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set terms [$net getITerms]
  if {[llength $terms] != 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [[lindex $terms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach member $chain {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  free_output $scan_out
  $scan_out connect $previous
  puts "scan chain $index: [llength $chain] registers, from [[lindex $chain 0 0] getName] to [[lindex $chain end 0] getName]"
  incr index
}
