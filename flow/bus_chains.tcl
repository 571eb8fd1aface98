# Bit chains of the bus plan: the nets and cells from one station's output
# to the next station's input, and their routed lengths. Sourced by the
# plan generator, the placement, clock tree, route and ECO stages and the
# bus plan check.

proc bus_read_table {path} {
  set source [open $path]
  set header {}
  set rows {}
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![llength $header]} {
      set header [split [string trim $line] ,]
      continue
    }
    set values [split $line ,]
    if {[llength $values] != [llength $header]} {
      close $source
      error "$path: [llength $values] fields where the header has [llength $header]: $line"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key [string trim $value]
    }
    lappend rows $row
  }
  close $source
  return [list $header $rows]
}

proc bus_dbu {} {
  return [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# An end is INSTANCE/PIN or a port name alone.
proc bus_end {spec} {
  set block [ord::get_db_block]
  set slash [string last / $spec]
  if {$slash < 0} {
    set bterm [$block findBTerm $spec]
    if {$bterm eq "NULL"} {
      error "no port $spec"
    }
    return $bterm
  }
  set name [string range $spec 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set pin [string range $spec [expr {$slash + 1}] end]
  if {$pin eq "*"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    error "$name has no connected output"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc bus_is_port {object} {
  return [string match *dbBTerm* $object]
}

proc bus_end_box {object} {
  if {[bus_is_port $object]} {
    return [[lindex [$object getBPins] 0] getBBox]
  }
  return [$object getBBox]
}

proc bus_end_centre {object} {
  set box [bus_end_box $object]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bus_end_name {object} {
  if {[bus_is_port $object]} {
    return [$object getName]
  }
  return "[string map {\\ ""} [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc bus_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc bus_is_hold_cell {inst} {
  return [regexp {^HB} [[$inst getMaster] getName]]
}

proc bus_is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|TIE|FILL|DECAP)} [$master getName]]}]
}

# Routed wire of a net as a graph on wire vertices, each edge with its
# length in dbu and its layer. Vias join the same vertex. The router ends
# wires on the inside of others, so every segment is split at the vertices
# that lie on it.
proc bus_wire_graph {net} {
  set edges {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set points {}
  set segments {}
  set vertices {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [lindex $points [$decoder getJunctionValue]]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      dict set vertices "$x,$y" 1
      if {[llength $previous] && $previous ne "$x,$y"} {
        lappend segments [concat [split $previous ,] $x $y [[$decoder getLayer] getName]]
      }
      set previous "$x,$y"
    }
    if {$opcode != $odb::dbWireDecoder_RULE && $opcode != $odb::dbWireDecoder_ITERM
        && $opcode != $odb::dbWireDecoder_BTERM} {
      lappend points $previous
    }
  }
  set all [lmap vertex [dict keys $vertices] { split $vertex , }]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 layer
    set on {}
    foreach vertex $all {
      lassign $vertex x y
      if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list $y $x $y]
      } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
        lappend on [list $x $x $y]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      lassign [lindex $on [expr {$index - 1}]] - xa ya
      lassign [lindex $on $index] - xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$length == 0} continue
      dict lappend edges "$xa,$ya" [list "$xb,$yb" $length $layer]
      dict lappend edges "$xb,$yb" [list "$xa,$ya" $length $layer]
    }
  }
  foreach vertex [dict keys $vertices] {
    if {![dict exists $edges $vertex]} {
      dict set edges $vertex {}
    }
  }
  return $edges
}

# vertices of the graph on an end's pin, else the nearest vertex with its
# distance
proc bus_end_vertices {edges object} {
  set box [bus_end_box $object]
  set inside {}
  set nearest {}
  foreach vertex [dict keys $edges] {
    lassign [split $vertex ,] x y
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    set distance [expr {$dx + $dy}]
    if {$distance == 0} {
      lappend inside [list $vertex 0]
    } elseif {![llength $nearest] || $distance < [lindex $nearest 1]} {
      set nearest [list $vertex $distance]
    }
  }
  if {[llength $inside]} {
    return $inside
  }
  return [list $nearest]
}

