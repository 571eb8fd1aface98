# The final database's netlist with its physical-only cells (fill and taps)
# and supply connections, and the counts that its read-back is held to.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
write_verilog -include_pwr_gnd $::env(NETLIST)

set channel [open $::env(DUMP).new w]
set instances 0
set physical 0
foreach inst [$block getInsts] {
  incr instances
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
puts $channel "instances\t$instances"
puts $channel "physical\t$physical"
set die [$block getDieArea]
puts $channel "die\t[ord::dbu_to_microns [$die dx]]\t[ord::dbu_to_microns [$die dy]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $channel "supply\t[$bterm getName]"
  } else {
    puts $channel "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]"
  }
}

proc microns {box} {
  lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }
}

# supply pins and the supply nets' shapes on the pins' layers
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict set supply_layers $layer 1
      puts $channel [join [list supply_pin [$bterm getName] $layer {*}[microns $box]] \t]
    }
  }
}

# least distance from the die edge of the cells, the rows and the supply
# shapes (vias included), each with its object and edge
proc nearest {kind found_name box object} {
  global die
  upvar $found_name found
  foreach {edge distance} [list west [expr {[$box xMin] - [$die xMin]}] south [expr {[$box yMin] - [$die yMin]}] \
                             east [expr {[$die xMax] - [$box xMax]}] north [expr {[$die yMax] - [$box yMax]}]] {
    if {![dict exists $found $kind] || $distance < [lindex [dict get $found $kind] 0]} {
      dict set found $kind [list $distance $edge $object]
    }
  }
}
set found {}
foreach inst [$block getInsts] {
  nearest cells found [$inst getBBox] [$inst getName]
}
foreach row [$block getRows] {
  nearest rows found [$row getBBox] [$row getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
      nearest supply found $wire "[$net getName] $layer"
      if {[dict exists $supply_layers $layer]} {
        puts $channel [join [list supply_shape [$net getName] $layer [$wire getWireShapeType] {*}[microns $wire]] \t]
      }
    }
  }
}
dict for {kind value} $found {
  lassign $value distance edge object
  puts $channel [join [list edge_distance $kind [ord::dbu_to_microns $distance] $edge $object] \t]
}
puts $channel "end"
close $channel
file rename -force $::env(DUMP).new $::env(DUMP)
