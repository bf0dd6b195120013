# Last ECO round on the routed top: swap to a faster threshold voltage, in place, the cells that drive pins over their
# slew limit, then give each net that still has such a pin a repeater, and route what that changes.
#
# The second ECO round buffers the nets over their slew limit on estimated wires, and its detailed route leaves a few
# of them over the limit again. The kit's L, R and SL views of a cell differ only in their names and implant layers,
# so a driver swapped for its SLVT twin keeps every wire and drives it with a sharper edge. A swap of the master alone
# keeps the wires; the repair's own swaps dropped the wires of 132 nets (runs/records/top_closure.rst).

source flow/common.tcl
source flow/corners.tcl
source flow/route_check.tcl
source flow/eco_route.tcl

set eco $::env(SFU_STAGE)
set eco_input 6_5_eco

read_db $work/$eco_input.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
set_flow_rc
set_flow_dont_use
set_flow_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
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

# The pins over their slew limit, as name, pin and net, read from the violator report written to file. Stop on a
# line that is not read.
proc over_limit {file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  set matched [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report]
  if {[llength $matched] / 2 != [regexp -all -line {VIOLATED} $report]} {
    error "slew: a line of $file was not read"
  }
  set over {}
  foreach {line name} $matched {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} {
      error "slew: no pin or net named $name in $file"
    }
    lappend over $name $pin $net
  }
  return $over
}

# Swap the driver of each pin over its limit, and look again, up to three times. A pin driven by a port or by a tile
# pin is left as it is.
file mkdir $work/reports
set swapped_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set over [over_limit $work/reports/${eco}_slew_$pass.rpt]
  set drivers {}
  foreach {name pin net} $over {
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
  puts "flow: eco slew pass $pass: [expr {[llength $over] / 3}] pins over their limit,\
[dict size $drivers] drivers, $swapped swapped, $kept_back kept"
  incr swapped_total $swapped
  if {$swapped == 0} break
  read_wires
}

check_open_nets "the slew swaps"
report_corner_timing "after the slew swaps, extracted"

# Give each net that still has a pin over its limit a repeater halfway between its driver and the loads over the
# limit, which the repeater then drives. A swap cannot help these: the edge is limited by the wire's resistance, with a
# BUFx16f as driver, or by a clock gate whose faster twins break hold. A data repeater is the buffer that it drives,
# when the load is one. A clock repeater is the tree's delay buffer, BUFx4 at RVT. It adds its own delay to the
# branch, which the sharper edge does not make up: on the routed top the repeater behind dispatch word 3's gate made
# that branch 20.2 ps later at FF, so the round then balances each branch back to its arrival before. The second
# round's design repair does not do this: it leaves clock nets alone, and it buffered the data nets on estimated
# wires, which the routed wires exceed.
proc add_repeater {net loads index} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "slew: net [$net getName] has no driver among its cells"
  }
  lassign [$driver getAvgXY] found dx dy
  set lx 0
  set ly 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set lx [expr {$lx + $x / double([llength $loads])}]
    set ly [expr {$ly + $y / double([llength $loads])}]
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[$net getSigType] eq "CLOCK"} {
    set master [$db findMaster BUFx4_ASAP7_75t_R]
  } elseif {[string match BUF* [$first getName]]} {
    set master $first
  } else {
    set master [$db findMaster BUFx12f_ASAP7_75t_R]
  }
  set inst [odb::dbInst_create $block $master eco_slew_repeater_$index]
  $inst setOrient R0
  $inst setLocation [expr {round(($dx + $lx) / 2 - [$master getWidth] / 2)}] \
    [expr {round(($dy + $ly) / 2 - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block eco_slew_net_$index]
  $out setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  puts [format "flow: eco slew: %s (%s) at (%.1f, %.1f) um drives %d of the %d loads of %s" [$inst getName] \
    [$master getName] [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}] [llength $loads] \
    [expr {[llength [$net getITerms]] - 1 + [llength $loads]}] [$net getName]]
  return [list [$inst getName] [$net getName] [$out getName]]
}

# The pins whose arrival at FF marks where a clock branch stands, from the branch's load pins in the timer: the output
# of each load that is a buffer, else the load's own pin.
proc branch_pins {loads} {
  set pins {}
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "direction==output"]
    } else {
      lappend pins $load
    }
  }
  return $pins
}

