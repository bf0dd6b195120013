# Top ECO on the routed database: a trial, not yet a stage of the flow
#
# No make target runs this script. It ran once, on the first detailed-route iteration's snapshot with SFU_ECO_STOP
# set, up to the incremental global route, which was still maze-routing after 25 minutes on one thread and was stopped
# (runs/records/top_route.rst). Its detailed routing has never run.
#
# The tile's Liberty puts no slew limit on its input pins, so neither the global-route stage's repair nor the
# electrical checks see a long wire that ends on a tile pin: scan_in[28] to [31] reach u_tile7 on 330 um of wire with
# about 1 ns of slew at the pin. The script times the routed top on its extracted wires, sets the library's usual
# 320 ps slew limit on every pin, the tiles' and SRAMs' included, repairs slew with those wires, and routes only what
# the repair changed: the changed nets lose their wires, the global router routes them incrementally, and the detailed
# router, which finds the rest of the design routed, works on them and on the violations left.
#
# SFU_ECO_INPUT names the database in $work (default 6_3_route.odb); SFU_ECO_STOP stops before detailed routing.

source flow/common.tcl
source flow/corners.tcl

read_db $work/[expr {[info exists ::env(SFU_ECO_INPUT)] ? $::env(SFU_ECO_INPUT) : "6_3_route.odb"}]
read_corner_libs
set ::clock_tree_built 1
read_constraints
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]

# Time the routed top on its extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/6_4_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/6_4_eco_input.spef
}
report_corner_timing "after detailed route, extracted"

# Each net's pins and each instance's place, to find what the repair changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc design_state {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $places]
}
lassign [design_state] nets_before places_before

# Repair slew on the extracted wires, with the limit on every pin.
global_route -start_incremental
set_max_transition 320 [current_design]
repair_design
detailed_placement
check_placement -verbose

# Strip the wires of every net whose pins changed or whose cells moved, then route those nets again.
lassign [design_state] nets_after places_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    incr moved
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set stripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco: [dict size $touched] nets changed, $moved cells new or moved, $stripped nets' wires removed"
global_route -end_incremental
if {[info exists ::env(SFU_ECO_STOP)]} {
  puts "eco: stopped before detailed routing"
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $work/reports
detailed_route -output_drc $work/reports/6_4_eco_drc.rpt -verbose 1
check_antennas -report_file $work/reports/6_4_eco_antennas.rpt
report_design_area

write_db $work/6_4_eco.odb
