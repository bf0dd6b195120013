# Floorplan check faults
# Plant faults in a placed level, which scripts/check_floorplan.tcl must then report.
# Usage: SFU_LEVEL=sfu_tile|sfu_top SFU_ODB=placed.odb SFU_FAULTY=faulty.odb openroad -exit -no_init THIS

set level $::env(SFU_LEVEL)
read_db $::env(SFU_ODB)
set block [ord::get_db_block]

# Move a bus pin off the pin edge.
set pin [expr {$level eq "sfu_tile" ? {disp_data[5]} : {core2_req_data[7]}}]
place_pin -pin_name $pin -layer M4 -location {0.2 20.0} -pin_size {0.4 0.024} -force_to_die_boundary
puts "fault: $pin moved to the west edge on M4"

# Break a chain by opening the scan input of one flip-flop.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "fault: SI of [$inst getName] left open"
    break
  }
}

# Turn a tile of the north row upright.
if {$level eq "sfu_top"} {
  set tile [$block findInst u_tile1]
  $tile setPlacementStatus PLACED
  $tile setOrient R0
  puts "fault: u_tile1 turned to R0"
}

write_db $::env(SFU_FAULTY)
