# Spine track demand after global routing

source flow/common.tcl

read_db $work/5_place.odb
read_kit_libs slow
read_constraints
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $work/reports/6_congestion.rpt -allow_congestion -verbose

# Cut the spine just west of lane 0's SRAM, where the plan counts the westward buses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *lane*0*u_ram [$inst getName]]} {
    set sram [$inst getBBox]
  }
}
set cut [expr {[$sram xMin] - [um 1.0]}]
set spine_y0 [um [expr {$die_margin + $tile_height}]]
set spine_y1 [expr {$spine_y0 + [um $spine_height]}]

# Count the nets whose route guides cross the cut, by layer.
set demand {}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] < $spine_y1 && [$box yMax] > $spine_y0} {
      dict set layers [[$guide getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    dict incr demand $layer
  }
  if {[dict size $layers]} {
    incr crossing
  }
}

# Count the horizontal tracks across the spine at the cut that no supply wire covers, by layer.
set supply {}
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $cut && [$box xMax] >= $cut} {
          lappend blocked [list [expr {[$box yMin] - [$layer getSpacing]}] [expr {[$box yMax] + [$layer getSpacing]}]]
        }
      }
    }
  }
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $spine_y0 || $y > $spine_y1} continue
    set open 1
    foreach span $blocked {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  dict set supply $layer_name $free
}

set report [open $work/reports/6_spine.txt w]
puts $report [format "Spine cut at x = %.1f um, west of lane 0's SRAM, over the spine's %.1f um" \
  [ord::dbu_to_microns $cut] $spine_height]
puts $report [format "%-6s %8s %8s %6s" layer demand supply use]
set total_supply 0
foreach layer_name {M2 M4 M6} {
  set wires [expr {[dict exists $demand $layer_name] ? [dict get $demand $layer_name] : 0}]
  set tracks [dict get $supply $layer_name]
  puts $report [format "%-6s %8d %8d %5.0f%%" $layer_name $wires $tracks [expr {100.0 * $wires / $tracks}]]
  incr total_supply $tracks
}
puts $report [format "%-6s %8d %8d %5.0f%%" nets $crossing $total_supply [expr {100.0 * $crossing / $total_supply}]]
close $report
puts "spine: [exec cat $work/reports/6_spine.txt]"