# Mean earliest arrival over pins, in the flow's time unit (ps): the FF corner's, the earliest of the loaded corners.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The buffers that feed a clock repeater alone: from the repeater back through its driver, a clock gate's CLK pin or a
# buffer's input, while each net on the way has one load.
proc branch_chain {repeater} {
  set chain [list $repeater]
  set net [[$repeater findITerm A] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $name]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  return $chain
}

set over [over_limit $work/reports/${eco}_slew_repeat.rpt]
set repeat {}
foreach {name pin net} $over {
  set dbnet [sta::sta_to_db_net $net]
  if {$pin eq "" || [get_property $pin direction] eq "output"} {
    # the driver's own pin: the repeater takes every load
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  } else {
    set loads [list $pin]
  }
  foreach load $loads {
    dict set repeat [$dbnet getName] [sta::sta_to_db_pin $load] $load
  }
}
set changed_cells {}
set touched {}
set clock_branches {}
set index 0
dict for {name loads} $repeat {
  set net [$block findNet $name]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$clock} {
    set pins [branch_pins [dict values $loads]]
    set arrival [mean_arrival $pins]
  }
  lassign [add_repeater $net [dict keys $loads] [incr index]] inst in out
  if {$clock} {
    dict set clock_branches $inst [list $pins $arrival]
  }
  dict set changed_cells $inst 1
  dict set touched $in 1
  dict set touched $out 1
}
puts "flow: eco slew: [expr {[llength $over] / 3}] pins over their limit after the swaps, [dict size $repeat] repeaters"

set balance_swaps {}
if {[dict size $repeat] > 0} {
  global_connect
  eco_place $changed_cells
  eco_route $touched
  write_db $work/$eco.odb

  # Time the result on its extracted wires. Extraction drops the router's patches from the database in memory, so
  # the database is written first, and any later swap is applied to it in a session of its own.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/$eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$eco.spef
  }
  read_constraints
  report_corner_timing "after the repeaters, extracted"

  # Put each clock branch back where it stood at FF, by swapping the repeater and the buffers that feed it alone to
  # a slower or faster threshold voltage, one swap at a time while the branch comes nearer.
  set vts {SL L R}
  dict for {name branch} $clock_branches {
    lassign $branch pins before
    set chain [branch_chain [$block findInst $name]]
    set offset [expr {[mean_arrival $pins] - $before}]
    puts [format "flow: eco slew: branch of %s %+.1f ps at FF against before, %d buffers to balance it" $name \
      $offset [llength $chain]]
    set moved 1
    while {$moved} {
      set moved 0
      foreach inst $chain {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
        set step [expr {$offset < 0 ? 1 : -1}]
        set next [expr {[lsearch $vts $vt] + $step}]
        if {$next < 0 || $next >= [llength $vts]} continue
        set twin [$db findMaster $stem[lindex $vts $next]]
        $inst swapMaster $twin
        set now [expr {[mean_arrival $pins] - $before}]
        if {abs($now) < abs($offset) - 0.05} {
          set offset $now
          dict set balance_swaps [$inst getName] [$twin getName]
          set moved 1
        } else {
          $inst swapMaster $master
        }
      }
    }
    puts [format "flow: eco slew: branch of %s balanced to %+.1f ps at FF" $name $offset]
  }
  if {[dict size $balance_swaps] > 0} {
    eco_apply_swaps $work/$eco.odb $balance_swaps balance
    report_corner_timing "after balancing the clock branches, extracted"
  }
} else {
  write_db $work/$eco.odb
}
puts "flow: eco after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
violations"

# Stop, and withdraw the database under another name, if a worst slack fell below zero and below its figure before.
set setup_after [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene fast min]]
foreach {side before after} [list setup $setup_before $setup_after hold $hold_before $hold_after] {
  if {$after < 0 && $after < $before} {
    file rename -force $work/$eco.odb $work/${eco}_withdrawn.odb
    error "$side is worse after the slew round: [format {%.1f to %.1f ps} $before $after]"
  }
}
puts "flow: eco swapped $swapped_total drivers in place, added [dict size $repeat] repeaters and balanced\
[dict size $clock_branches] clock branches with [dict size $balance_swaps] swaps"
