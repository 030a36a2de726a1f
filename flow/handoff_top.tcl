# The abstract read back into a small top: two copies of the block abutting
# at their north edges, the upper one mirrored, with every pin's access found
# and a few nets routed to pins on each edge of each copy

set package $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK_DIR)
file mkdir $check

read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $package/lef/smmu_write.lef
read_liberty $package/liberty/smmu_write_slow.lib

set db [ord::get_db]
set master [$db findMaster smmu_write]
set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]

# Signal pins by edge and layer, in the block's own coordinates
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMin] == 0} {
    set edge south
    set along [$box xMin]
  } else {
    error "read-back: pin [$mterm getName] is on no west, east or south edge"
  }
  lappend pins($edge,$layer) [list $along [$mterm getName] [$mterm getIoType]]
  set place([$mterm getName]) [list $edge $layer]
}

# Three pins of each edge and layer, at both ends and the middle, on each copy
set chosen {}
foreach key [lsort [array names pins]] {
  set sorted [lsort -real -index 0 $pins($key)]
  set count [llength $sorted]
  foreach index [lsort -unique -integer [list 0 [expr {$count / 2}] [expr {$count - 1}]]] {
    foreach copy {lower upper} {
      lappend chosen [list $copy {*}[split $key ,] {*}[lrange [lindex $sorted $index] 1 2]]
    }
  }
}

# A top with one port for each chosen pin
set verilog [open $check/handoff_top.v w]
set names {}
set declarations {}
set number 0
foreach item $chosen {
  lassign $item copy edge layer pin direction
  set name "${copy}_${edge}_$number"
  incr number
  lappend names $name
  lappend declarations "  [expr {$direction eq "OUTPUT" ? "output" : "input"}] $name;"
}
puts $verilog "module handoff_top ([join $names {, }]);"
puts $verilog [join $declarations "\n"]
puts $verilog "endmodule"
close $verilog
read_verilog $check/handoff_top.v
link_design handoff_top

# The die leaves 11.52 um round the pair, a multiple of 0.192 um, which is
# the common pitch of M4 to M7, so that the lower copy's pins lie on the
# platform's tracks.
set margin 11.52
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {2 * $height + 2 * $margin}]
set block [ord::get_db_block]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# The mirrored copy's M4 pins lie 24 nm off the platform's M4 tracks, since
# the block is a whole number of M4 pitches tall, so the top adds a second
# M4 pattern through them. Its M5 to M7 pins stay on the platform's tracks.
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.036 -y_pitch 0.048

set lower [odb::dbInst_create $block $master u_lower]
set upper [odb::dbInst_create $block $master u_upper]
place_macro -macro_name u_lower -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_upper -location [list $margin [expr {$margin + $height}]] -orientation MX -exact
foreach supply {VDD VSS} type {POWER GROUND} {
  set net [odb::dbNet_create $block $supply]
  $net setSpecial
  $net setSigType $type
  foreach inst [list $lower $upper] {
    [$inst findITerm $supply] connect $net
  }
}

# Each chosen pin joins a port on the die edge that it faces: the lower
# copy's south pins face the die's south edge, the upper copy's the north.
set number 0
foreach item $chosen {
  lassign $item copy edge layer pin direction
  set name "${copy}_${edge}_$number"
  incr number
  set inst [expr {$copy eq "lower" ? $lower : $upper}]
  set iterm [$inst findITerm $pin]
  $iterm connect [$block findNet $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  switch $edge {
    west {
      set location [list 0 $y]
    }
    east {
      set location [list $die_width $y]
    }
    south {
      set location [list $x [expr {$copy eq "lower" ? 0 : $die_height}]]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  lappend routed($copy,$edge,$layer) $name
}

# Every other signal pin gets a net of its own, so that its access is
# found too; nets of one pin are not routed.
foreach inst [list $lower $upper] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm connect [odb::dbNet_create $block "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Pin access of every signal pin of both copies. Where the step fails, it
# keeps no access point at all, so only its message tells which pins lack one.
set access_failed [catch {pin_access} access_message]
set without {}
foreach inst [list $lower $upper] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![info exists place($name)]} {
      continue
    }
    set key [join [list [$inst getName] {*}$place($name)] ,]
    incr pin_count($key)
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      incr access_count($key)
    } else {
      incr access_count($key) 0
      lappend without "[$inst getName]/$name"
    }
  }
}

