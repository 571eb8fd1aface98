# Station arrays of the bus plan, placed before global placement at
# positions derived from the pins, the SRAMs and the rows of the floorplan.
# The placement stage and the plan generator both call place_stations, so
# the plan's positions are the ones that the flow uses.

proc station_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc station_box_centre {box} {
  return [list [station_um [expr {([$box xMin] + [$box xMax]) / 2}]] [station_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# instance by its plain name, as the netlist writes it
proc station_find {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc station_inst {name} {
  set inst [station_find $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "station register $name is not in the netlist"
  }
  return $inst
}

proc station_port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 71 "no port $name"
  }
  return [lindex [station_box_centre [[lindex [$bterm getBPins] 0] getBBox]] 1]
}

proc station_sram {port column} {
  return [station_inst "u_port$port.g_column\[$column\].u_sram.u_macro"]
}

proc station_sram_pin_y {port column pin} {
  set iterm [[station_sram $port $column] findITerm $pin]
  return [lindex [station_box_centre [$iterm getBBox]] 1]
}

# Row occupancy in sites. Rows are keyed by their lower edge; a row piece
# beside an SRAM column keeps its own extent.
proc station_rows_init {} {
  global station_rows station_used station_site
  set block [ord::get_db_block]
  set station_rows {}
  set station_used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set station_site [[$row getSite] getWidth]
    dict lappend station_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getHeight]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    station_mark $inst
  }
}

proc station_mark {inst} {
  global station_used station_site
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $station_site} {
    dict set station_used [$box yMin],[expr {$x / $station_site}] 1
  }
}

