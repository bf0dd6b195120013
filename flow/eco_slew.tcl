# Last ECO round on the routed top: swap to a faster threshold voltage, in place, the cells that drive pins over their
# slew limit.
#
# The second ECO round buffers the nets over their slew limit on estimated wires, and its detailed route leaves a few
# of them over the limit again. The kit's L, R and SL views of a cell differ only in their names and implant layers,
# so a driver swapped for its SLVT twin keeps every wire and drives it with a sharper edge. A swap of the master alone
# keeps the wires; the repair's own swaps dropped the wires of 132 nets (runs/records/top_closure.rst).

source flow/common.tcl
source flow/corners.tcl
source flow/route_check.tcl

set eco $::env(SFU_STAGE)
set eco_input 6_5_eco

read_db $work/$eco_input.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
set_flow_rc
set block [ord::get_db_block]
set db [ord::get_db]

# Time on the input's extracted wires, which the swaps keep, with the port budgets from the clock on those wires.
proc read_wires {} {
  global work eco_input
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$eco_input.spef
  }
}
read_wires
read_constraints
report_corner_timing "before the slew swaps, extracted"
set setup_before [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene fast min]]

# Swap the driver of each pin over its limit, and look again, up to three times. A pin driven by a port or by a tile
# pin is left as it is.
file mkdir $work/reports
set swapped_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set file $work/reports/${eco}_slew_$pass.rpt
  report_check_types -max_slew -violators -no_line_splits > $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  set matched [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report]
  if {[llength $matched] / 2 != [regexp -all -line {VIOLATED} $report]} {
    error "slew: a line of $file was not read"
  }
  set drivers {}
  foreach {line name} $matched {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} {
      error "slew: no pin or net named $name in $file"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  # Keep a swap only if hold at FF stays at or above zero, or no worse than before: a faster driver also shortens
  # the short paths through it. Swapping all six drivers of the first run at once took hold at FF from +3.8 ps to
  # -7.0 ps.
  set swapped 0
  set kept_back 0
  # An RVT cell whose SLVT twin fails hold is tried as LVT.
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
      continue
    }
    set twins [expr {$vt eq "R" ? {SL L} : {SL}}]
    set taken ""
    foreach twin_vt $twins {
      set twin [$db findMaster $stem$twin_vt]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
      if {$hold >= 0 || $hold >= $hold_before} {
        set taken $twin_vt
        break
      }
      $inst swapMaster $master
      puts [format "flow: eco slew: %s not swapped to %s, hold at FF would be %.1f ps" $name $stem$twin_vt $hold]
    }
    if {$taken eq ""} {
      incr kept_back
    } else {
      incr swapped
    }
  }
  puts "flow: eco slew pass $pass: [expr {[llength $matched] / 2}] pins over their limit,\
[dict size $drivers] drivers, $swapped swapped, $kept_back kept"
  incr swapped_total $swapped
  if {$swapped == 0} break
  read_wires
}

check_open_nets "the slew swaps"
report_corner_timing "after the slew swaps, extracted"
puts "flow: eco after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
violations"

# Stop if a worst slack fell below zero and below its figure before.
set setup_after [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene fast min]]
foreach {side before after} [list setup $setup_before $setup_after hold $hold_before $hold_after] {
  if {$after < 0 && $after < $before} {
    error "$side is worse after the slew swaps: [format {%.1f to %.1f ps} $before $after]"
  }
}
write_db $work/$eco.odb
puts "flow: eco swapped $swapped_total drivers in place"