# Length in dbu along the routed wire from a net's driver to each load, and
# the part of it on M5 to M7; on a net without wires, the Manhattan distance
# between pin centres.
proc bus_net_lengths {net} {
  global bus_length_cache
  if {[info exists bus_length_cache] && [dict exists $bus_length_cache $net]} {
    return [dict get $bus_length_cache $net]
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  set result {}
  if {$driver eq ""} {
    return $result
  }
  set edges [expr {[info exists ::bus_manhattan_only] ? {} : [bus_wire_graph $net]}]

  # The router may join two wires through a pin's own metal, so the wire
  # vertices on one pin are joined.
  foreach end [concat [list $driver] $loads] {
    set inside [lmap entry [bus_end_vertices $edges $end] { expr {[lindex $entry 1] == 0 ? [lindex $entry 0] : [continue]} }]
    foreach first [lrange $inside 0 end-1] second [lrange $inside 1 end] {
      dict lappend edges $first [list $second 0 pin]
      dict lappend edges $second [list $first 0 pin]
    }
  }
  if {![dict size $edges]} {
    lassign [bus_end_centre $driver] x0 y0
    foreach load $loads {
      lassign [bus_end_centre $load] x1 y1
      dict set result $load [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] 0]
    }
  } else {
    set distance {}
    set upper {}
    set queue {}
    foreach entry [bus_end_vertices $edges $driver] {
      lassign $entry vertex offset
      dict set distance $vertex $offset
      dict set upper $vertex 0
      lappend queue [list $offset $vertex]
    }
    set done {}
    while {[llength $queue]} {
      set queue [lsort -integer -index 0 $queue]
      lassign [lindex $queue 0] length vertex
      set queue [lrange $queue 1 end]
      if {[dict exists $done $vertex]} continue
      dict set done $vertex 1
      foreach edge [dict get $edges $vertex] {
        lassign $edge next step layer
        set total [expr {$length + $step}]
        if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
          dict set distance $next $total
          dict set upper $next [expr {[dict get $upper $vertex] + ($layer in {M5 M6 M7} ? $step : 0)}]
          lappend queue [list $total $next]
        }
      }
    }
    foreach load $loads {
      set best {}
      foreach entry [bus_end_vertices $edges $load] {
        lassign $entry vertex offset
        if {![dict exists $distance $vertex]} continue
        set total [expr {[dict get $distance $vertex] + $offset}]
        if {![llength $best] || $total < [lindex $best 0]} {
          set best [list $total [dict get $upper $vertex]]
        }
      }
      if {[llength $best]} {
        dict set result $load $best
      }
    }
  }
  dict set bus_length_cache $net $result
  return $result
}

# The chain from one end to another through combinational cells: fewest
# cells other than repeaters first, then the shortest wire. Returns the
# routed length and the M5 to M7 part in um, the nets, the repeaters and
# the load pin reached on each net, or an empty list when no chain of at most max_cells logic cells joins them.
proc bus_chain {from to {max_cells 16}} {
  set dbu [bus_dbu]
  set weight 100000000
  if {[bus_is_port $from]} {
    set start [$from getNet]
  } else {
    set start [$from getNet]
  }
  if {$start eq "NULL"} {
    return {}
  }
  set queue [list [list 0 0 0 $start {} {} {}]]
  set seen {}
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] cost length upper net nets cells pins
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend nets $net
    dict for {load figures} [bus_net_lengths $net] {
      lassign $figures step step_upper
      set total [expr {$length + $step}]
      set total_upper [expr {$upper + $step_upper}]
      if {$load eq $to} {
        set repeaters [lmap cell $cells { expr {[bus_is_repeater $cell] ? $cell : [continue]} }]
        return [list [expr {$total / $dbu}] [expr {$total_upper / $dbu}] $nets $repeaters [concat $pins [list $load]]]
      }
      if {[bus_is_port $load]} continue
      set inst [$load getInst]
      if {![bus_is_combinational $inst]} continue
      set logic [expr {$cost / $weight + ([bus_is_repeater $inst] ? 0 : 1)}]
      if {$logic > $max_cells} continue
      foreach output [$inst getITerms] {
        if {[$output getSigType] ne "SIGNAL" || [$output getIoType] ne "OUTPUT"} continue
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen $next]} continue
        lappend queue [list [expr {$logic * $weight + $total}] $total $total_upper $next $nets [concat $cells [list $inst]] \
          [concat $pins [list $load]]]
      }
    }
  }
  return {}
}

