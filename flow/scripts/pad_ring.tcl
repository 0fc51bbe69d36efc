# Pad ring
source $::env(PROJECT_DIR)/flow/pinout.tcl
set block [ord::get_db_block]

# Join the ring's own supply pins
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Make the pad rows inside the bond pads and the seal ring offset
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Find the pad of a chip port, or a supply pad by its instance name
proc find_pad {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst == "NULL"} {
      utl::error FLW 901 "Pad $name is neither a port nor a pad instance."
    }
    return $inst
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 902 "Port $name reaches no pad."
}

# Spread each side's pads evenly between the corners, in the order of the pinout
set die_side [ord::dbu_to_microns [[$block getDieArea] dx]]
set side_length [expr {$die_side - 2 * ($ring_offset + $::env(IO_LENGTH))}]
set placed {}
foreach {side row} {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH} {
  set count [llength $pad_order($side)]
  set pitch [expr {$side_length / $count}]
  set index 0
  foreach name $pad_order($side) {
    set inst [find_pad $name]
    set location [expr {$ring_offset + $::env(IO_LENGTH) + ($index + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0}]
    place_pad -row $row -location [format %.3f $location] [$inst getName]
    lappend placed $inst
    incr index
  }
}

# Check that the pinout names every pad of the netlist exactly once
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 903 "Pad [$inst getName] is missing from the pinout."
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  utl::error FLW 904 "The pinout names a pad twice."
}

# Fill the ring and join it by abutment
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# Add the bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# Keep repair off the nets between the pads and the chip's ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
