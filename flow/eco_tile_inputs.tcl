# Sixth ECO round on the routed top, in place: speed up the repeater chains that carry an input port of the pool
# straight to a tile's input pin, where the top's session leaves less setup slack at SS than the tiles' timing views
# hide.
#
# A tile's timing view is written without derates, and the top cannot derate a macro's setup arc, so the view leaves
# out the 5% OCV on the tile's own clock insertion (about 330 to 370 ps at SS) and on the wires and buffers from its
# pin to the first flip-flop. Timed flat on the build before this round (make flat-timing), the four scan-in pins of
# u_tile7 had 29 to 39 ps less setup slack at SS than the top's session gave them, and scan_in[29] missed by 8.0 ps
# (+30.6 ps in the top's session). This round asks the top's session for 45 ps on those pins. A swap keeps every
# wire, since the kit's L, R and SL views of a cell differ only in their names and implant layers, and it is kept
# only if setup at SS and hold at FF stay at or above zero, or no worse than before, and the pin keeps the hold margin
# of the fifth round.

source flow/common.tcl
source flow/corners.tcl
source flow/route_check.tcl

set eco $::env(SFU_STAGE)
set eco_input 6_8_eco

set setup_margin 45.0
set hold_margin 17.0

# Extract the input in a session of its own, as the other rounds do: extraction drops the router's patches from the
# database in memory.
file mkdir $work/logs $work/reports
file delete $work/${eco}_routed.spef
set names [list @input@ $eco_input @eco@ $eco]
set failed [catch {exec openroad -no_init -exit -log $work/logs/${eco}_extract.log << [string map $names {
  source flow/common.tcl
  read_db $work/@input@.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/@eco@_routed.spef
}] > /dev/null 2>@1} message]
if {$failed || ![file exists $work/${eco}_routed.spef]} {
  error "extraction of $eco_input.odb failed ($work/logs/${eco}_extract.log) $message"
}

read_db $work/$eco_input.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
set_flow_rc
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $work/${eco}_routed.spef
}
read_constraints
report_corner_timing "before the tile input swaps, extracted"
set setup_before [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene fast min]]

# The repeaters from an input port to a pin, nearest the port first, or an empty list when anything other than a
# one-input repeater lies between them.
proc port_chain {pin} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return {}
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      if {[get_full_name $ports] in $::clock_ports} {
        return {}
      }
      return $chain
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      return {}
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return {}
    }
    set chain [linsert $chain 0 [get_full_name $cell]]
    set pin $inputs
  }
  return {}
}

# pin slacks, in ps as the property gives them
proc pin_slack {pin side} {
  return [get_property [get_pins $pin] slack_$side]
}

set targets {}
# Clock pins are left out: their repeaters are the clock tree's, which the fourth round has balanced.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  if {$slack >= $setup_margin} continue
  set chain [port_chain $pin]
  if {[llength $chain] == 0} continue
  dict set targets [get_full_name $pin] $chain
  puts [format "flow: eco tile inputs: %s setup at SS %.1f ps, %d repeaters from its port" [get_full_name $pin] \
    $slack [llength $chain]]
}

set vts {R L SL}
set swaps 0
dict for {pin chain} $targets {
  foreach name $chain {
    if {[pin_slack $pin max] >= $setup_margin} break
    set inst [$block findInst $name]
    # one step faster each time, as far as SLVT
    while {[pin_slack $pin max] < $setup_margin} {
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} break
      set next [expr {[lsearch $vts $vt] + 1}]
      if {$next >= [llength $vts]} break
      set twin [$db findMaster $stem[lindex $vts $next]]
      $inst swapMaster $twin
      set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
      set pin_hold [pin_slack $pin min]
      if {($setup >= 0 || $setup >= $setup_before) && ($hold >= 0 || $hold >= $hold_before) && $pin_hold >= $hold_margin} {
        incr swaps
        puts [format "flow: eco tile inputs: %s swapped to %s, %s setup %.1f ps hold %.1f ps" $name [$twin getName] \
          $pin [pin_slack $pin max] $pin_hold]
      } else {
        $inst swapMaster $master
        puts [format "flow: eco tile inputs: %s not swapped to %s, setup at SS %.1f ps, hold at FF %.1f ps, pin hold %.1f ps" \
          $name [$twin getName] $setup $hold $pin_hold]
        break
      }
    }
  }
  puts [format "flow: eco tile inputs: %s setup at SS %.1f ps after the swaps" $pin [pin_slack $pin max]]
}

report_corner_timing "after the tile input swaps, extracted"

# This session read the routed database and extracted none, so the swaps made here keep every wire and its patches,
# and the database is written as it stands.
check_open_nets "the tile input swaps"
write_db $work/$eco.odb
puts "flow: eco tile inputs: [dict size $targets] pins under $setup_margin ps, $swaps swaps"
