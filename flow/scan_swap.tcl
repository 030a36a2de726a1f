# Scan flops in place of the plain flops

set results $::env(PNR_RESULTS)
read_db $results/2_power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH both drive QN, so the swap keeps the logic as it is. The
# SI pins stay open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $master_name] \
        && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped"
foreach item $kept {
  puts "scan swap: no scan twin for $item"
}
if {[llength $kept] > 0} {
  error "scan swap: [llength $kept] registers left without scan"
}
global_connect

write_db $results/3_scan_swap.odb
write_def $results/3_scan_swap.def
