# Top final database, netlist and extracted timing

source flow/common.tcl
source flow/corners.tcl
source flow/route_check.tcl

read_db $work/6_9_eco.odb

# Stop if any signal net lost its wires on the way here: an in-place ECO once left 132 nets of the routed top without
# wires, and extraction timed them as bare pins.
check_open_nets "the ECO"
read_corner_libs
set ::clock_tree_built 1
read_constraints

# Fill every gap in the spine's rows. The filler placer fills a gap only with cells of its neighbours' implant, so
# each threshold voltage needs its own fillers and decaps.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Rename each net that shares its name with an instance, as the clock-tree stage's buffers and their output nets
# do. A Verilog netlist cannot declare both in one scope.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

# Write the database, DEF and netlist before extraction, which drops the router's patches.
write_db $work/6_final.odb
write_def $work/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $work/6_final.v

# Extract with the platform's rules and read the result into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/6_final.spef
}
# port budgets from the mean clock arrival on the extracted wires, as sign-off's
read_constraints

# reports
report_corner_timing "after detailed route, extracted"
file mkdir $work/reports
report_clock_skew -setup -digits 1 > $work/reports/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $work/reports/6_final_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $work/reports/6_final_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $work/reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $work/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/reports/6_final_electrical.rpt
report_design_area