proc station_free {row_y x width} {
  global station_rows station_used station_site
  foreach piece [dict get $station_rows $row_y] {
    lassign $piece x0 x1
    if {$x < $x0 || $x + $width > $x1} continue
    for {set site [expr {$x / $station_site}]} {$site * $station_site < $x + $width} {incr site} {
      if {[dict exists $station_used $row_y,$site]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# The free legal site nearest to a target centre, searched over the nearest
# rows and outward along each; the register is fixed there.
proc station_place {name x_um y_um} {
  global stations_placed
  set inst [site_place [station_inst $name] $x_um $y_um]
  lappend stations_placed $inst
  return $inst
}

proc site_place {inst x_um y_um {room 0}} {
  global station_rows station_site station_used
  set name [$inst getName]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target_x [expr {round($x_um * $dbu) - $width / 2}]
  set target_y [expr {round($y_um * $dbu) - $height / 2}]
  set best {}
  set rows [lsort -integer [dict keys $station_rows]]
  foreach row_y $rows {
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > 8 * $height} continue
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set x [expr {round(double($target_x) / $station_site) * $station_site}]
    for {set step 0} {$step < 400} {incr step} {
      set found {}
      foreach candidate [list [expr {$x + $step * $station_site}] [expr {$x - $step * $station_site}]] {
        if {[station_free $row_y $candidate [expr {$width + $room}]]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found - $target_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $found]
        }
        break
      }
      if {[llength $best] && $dy + $step * $station_site >= [lindex $best 0]} break
    }
  }
  if {![llength $best]} {
    utl::error FLW 72 "no free site near ([format %.3f $x_um], [format %.3f $y_um]) for $name"
  }
  lassign $best cost row_y x
  foreach piece [dict get $station_rows $row_y] {
    lassign $piece x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1} break
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  station_mark $inst
  for {set site [expr {($x + $width) / $station_site}]} {$site * $station_site < $x + $width + $room} {incr site} {
    dict set station_used $row_y,$site 1
  }
  return $inst
}

# register of entry bit e: the 257-bit block, five markers, then the dropped
# and sequence markers of the buffer controller
proc entry_station {port entry} {
  if {$entry < 257} {
    return "u_port$port.u_compactor.entry_blk_q\[$entry\]_reg"
  } elseif {$entry < 262} {
    return "u_port$port.u_compactor.entry_mark_q\[[expr {$entry - 257}]\]_reg"
  } elseif {$entry == 262} {
    return "u_port$port.u_buffer.dropped_q_reg"
  }
  return "u_port$port.u_buffer.sequence_q_reg"
}

proc place_stations {} {
  global stations_placed
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [station_um [$core xMin]]
  set core_right [station_um [$core xMax]]
  set middle [station_um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set band_start [[odb::dbDoubleProperty_find $block sram_band_start] getValue]
  set band_end [[odb::dbDoubleProperty_find $block sram_band_end] getValue]
  lassign $::env(MACRO_HALO) halo_x halo_y
  set flop [station_um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]]
  set stations_placed {}
  station_rows_init

  foreach port {0 1} {
    set side [expr {$port == 0 ? 1.0 : -1.0}]

    # Client pins to input registers, level with the pins, then the
    # descrambler. Each history register stands beside the input register
    # that loads it. A descrambled bit is the XOR of three scrambled bits
    # (x^58 + x^39 + 1), and its register stands level with the middle one
    # of the three in height, which is where the XOR gates belong.
    set input_x [expr {$core_left + 3.0}]
    set history_x [expr {$core_left + 5.5}]
    set descrambled_x [expr {$core_left + 8.0}]
    station_place "u_port$port.input_valid_q_reg" $input_x [station_port_y c${port}_valid]
    foreach lane {0 1} {
      for {set bit 0} {$bit < 66} {incr bit} {
        station_place "u_port$port.input_blk${lane}_q\[$bit\]_reg" $input_x [station_port_y "c${port}_blk$lane\[$bit\]"]
      }
    }
    for {set bit 0} {$bit < 58} {incr bit} {
      station_place "u_port$port.u_descrambler.history_q\[$bit\]_reg" $history_x \
        [station_port_y "c${port}_blk1\[[expr {$bit + 6}]\]"]
    }
    # A descrambled register drives its bit into both compare arrays of the
    # port, the start of the classifier's one-cycle path. From SDFHx1 that
    # net had 262 ps of slew at placement and left 6 ps of slack, so the
    # descrambled registers use SDFHx3.
    set descrambled_flop [[ord::get_db] findMaster SDFHx3_ASAP7_75t_L]
    for {set bit 0} {$bit < 128} {incr bit} {
      [station_inst "u_port$port.u_descrambler.descrambled_blk[expr {$bit / 64}]_q\[[expr {$bit % 64}]\]_reg"] \
        swapMaster $descrambled_flop
      if {$bit < 39} {
        set tap [expr {$bit + 70}]
      } elseif {$bit < 58} {
        set tap $bit
      } else {
        set tap [expr {$bit - 39}]
      }
      set lane [expr {$bit / 64}]
      station_place "u_port$port.u_descrambler.descrambled_blk${lane}_q\[[expr {$bit % 64}]\]_reg" $descrambled_x \
        [station_port_y "c${port}_blk[expr {$tap / 64}]\[[expr {$tap % 64}]\]"]
    }
    foreach lane {0 1} {
      foreach bit {64 65} {
        station_place "u_port$port.u_descrambler.descrambled_blk${lane}_q\[$bit\]_reg" $descrambled_x \
          [station_port_y "c${port}_blk$lane\[$bit\]"]
      }
    }

    # request register beside its pin
    station_place "u_port$port.u_buffer.request_q_reg" [expr {$core_right - 1.5}] [station_port_y m${port}_req]

    # The entry and read buses cross the SRAMs on M6, 34 bits a column each
    # way, which the 18 um of either pin group cannot carry in one height
    # (282 M6 tracks). Each column and bit gets a height of its own across
    # the whole SRAM row instead, bit b of column c in slot 8b + c counted
    # from the SRAM's read pins, which the entry bit to the column and the
    # read bit from it share, since they never overlap in x. The entry
    # station at the band's west mouth and read station 1 east of the band
    # stand at those heights, two registers a row; each column's write
    # registers stand in its channel beside the SRAM's data pins.
    set sram_box [[station_sram $port 0] getBBox]
    set row_bottom [expr {[station_um [$sram_box yMin]] + 0.5}]
    set row_top [expr {[station_um [$sram_box yMax]] - 0.5}]
    set slot_pitch [expr {($row_top - $row_bottom) / 272.0}]
    set read_first [station_sram_pin_y $port 0 "rd_out\[0\]"]
    set mouth [expr {$band_start - $halo_x - 0.5}]
    set east [expr {$band_end + $halo_x + 0.5}]

    # An entry bit drives up to about 150 um of wire across the band with no
    # repeater. From the weakest scan flop such a net had up to 670 ps of
    # slew on extracted parasitics, against 320 ps, so the entry station uses
    # the strongest.
    set strong_flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    for {set column 0} {$column < 8} {incr column} {
      set sram_x [station_um [[[station_sram $port $column] getBBox] xMin]]
      for {set bit 0} {$bit < 34} {incr bit} {
        set slot [expr {8 * $bit + $column}]
        if {$read_first > ($row_top + $row_bottom) / 2.0} {
          set slot_y [expr {$row_top - ($slot + 0.5) * $slot_pitch}]
        } else {
          set slot_y [expr {$row_bottom + ($slot + 0.5) * $slot_pitch}]
        }
        set pair [expr {$slot % 2}]
        if {$bit < 33} {
          set entry [station_inst [entry_station $port [expr {33 * $column + $bit}]]]
          $entry swapMaster $strong_flop
          station_place [entry_station $port [expr {33 * $column + $bit}]] \
            [expr {$mouth - ($pair + 0.5) * [station_um [$strong_flop getWidth]]}] $slot_y
          station_place "u_port$port.g_column\[$column\].u_write.write_data_q\[$bit\]_reg" \
            [expr {$sram_x - $halo_x - 0.5 - $flop / 2.0}] [station_sram_pin_y $port $column "wd_in\[$bit\]"]
        } else {
          station_place "u_port$port.g_column\[$column\].u_write.write_parity_q_reg" \
            [expr {$sram_x - $halo_x - 0.5 - $flop / 2.0}] [station_sram_pin_y $port $column "wd_in\[$bit\]"]
        }
        station_place "u_port$port.u_read.station1_data_q\[[expr {34 * $column + $bit}]\]_reg" \
          [expr {$east + ($pair + 0.5) * $flop}] $slot_y
      }
    }

    # station 2 and output registers facing their east pins, in pin order
    station_place "u_port$port.u_read.output_valid_q_reg" [expr {$core_right - 3.0}] [station_port_y m${port}_valid]
    for {set column 0} {$column < 8} {incr column} {
      for {set bit 0} {$bit < 34} {incr bit} {
        if {$bit < 33} {
          set entry [expr {33 * $column + $bit}]
          set pin [expr {$entry < 257 ? "m${port}_blk\[$entry\]" : "m${port}_mark\[[expr {$entry - 257}]\]"}]
          set output "u_port$port.u_read.output_entry_q\[$entry\]_reg"
        } else {
          set pin "m${port}_par\[$column\]"
          set output "u_port$port.u_read.output_parity_q\[$column\]_reg"
        }
        set y [station_port_y $pin]
        station_place $output [expr {$core_right - 3.0}] $y
        station_place "u_port$port.u_read.station2_data_q\[[expr {34 * $column + $bit}]\]_reg" \
          [expr {$core_right - 8.0}] $y
      }
    }

    # Level register in the centre channel at the east end of the band, so
    # that the buffer controller stands between the request register and the
    # SRAMs' address pins. Level station at the band's west mouth, the fill
    # engine's mode registers beside it.
    set level_y [expr {$middle + $side * 2.0}]
    for {set bit 0} {$bit < 9} {incr bit} {
      station_place "u_port$port.u_buffer.level_q\[$bit\]_reg" [expr {$band_end - 8.0 + ($bit - 4) * $flop}] $level_y
      station_place "u_port$port.u_level_station.data_q\[$bit\]_reg" \
        [expr {$band_start - $halo_x - 2.0 - (8.5 - $bit) * $flop}] $level_y
    }

    # The level bus crosses the band in one cycle, about 125 um, so each bit
    # has a planned repeater at the middle, ahead of the level station.
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set bit 0} {$bit < 9} {incr bit} {
      set register [station_inst "u_port$port.u_buffer.level_q\[$bit\]_reg"]
      set station [station_inst "u_port$port.u_level_station.data_q\[$bit\]_reg"]
      set input [$station findITerm D]
      set net [$input getNet]
      set repeater [odb::dbInst_create $block $buffer_master u_port$port.level_repeater_$bit]
      set output [odb::dbNet_create $block u_port$port.level_repeater_net_$bit]
      $input disconnect
      $input connect $output
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      lassign [station_box_centre [$register getBBox]] x0
      lassign [station_box_centre [$station getBBox]] x1
      station_place u_port$port.level_repeater_$bit [expr {($x0 + $x1) / 2.0}] $level_y
    }
    # The classifier's output registers stand in the west region beside the
    # fill engine's mode registers, four columns of 35 rows above the level
    # station's row, so that the table broadcast ends in the west region.
    # Left to the placer they went up to 50 um into the band's centre
    # channel.
    set class_registers [list u_port$port.u_classifier.classified_valid_q_reg]
    foreach lane {0 1} {
      for {set bit 0} {$bit < 3} {incr bit} {
        lappend class_registers "u_port$port.u_classifier.class${lane}_q\[$bit\]_reg"
      }
      for {set bit 0} {$bit < 66} {incr bit} {
        lappend class_registers "u_port$port.u_classifier.classified_blk${lane}_q\[$bit\]_reg"
      }
    }
    set index 0
    foreach name $class_registers {
      station_place $name [expr {$band_start - 20.0 + ($index % 4) * 1.6}] \
        [expr {$middle + $side * (3.0 + 0.27 * ($index / 4))}]
      incr index
    }

    set fill_x [expr {$band_start - $halo_x - 2.0 - 11.5 * $flop}]
    station_place "u_port$port.u_fill.delete_mode_q_reg" $fill_x $level_y
    station_place "u_port$port.u_fill.insert_mode_q_reg" [expr {$fill_x - $flop}] $level_y
  }

  # Counters under the north pins, each a column in bit order, so that the
  # counter read-back to the core read register and the AXI read data stays
  # in the west region. Synthesis drops the constant low bit of the block
  # counters, which two blocks a cycle always move by two.
  set core_top [station_um [$core yMax]]
  set index 0
  foreach unit {u_counters0 u_counters1} {
    for {set counter 0} {$counter < 9} {incr counter} {
      set x [expr {$core_left + 11.0 + 3.6 * $index}]
      for {set bit 0} {$bit < 32} {incr bit} {
        set name "$unit.g_counter\[$counter\].count_q\[$bit\]_reg"
        if {[station_find $name] eq "NULL"} continue
        station_place $name $x [expr {$core_top - 3.0 - 0.27 * ($bit + 0.5)}]
      }

      # The event register stands at the top of its counter's column, where
      # the carry starts. Left to the placer, one stood 72 um away near its
      # event's source, and its output wire's routing moved the counter's
      # setup slack by 26 ps between two runs of one placement.
      for {set bit 0} {$bit < 2} {incr bit} {
        set name "$unit.increment_q\[[expr {2 * $counter + $bit}]\]_reg"
        if {[station_find $name] eq "NULL"} continue
        station_place $name $x [expr {$core_top - 3.0 + 0.27 * (1.5 + $bit)}]
      }
      incr index
    }
  }
  return [llength $stations_placed]
}

# Combinational cells on a path from the start pins to one end pin, for each
# end in turn: a dict from instance to the indices of the ends it reaches.
proc chain_logic {starts ends} {
  set forward {}
  set nets [lmap pin $starts { $pin getNet }]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $forward $inst] || ![bus_is_combinational $inst]} continue
      dict set forward $inst 1
      foreach output [$inst getITerms] {
        if {[$output getSigType] eq "SIGNAL" && [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set logic {}
  set index 0
  foreach end $ends {
    set seen {}
    set nets [list [$end getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {![dict exists $forward $inst] || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        dict lappend logic $inst $index
        foreach input [$inst getITerms] {
          if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
    incr index
  }
  return $logic
}

# A cell on the chains of two bits is placed for the first. Each keeps its
# own width free to its right, so that repair can size it up in place.
proc logic_place {inst x_um y_um segment} {
  global logic_placed logic_seen
  if {[dict exists $logic_seen $inst]} return
  dict set logic_seen $inst 1
  site_place $inst $x_um $y_um [[$inst getMaster] getWidth]
  lappend logic_placed [list $inst $segment]
}

# The logic inside three segments is placed by script after the stations,
# where the plan measures each bit's length through it. Left to the placer,
# the buffer controller's read-address logic went into the centre channel at
# x 125 to 165 um, so the request's bits to the columns east of it ran west
# and back, and the level comparison went up to 14 um east of the level
# station while the fill engine's mode registers stand west of it.
proc place_chain_logic {} {
  global logic_placed logic_seen
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [station_um [$core xMin]]
  set middle [station_um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set band_start [[odb::dbDoubleProperty_find $block sram_band_start] getValue]
  set band_end [[odb::dbDoubleProperty_find $block sram_band_end] getValue]
  lassign $::env(MACRO_HALO) halo_x halo_y
  set flop [station_um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]]
  set logic_placed {}
  set logic_seen {}

  foreach port {0 1} {
    set side [expr {$port == 0 ? 1.0 : -1.0}]

    # Descrambler XOR gates between the history and descrambled registers,
    # 1 um from the descrambled register's row toward the input register,
    # inside the box of each bit's ends.
    foreach lane {0 1} {
      for {set bit 0} {$bit < 66} {incr bit} {
        set register [station_inst "u_port$port.u_descrambler.descrambled_blk${lane}_q\[$bit\]_reg"]
        set cells [chain_logic [list [bus_end "u_port$port.input_blk${lane}_q\[$bit\]_reg/*"]] \
          [list [$register findITerm D]]]
        lassign [station_box_centre [$register getBBox]] - register_y
        set input_y [station_port_y "c${port}_blk$lane\[$bit\]"]
        set target_y [expr {$register_y + ($input_y > $register_y ? 1.0 : ($input_y < $register_y ? -1.0 : 0.0))}]
        foreach inst [dict keys $cells] {
          logic_place $inst [expr {$core_left + 6.7}] $target_y "client,$port,input register to descrambler"
        }
      }
    }

    # Request logic: the cells that reach one column stand beside its
    # enable and address pins, the shared ones (the read strobe and the
    # address select) east of read station 1 at the height of those pins,
    # so that the addresses and enables fan out west to the columns.
    set ends {}
    set columns {}
    for {set column 0} {$column < 8} {incr column} {
      foreach pin {ce_in we_in addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] addr_in[6] addr_in[7]} {
        lappend ends [[station_sram $port $column] findITerm $pin]
        lappend columns $column
      }
    }
    set pin_ys [lmap end $ends { lindex [station_box_centre [$end getBBox]] 1 }]
    set shared_x [expr {$band_end + $halo_x + 0.5 + 2.0 * $flop + 1.5}]
    set shared_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
    dict for {inst reached} [chain_logic [list [bus_end "u_port$port.u_buffer.request_q_reg/*"]] $ends] {
      set reached_columns [lsort -unique [lmap index $reached { lindex $columns $index }]]
      if {[llength $reached_columns] == 1} {
        set column [lindex $reached_columns 0]
        set sram_x [station_um [[[station_sram $port $column] getBBox] xMin]]
        set ys [lmap index $reached { lindex $pin_ys $index }]
        logic_place $inst [expr {$sram_x - $halo_x - 1.0}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
          "request,$port,request register to SRAM enables and addresses"
      } else {
        logic_place $inst $shared_x $shared_y "request,$port,request register to SRAM enables and addresses"
      }
    }

    # Level comparison between the level station and the fill engine's mode
    # registers, west of the station, two rows toward the centre line.
    set level_y [expr {$middle + $side * 2.0}]
    set starts {}
    for {set bit 0} {$bit < 9} {incr bit} {
      lappend starts [bus_end "u_port$port.u_level_station.data_q\[$bit\]_reg/*"]
    }
    set ends [list [[station_inst "u_port$port.u_fill.delete_mode_q_reg"] findITerm D] \
      [[station_inst "u_port$port.u_fill.insert_mode_q_reg"] findITerm D]]
    foreach inst [dict keys [chain_logic $starts $ends]] {
      logic_place $inst [expr {$band_start - $halo_x - 2.0 - 10.0 * $flop}] [expr {$level_y - $side * 0.54}] \
        "level,$port,level station to fill engine"
    }

    # Read data gates just east of each SRAM at their bit's slot height, so
    # that the bit jogs from its pin's height in the column's channel and
    # then crosses its own SRAM and those east of it at its slot. Left to
    # the placer, gates that share a select net drifted toward the select's
    # other loads: in run bus-plan-12 the gate of column 1's bit 0 stood in
    # column 6's channel above the SRAM row, and 72 um of the bit ran on M4.
    # At their pins' height, gates near the row's edge sent 9 bits of
    # port 1 round below the SRAMs through the die's margin (run
    # bus-plan-13).
    for {set column 0} {$column < 8} {incr column} {
      set sram_east [station_um [[[station_sram $port $column] getBBox] xMax]]
      for {set bit 0} {$bit < 34} {incr bit} {
        set pin [[station_sram $port $column] findITerm "rd_out\[$bit\]"]
        set station [station_inst "u_port$port.u_read.station1_data_q\[[expr {34 * $column + $bit}]\]_reg"]
        lassign [station_box_centre [$station getBBox]] - slot_y
        foreach inst [dict keys [chain_logic [list $pin] [list [$station findITerm D]]]] {
          logic_place $inst [expr {$sram_east + $halo_x + 0.3}] $slot_y "read,$port,SRAM to read station 1"
        }
      }
    }

    # Read data gates between read station 2 and the output register, on
    # the output register's row. Left to the placer, one stood a row off
    # and its bit ran 16% over plan (run bus-plan-12).
    for {set bit 0} {$bit < 272} {incr bit} {
      set column [expr {$bit / 34}]
      set index [expr {$bit % 34}]
      set output [expr {$index < 33 ? "u_port$port.u_read.output_entry_q\[[expr {33 * $column + $index}]\]_reg"
                                     : "u_port$port.u_read.output_parity_q\[$column\]_reg"}]
      set station [station_inst "u_port$port.u_read.station2_data_q\[$bit\]_reg"]
      set register [station_inst $output]
      set west [station_um [[$station getBBox] xMax]]
      set east [station_um [[$register getBBox] xMin]]
      lassign [station_box_centre [$register getBBox]] - row_y
      foreach inst [dict keys [chain_logic [list [bus_end "u_port$port.u_read.station2_data_q\[$bit\]_reg/*"]] \
          [list [$register findITerm D]]]] {
        logic_place $inst [expr {($west + $east) / 2.0}] $row_y "read,$port,read station 2 to output register"
      }
    }
  }
  place_pin_cells
  return [llength $logic_placed]
}

# Pin and register of each bit between a client, request or mapper pin and
# its register, with the segment's name.
proc pin_segment_ends {} {
  set ends {}
  foreach port {0 1} {
    lappend ends [list c${port}_valid "u_port$port.input_valid_q_reg/D" "client,$port,pins to input register"]
    foreach lane {0 1} {
      for {set bit 0} {$bit < 66} {incr bit} {
        lappend ends [list "c${port}_blk$lane\[$bit\]" "u_port$port.input_blk${lane}_q\[$bit\]_reg/D" \
          "client,$port,pins to input register"]
      }
    }
    lappend ends [list m${port}_req "u_port$port.u_buffer.request_q_reg/D" "request,$port,pin to request register"]
    lappend ends [list m${port}_valid "u_port$port.u_read.output_valid_q_reg/*" "read,$port,output register to pins"]
    for {set column 0} {$column < 8} {incr column} {
      for {set bit 0} {$bit < 33} {incr bit} {
        set entry [expr {33 * $column + $bit}]
        set pin [expr {$entry < 257 ? "m${port}_blk\[$entry\]" : "m${port}_mark\[[expr {$entry - 257}]\]"}]
        lappend ends [list $pin "u_port$port.u_read.output_entry_q\[$entry\]_reg/*" "read,$port,output register to pins"]
      }
      lappend ends [list "m${port}_par\[$column\]" "u_port$port.u_read.output_parity_q\[$column\]_reg/*" \
        "read,$port,output register to pins"]
    }
  }
  return $ends
}

# cells on the chain between a pin and its register, from the pin inward
proc pin_chain_cells {pin register} {
  if {[$pin getIoType] eq "INPUT"} {
    set chain [bus_chain $pin $register]
    set cells [lmap load [lrange [lindex $chain 4] 0 end-1] { $load getInst }]
  } else {
    set chain [bus_chain $register $pin]
    set cells [lreverse [lmap load [lrange [lindex $chain 4] 0 end-1] { $load getInst }]]
  }
  if {![llength $chain]} {
    utl::error FLW 86 "no chain between [bus_end_name $pin] and [bus_end_name $register]"
  }
  return $cells
}

# Each pin of these segments gets its own port buffer here, ahead of global
# placement, and each client and request input two delay cells for its hold
# need. At FF a client register's clock arrives about 150 ps after the
# port's, against a minimum input delay of 0, which repair met with one to
# three HB4xp67 a bit (1.8 on average in runs release-1.2 and bus-plan-11).
# Placed in line, the delay cells carry part of the bit inside them, so a bit
# planned without them routed 11% to 17% short (run bus-plan-11). The
# synthesized cells of an output's chain stand against its register, the
# request's AND gate on the next row beside its register's D pin, and the
# buffer and delay cells in chain order from the pin (pack_pin_chain).
# Inserted by buffer_ports after global placement, the buffers went wherever
# the legalizer found room, up to 1.7 um off the pin's row, and the longest
# bits ran up to twice their planned length. The nets are don't-touch when
# buffer_ports runs, so it skips them.
proc place_pin_cells {} {
  global logic_placed logic_seen
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [station_um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set index 0
  set delays 0
  set ::bus_manhattan_only 1
  set chains {}
  foreach end [pin_segment_ends] {
    lassign $end pin_name register_name segment
    set pin [bus_end $pin_name]
    set register [bus_end $register_name]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$index]
    set inner [odb::dbNet_create $block pin_buffer_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$pin getIoType] eq "INPUT"} {
      set feed $net
      for {set step 0} {$step < 2} {incr step} {
        set delay [odb::dbInst_create $block $delay_master pin_delay_$delays]
        set link [odb::dbNet_create $block pin_delay_net_$delays]
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $link
        set feed $link
        incr delays
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr index
    unset -nocomplain ::bus_length_cache

    # synthesized cells first, then the movable ones packed from the pin
    set box [[$register getInst] getBBox]
    lassign [pin_chain_centre $pin] pin_x
    lassign [pin_chain_centre $register] register_x
    set row_y [station_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cells [pin_chain_cells $pin $register]
    set edge [expr {$pin_x > $register_x ? [$box xMax] : [$box xMin]}]
    foreach inst [lreverse $cells] {
      if {[pin_cell_movable $inst] || [dict exists $logic_seen $inst]} continue
      if {[string match *request* $segment]} {
        # The request register's D pin faces away from its pin, so the AND
        # gate stands on the next row toward the centre line beside it.
        set next_row [expr {$row_y + ($row_y > $middle ? -1 : 1) * [station_um [$box getDY]]}]
        site_place $inst [expr {$register_x + 0.2}] $next_row
      } else {
        set width [[$inst getMaster] getWidth]
        site_place $inst [station_um [expr {$edge + ($pin_x > $register_x ? 1 : -1) * $width / 2}]] $row_y
        set placed [$inst getBBox]
        set edge [expr {$pin_x > $register_x ? [$placed xMax] : [$placed xMin]}]
      }
    }
    lappend chains [list $segment [concat [list $pin] $cells [list $register]]]
  }
  unset ::bus_manhattan_only
  unset -nocomplain ::bus_length_cache
  foreach entry $chains {
    lassign $entry segment chain
    pack_pin_chain $chain
    foreach inst [lrange $chain 1 end-1] {
      if {[dict exists $logic_seen $inst]} continue
      dict set logic_seen $inst 1
      lappend logic_placed [list $inst $segment]
    }
  }
  return $index
}

# The port buffer, planned delay cells and hold cells of a pin chain move;
# its synthesized cells stay.
proc pin_cell_movable {inst} {
  return [expr {[bus_is_hold_cell $inst] || [regexp {^(hold|pin_buffer_|pin_delay_)} [$inst getName]]}]
}

# Places a pin chain's unplaced movable cells in chain order, each at the
# free site nearest the far edge of the one before it, on the row of the
# next fixed cell or end, so that the bit runs straight: from an input pin
# inward, and from an output register outward, where the buffer then stands
# against the synthesized inverter.
proc pack_pin_chain {chain} {
  if {[bus_is_port [lindex $chain 0]] && [[lindex $chain 0] getIoType] eq "OUTPUT"} {
    set chain [lreverse $chain]
  }
  set last [expr {[llength $chain] - 1}]
  lassign [pin_chain_centre [lindex $chain 0]] start_x
  lassign [pin_chain_centre [lindex $chain $last]] end_x
  set direction [expr {$end_x > $start_x ? 1 : -1}]
  set edge $start_x
  for {set index 1} {$index < $last} {incr index} {
    set inst [lindex $chain $index]
    if {[$inst isPlaced]} {
      set placed [$inst getBBox]
      set edge [station_um [expr {$direction > 0 ? [$placed xMax] : [$placed xMin]}]]
      continue
    }
    set anchor $index
    while {$anchor < $last && ![[lindex $chain $anchor] isPlaced]} {
      incr anchor
    }
    lassign [pin_chain_centre [lindex $chain $anchor]] - row_y
    set width [station_um [[$inst getMaster] getWidth]]
    site_place $inst [expr {$edge + $direction * $width / 2.0}] $row_y
    set placed [$inst getBBox]
    set edge [station_um [expr {$direction > 0 ? [$placed xMax] : [$placed xMin]}]]
  }
}

# Hold repair puts delay cells on the input chains, now and then on an
# output chain, and on entry bits whose column clocks late. Each new one is
# placed and fixed here. A pin chain's movable cells are packed again in
# chain order, so that the bit still runs straight. An entry
# bit's delay cell stands beside its load in the column's channel, so that
# the bit stays on M5 to M7 over the SRAMs; left to the legalizer, those of
# run bus-plan-10 stood in column 2's channel for bits to column 5, and two
# bits a port dropped to M1 there. A hold buffer that also drives a side
# load, such as a scan link, stands beside the bit's driver instead.
proc place_pin_hold_cells {} {
  set block [ord::get_db_block]
  set ::bus_manhattan_only 1
  unset -nocomplain ::bus_length_cache
  set pin_chains {}
  set entry_chains {}
  set count 0
  foreach end [pin_segment_ends] {
    lassign $end pin_name register_name
    set pin [bus_end $pin_name]
    set register [bus_end $register_name]
    set cells [pin_chain_cells $pin $register]
    set new [lmap inst $cells { expr {[pin_cell_movable $inst] && [$inst getPlacementStatus] ne "FIRM" ? $inst : [continue]} }]
    if {![llength $new]} continue
    incr count [llength $new]
    foreach inst $cells {
      if {[pin_cell_movable $inst]} {
        $inst setPlacementStatus UNPLACED
      }
    }
    lappend pin_chains [concat [list $pin] $cells [list $register]]
  }
  set plan_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "doc"}]
  lassign [bus_read_table $plan_dir/bus_plan_bits.csv] header bits
  foreach bit $bits {
    if {[dict get $bit bus] ne "entry"} continue
    set from [bus_end [dict get $bit from]]
    set to [bus_end [dict get $bit to]]
    set chain [bus_chain $from $to]
    if {![llength $chain]} {
      utl::error FLW 84 "no chain between [bus_end_name $from] and [bus_end_name $to]"
    }
    set cells [lmap load [lrange [lindex $chain 4] 0 end-1] { $load getInst }]
    set load_side {}
    set driver_side {}
    foreach inst $cells previous [concat [list [$from getInst]] [lrange $cells 0 end-1]] \
        next [concat [lrange $cells 1 end] [list [$to getInst]]] {
      if {![bus_is_hold_cell $inst] && ![string match hold* [$inst getName]]} continue
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $next} {
        lappend load_side [list $inst $next]
      } else {
        lappend driver_side [list $inst $previous]
      }
    }
    set new [concat [lreverse $load_side] $driver_side]
    if {![llength $new]} continue
    incr count [llength $new]
    foreach pair $new {
      [lindex $pair 0] setPlacementStatus UNPLACED
    }
    lappend entry_chains $new
  }
  unset ::bus_manhattan_only
  unset -nocomplain ::bus_length_cache
  if {!$count} {
    utl::info FLW 87 "no new hold cells on the pin and entry chains"
    return 0
  }

  station_rows_init
  foreach chain $pin_chains {
    pack_pin_chain $chain
  }
  foreach pairs $entry_chains {
    foreach pair $pairs {
      lassign $pair inst next
      lassign [station_box_centre [$next getBBox]] x y
      site_place $inst $x $y
    }
  }
  utl::info FLW 88 "$count new hold cells on [llength $pin_chains] pin chains and [llength $entry_chains] entry bits placed"
  return $count
}

# centre in um of a chain element: a port, a register pin or a cell
proc pin_chain_centre {element} {
  if {[string match *dbInst* $element]} {
    return [station_box_centre [$element getBBox]]
  }
  lassign [bus_end_centre $element] x y
  return [list [station_um $x] [station_um $y]]
}

# The rows between the edge pins and their registers stay clear of other
# cells from global placement to fill, so that the pin cells and the hold
# cells placed later beside them have their places.
proc pin_row_blockages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_limits {}
  set east_limits {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set row [$box yMin]
    if {[regexp {^u_port\d\.input_(valid|blk\d)_q} $name]} {
      if {![dict exists $west_limits $row] || [$box xMin] < [dict get $west_limits $row]} {
        dict set west_limits $row [$box xMin]
      }
    } elseif {[regexp {^u_port\d\.(u_read\.output_|u_buffer\.request_q)} $name]} {
      if {![dict exists $east_limits $row] || [$box xMax] > [dict get $east_limits $row]} {
        dict set east_limits $row [$box xMax]
      }
    }
  }
  set row_height [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getHeight]
  dict for {row x} $west_limits {
    odb::dbBlockage_create $block [$core xMin] $row $x [expr {$row + $row_height}]
  }
  dict for {row x} $east_limits {
    odb::dbBlockage_create $block $x $row [$core xMax] [expr {$row + $row_height}]
  }
  utl::info FLW 89 "[dict size $west_limits] west and [dict size $east_limits] east pin rows kept clear"
}

# check_placement takes a cell inside a placement blockage for one off the
# rows, so the blockages are lifted while it runs.
proc check_placement_in_rows {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  set failed [catch {check_placement -verbose} message]
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}[lrange $box 0 3]]
    if {[lindex $box 4] > 0.0} {
      $blockage setMaxDensity [lindex $box 4]
    }
  }
  if {$failed} {
    error $message
  }
}