# Routes to the ports
global_route
set route_failed [catch {detailed_route -droute_end_iter 16 -output_drc $check/route_drc.rpt -no_timing} route_message]
set violations [expr {$route_failed ? "not routed" : [detailed_route_num_drvs]}]
set wiring [check_wiring]
write_def $check/handoff_top.def

# Supply straps in top coordinates. No two nets may come closer than the M9
# spacing of wide straps, and every strap of the lower copy must meet one of
# the same net on the upper copy.
set m9 [[$db getTech] findLayer M9]
set spacing [expr {[$m9 getSpacing [expr {int(1.6 * $units)}] [expr {int(10 * $units)}]] / $units}]
set straps {}
foreach inst [list $lower $upper] {
  lassign [$inst getLocation] left bottom
  foreach supply {VDD VSS} {
    foreach mpin [[[$inst findITerm $supply] getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9" || [$box yMax] - [$box yMin] < [$master getHeight] / 2} {
          continue
        }
        if {[$inst getOrient] eq "MX"} {
          set y1 [expr {$bottom + [$master getHeight] - [$box yMax]}]
        } else {
          set y1 [expr {$bottom + [$box yMin]}]
        }
        set y2 [expr {$y1 + [$box yMax] - [$box yMin]}]
        lappend straps [list [$inst getName] $supply [expr {($left + [$box xMin]) / $units}] [expr {$y1 / $units}] \
          [expr {($left + [$box xMax]) / $units}] [expr {$y2 / $units}]]
      }
    }
  }
}
set shorts 0
set closest ""
for {set first 0} {$first < [llength $straps]} {incr first} {
  lassign [lindex $straps $first] inst_a net_a ax1 ay1 ax2 ay2
  foreach second [lrange $straps $first+1 end] {
    lassign $second inst_b net_b bx1 by1 bx2 by2
    if {$net_a eq $net_b} {
      continue
    }
    set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $spacing} {
      incr shorts
    }
  }
}
set lower_straps 0
set joined 0
foreach strap $straps {
  lassign $strap inst net x1 y1 x2 y2
  if {$inst ne "u_lower"} {
    continue
  }
  incr lower_straps
  foreach other $straps {
    lassign $other other_inst other_net ox1 oy1 ox2 oy2
    if {$other_inst eq "u_upper" && $other_net eq $net && abs($ox1 - $x1) < 1e-6 && abs($ox2 - $x2) < 1e-6 \
        && abs($oy1 - $y2) < 1e-6} {
      incr joined
    }
  }
}

# Report
set report [open $check/abstract_top.rpt w]
puts $report [format "top %.2f x %.2f um, u_lower R0 at (%.2f %.2f), u_upper MX at (%.2f %.2f)" \
  $die_width $die_height $margin $margin $margin [expr {$margin + $height}]]
puts $report "copy   edge   layer   pins  with access  routed"
foreach key [lsort [array names pin_count]] {
  lassign [split $key ,] inst edge layer
  set copy [string range $inst 2 end]
  set nets [expr {[info exists routed($copy,$edge,$layer)] ? [llength $routed($copy,$edge,$layer)] : 0}]
  set access [expr {$access_failed ? "-" : $access_count($key)}]
  puts $report [format "%-6s %-6s %-6s %5d  %11s  %6d" $copy $edge $layer $pin_count($key) $access $nets]
}
if {$access_failed} {
  puts $report "pin access failed ($access_message), see the log"
} else {
  puts $report "pins without access: [llength $without] [lrange $without 0 9]"
}
puts $report "routed nets: [llength $chosen], router violations: $violations, wiring faults: $wiring"
puts $report [format "M9 supply straps: %d; %d of %d on the lower copy meet one of the same net on the upper;\
  different nets at least %.2f um apart (spacing %.2f um), %d pairs closer" \
  [llength $straps] $joined $lower_straps $closest $spacing $shorts]
close $report
puts [exec cat $check/abstract_top.rpt]

if {$access_failed || [llength $without] || $route_failed || $violations != 0 || $wiring != 0 || $shorts
    || $joined != $lower_straps || $lower_straps == 0} {
  error "read-back: the abstract fails in the top, see $check/abstract_top.rpt"
}
