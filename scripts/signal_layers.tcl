# Signal routing layers
set top_layer Metal5

if {![info exists ::env(LAYERS_DB)] || ![file readable $::env(LAYERS_DB)]} {
  puts "FAIL signal_layers: set LAYERS_DB to a routed database or DEF"
  exit 1
}
puts "signal_layers: reading $::env(LAYERS_DB)"
source [file dirname [info script]]/read_design.tcl
read_design $::env(LAYERS_DB)
set block [ord::get_db_block]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

# Tell whether a layer lies above the top signal layer
proc above_top {layer} {
  global top_level
  return [expr {$layer != "NULL" && [$layer getRoutingLevel] > $top_level}]
}

# Walk every signal and clock wire, path by path and via by via
set wired 0
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set found ""
  while {[set op [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[odb::dbWireDecoder_getTechVia $decoder] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[odb::dbWireDecoder_getVia $decoder] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                        $odb::dbWireDecoder_RECT]} {
      set layer [odb::dbWireDecoder_getLayer $decoder]
    } else {
      continue
    }
    if {[above_top $layer]} {
      set found [$layer getName]
      break
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$found != ""} {
    lappend high "[$net getName] on $found"
  }
}

# A signal port may stand above the top layer only on a bond pad
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match "bondpad*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ports_high 0
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {![above_top [$box getTechLayer]]} {
        continue
      }
      incr ports_high
      set on_pad 0
      foreach pad $bond_pads {
        lassign $pad x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        lappend stray "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

puts "signal_layers: $wired routed signal and clock nets, [llength $bond_pads] bond pads, $ports_high port shapes above $top_layer"
foreach entry [lrange $high 0 9] {
  puts "violation: wire above $top_layer: $entry"
}
foreach entry [lrange $stray 0 9] {
  puts "violation: port above $top_layer off a bond pad: $entry"
}
if {$wired == 0} {
  puts "FAIL signal_layers: no routed net in the database"
  exit 1
}
if {[llength $high] > 0 || [llength $stray] > 0} {
  puts "FAIL signal_layers: [llength $high] nets with wires above $top_layer, [llength $stray] port shapes above it off a bond pad"
  exit 1
}
puts "PASS signal_layers: no signal or clock wire above $top_layer, and every port shape above it on a bond pad"
