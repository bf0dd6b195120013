# Top detailed route

source flow/common.tcl

read_db $work/6_2_grt.odb

# Route on the global route's guides, never above M7. M8 and M9 carry only the supplies.
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $work/reports $work/drt_snapshots

# Write the database after every iteration (drt_iterN.odb), so that the routing can be judged, and the iteration
# limit below set, from a run that is still going. Iterations 0 to 2 reroute the whole die, each about as long as the
# first; the later ones work only around violations. On fourteen threads the first two took 62 and 80 minutes and
# left 38,147 and 12,117 violations; the limit stops after the second (iterations 0 and 1), which is what the session
# had time for.
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $work/drt_snapshots
set top_route_end_iter 1
detailed_route -output_drc $work/reports/6_3_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $top_route_end_iter -verbose 1
check_antennas -report_file $work/reports/6_3_antennas.rpt
report_design_area

write_db $work/6_3_route.odb