# Chains of the plan's bits in the segments that the flow keeps from
# repair: each net with 1 where the segment keeps it while hold is repaired,
# and the load pins on the chains.
proc bus_kept_chains {} {
  set ::bus_manhattan_only 1
  unset -nocomplain ::bus_length_cache
  set plan_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "doc"}]
  lassign [bus_read_table $plan_dir/bus_plan.csv] header segments
  lassign [bus_read_table $plan_dir/bus_plan_bits.csv] header bits
  set kept {}
  foreach segment $segments {
    if {[dict get $segment keep] != 1} continue
    dict set kept [dict get $segment bus],[dict get $segment port],[dict get $segment segment] \
      [expr {[dict get $segment hold_cells] > 0 ? 0 : 1}]
  }
  set nets {}
  set loads {}
  foreach bit $bits {
    set key [dict get $bit bus],[dict get $bit port],[dict get $bit segment]
    if {![dict exists $kept $key]} continue
    set chain [bus_chain [bus_end [dict get $bit from]] [bus_end [dict get $bit to]]]
    if {![llength $chain]} {
      utl::error FLW 75 "no chain from [dict get $bit from] to [dict get $bit to]"
    }
    foreach net [lindex $chain 2] {
      if {![dict exists $nets $net] || [dict get $nets $net]} {
        dict set nets $net [dict get $kept $key]
      }
    }
    foreach load [lindex $chain 4] {
      dict set loads $load 1
    }
  }
  unset ::bus_manhattan_only
  unset -nocomplain ::bus_length_cache
  return [list $nets $loads]
}

# Kept nets are don't-touch. While hold is repaired, only the segments
# without hold cells in the plan stay kept.
proc bus_keep_nets {phase} {
  lassign [bus_kept_chains] nets loads
  set count 0
  dict for {net hold_kept} $nets {
    set keep [expr {$phase eq "hold" ? $hold_kept : 1}]
    $net setDoNotTouch $keep
    incr count $keep
  }
  utl::info FLW 76 "bus plan: $count of [dict size $nets] nets on kept segments are don't-touch ($phase)"
}

# The bus plan's chain logic stays fixed through the flow. Released after
# global placement in a trial, legalization moved its cells by 0.2 to 0.7 um
# on average, each move lengthening two legs of a chain, and the level
# comparison routed 16% and 32% over plan; don't-touch cells instead stop
# timing-driven placement (RSZ-3006). Repair may size a fixed cell up into
# the room kept beside it; one that has grown past that room is released to
# the legalizer before it runs. The cells of the pin segments are packed
# without room.
proc bus_release_grown_logic {} {
  set block [ord::get_db_block]
  set plan_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "doc"}]
  lassign [bus_read_table $plan_dir/bus_plan_logic.csv] header cells
  set released 0
  foreach cell $cells {
    set inst [$block findInst [dict get $cell instance]]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} continue
    set planned [[[ord::get_db] findMaster [dict get $cell master]] getWidth]
    set room [expr {[dict get $cell segment] in {"pins to input register" "pin to request register" "output register to pins"} ? 0 : $planned}]
    if {[[$inst getMaster] getWidth] > $planned + $room} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 77 "bus plan: $released chain logic cells grown past their room released to the legalizer"
}