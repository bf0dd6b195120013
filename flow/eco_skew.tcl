# Last ECO round on the routed top, in place: trim the clock skew among the top's core_clk flip-flops at SS by swapping
# the buffers that drive the latest of them to a faster threshold voltage.
#
# The specification bounds the skew within core_clk at 100 ps over every register of the pool, the tiles' included.
# The tiles' registers arrive inside the top's range (the flat timing check of the build before this round: top
# 710.2 to 810.4 ps at SS on the latest edge, tiles 713.0 to 775.7 ps), so the top's own spread sets the pool's. A
# swap keeps every wire, since the kit's L, R and SL views of a cell differ only in their names and implant layers,
# and it is kept only if setup at SS and hold at FF stay at or above zero, or no worse than before.

source flow/common.tcl
source flow/corners.tcl
source flow/route_check.tcl

set eco $::env(SFU_STAGE)
set eco_input 6_6_eco

# the specification's skew limit, and the spread that this round aims for below it, for the difference between this
# session's tiles (their timing views) and the flat check's (their netlists and parasitics)
set skew_limit 100.0
set skew_target 97.0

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
report_corner_timing "before the skew trim, extracted"
set setup_before [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene fast min]]

# Latest arrival of the rising edge at SS at each core_clk flip-flop's clock pin, in ps, as {pin arrival}; the SRAMs
# and the tiles are macros and are left out.
proc late_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "is_clock == 1"] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc spread {arrivals} {
  set times [lmap arrival $arrivals {lindex $arrival 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set arrivals [late_arrivals]
lassign [spread $arrivals] first last
puts [format "flow: eco skew: %d core_clk flip-flops, latest edge at SS %.1f to %.1f ps, spread %.1f ps" \
  [llength $arrivals] $first $last [expr {$last - $first}]]

# Swap the driver of the clock pin of each flip-flop that arrives later than the target allows, one step faster, and
# look again, until the spread is within the target or no swap is left that keeps setup and hold.
set vts {R L SL}
set swaps {}
set tried {}
for {set pass 1} {$pass <= 10} {incr pass} {
  lassign [spread $arrivals] first last
  if {$last - $first <= $skew_target} break
  set drivers {}
  foreach arrival $arrivals {
    lassign $arrival pin time
    if {$time - $first <= $skew_target} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
    set next [expr {[lsearch $vts $vt] + 1}]
    if {$next >= [llength $vts] || [dict exists $tried $name,$next]} continue
    dict set tried $name,$next 1
    set twin [$db findMaster $stem[lindex $vts $next]]
    $inst swapMaster $twin
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    if {($setup >= 0 || $setup >= $setup_before) && ($hold >= 0 || $hold >= $hold_before)} {
      dict set swaps [$inst getName] [$twin getName]
      puts [format "flow: eco skew: %s swapped to %s, setup at SS %.1f ps, hold at FF %.1f ps" $name [$twin getName] \
        $setup $hold]
      incr swapped
    } else {
      $inst swapMaster $master
      puts [format "flow: eco skew: %s not swapped to %s, setup at SS %.1f ps, hold at FF %.1f ps" $name \
        [$twin getName] $setup $hold]
    }
  }
  set arrivals [late_arrivals]
  lassign [spread $arrivals] first last
  puts [format "flow: eco skew pass %d: %d drivers swapped, spread %.1f ps" $pass $swapped [expr {$last - $first}]]
  if {$swapped == 0} break
}

lassign [spread $arrivals] first last
set skew [expr {$last - $first}]
report_corner_timing "after the skew trim, extracted"

# This session read the routed database and extracted none, so the swaps made here keep every wire and its patches,
# and the database is written as it stands.
check_open_nets "the skew swaps"
write_db $work/$eco.odb
puts [format "flow: eco skew: %d swaps, latest edge at SS %.1f to %.1f ps, spread %.1f ps (limit %.0f ps)" \
  [dict size $swaps] $first $last $skew $skew_limit]
if {$skew > $skew_limit} {
  puts "flow: eco skew: the spread is still over the limit"
}
