# Cell boxes of a placed level, by unit, for its picture

set work $::env(SFU_WORK)
read_db $work/5_place.odb
set block [ord::get_db_block]
set file [open $work/reports/5_place_boxes.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind [lindex [split [$inst getName] /] 0]
    if {$kind eq [$inst getName]} {
      set kind other
    }
    regsub {\\?\[[0-9]+\\?\]} $kind {} kind
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
