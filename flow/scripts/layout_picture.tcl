# Outline dump for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write one box a line: kind and corners in database units
proc box_line {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    BLOCK {box_line $out sram [$inst getBBox]}
    PAD* {
      if {[string match "sg13g2_IOPad*" [$master getName]]} {
        box_line $out pad [$inst getBBox]
      }
    }
    CORE* {
      if {[$inst getPlacementStatus] != "NONE"} {
        box_line $out cell [$inst getBBox]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $out fence $box
  }
}
close $out
