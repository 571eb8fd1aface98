source flow/common.tcl
source flow/corners.tcl

# ECO 2 on ECO 1's final database: the fan-in cones of the two port run
# registers of the patched, synthesized RTL are copied in, the old cones are
# swept, the new cells are placed beside their loads with every start cell
# locked, and only the nets whose pins changed are routed again.
load_corner_checkpoint $::env(START_ODB)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set report_file $stage_dir/eco2.rpt
file mkdir $stage_dir
close [open $report_file w]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_line {text} {
  global report_file
  set channel [open $report_file a]
  puts $channel $text
  close $channel
  puts $text
}

# A name of the synthesized netlist as the database holds it
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 160 "instance $name of the patched netlist is not in the database"
  }
  return $inst
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A buffer that drives a port serves the port alone, so its net is never
# joined: the axi_rst_n stage also ends a scan chain.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend nets {*}[buffered_nets $output]
      }
    }
  }
  return $nets
}

# names of new cells and nets, after the patched netlist's
proc new_name {synth_name} {
  return eco2_[regsub -all {[^A-Za-z0-9]+} [string trim $synth_name _] _]
}

# instances of the start database
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# the cone file: cells, leaves and roots of the patched netlist
set cone_cells {}
set leaves {}
set roots {}
set channel [open $::env(CONE_FILE)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {lappend cone_cells [lrange $fields 1 end]}
    leaf {dict set leaves [lindex $fields 1] [lrange $fields 2 end]}
    root {lappend roots [lrange $fields 1 end]}
    default {utl::error FLW 161 "unread line in the cone file: $line"}
  }
}
close $channel

# Synthesis buffered the high-fanout reset stages. A buffer that repeats a
# leaf is not copied where a buffer of the layout, behind the leaf's
# register, lies nearer the run registers than the register itself: its
# loads join the leaf there. Otherwise the buffer is copied and placed beside
# the leaf's register, so that the register drives a short wire and the
# buffer the long one; an 86 um load on the axi_rst_n stage's own output
# broke the slew limit (trial eco2-2).
set root_x 0
set root_y 0
foreach root $roots {
  lassign [[find_inst [lindex $root 0]] getLocation] x y
  incr root_x $x
  incr root_y $y
}
set root_x [expr {$root_x / [llength $roots]}]
set root_y [expr {$root_y / [llength $roots]}]
set source_cells {}
set repeated 1
while {$repeated} {
  set repeated 0
  set kept {}
  foreach cell $cone_cells {
    lassign $cell synth_name master_name pins
    set input ""
    set output ""
    foreach connection $pins {
      lassign [split $connection =] pin_name synth_net
      if {$pin_name eq "A"} {
        set input $synth_net
      } elseif {$pin_name eq "Y"} {
        set output $synth_net
      }
    }
    set buffered 0
    if {[string match BUFx* $master_name] && [llength $pins] == 2 && [dict exists $leaves $input]} {
      lassign [dict get $leaves $input] kind inst_name pin_name
      if {$kind eq "register"} {
        set leaf_net [[[find_inst $inst_name] findITerm $pin_name] getNet]
        set nearest ""
        foreach net [buffered_nets $leaf_net] {
          set driver [[$net getFirstOutput] getInst]
          lassign [$driver getLocation] x y
          set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_driver [$driver getName]
          }
        }
        set buffered [expr {$nearest_driver ne $inst_name}]
      }
    }
    if {$buffered} {
      dict set leaves $output [dict get $leaves $input]
      report_line "cone: $synth_name ($master_name) repeats leaf $input, which $nearest_driver drives nearer, and is not copied"
      set repeated 1
    } else {
      if {[string match BUFx* $master_name] && [dict exists $leaves $input] && \
          ![dict exists $source_cells [new_name $synth_name]]} {
        dict set source_cells [new_name $synth_name] $inst_name
        report_line "cone: $synth_name ($master_name) repeats leaf $input and is placed beside $inst_name"
      }
      lappend kept $cell
    }
  }
  set cone_cells $kept
}

remove_fillers
global_route -start_incremental


set changed_nets {}
set net_of {}
set new_nets {}
foreach cell $cone_cells {
  lassign $cell synth_name master_name pins
  foreach connection $pins {
    set synth_net [lindex [split $connection =] 1]
    if {![dict exists $leaves $synth_net] && ![dict exists $net_of $synth_net]} {
      set net [odb::dbNet_create $block [new_name $synth_net]]
      if {$net eq "NULL"} {
        utl::error FLW 164 "net [new_name $synth_net] exists already"
      }
      dict set net_of $synth_net $net
      lappend new_nets $net
      dict set changed_nets [$net getName] 1
    }
  }
}
set new_cells {}
set leaf_pins {}
foreach cell $cone_cells {
  lassign $cell synth_name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [new_name $synth_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 165 "cannot create [new_name $synth_name] of $master_name"
  }
  foreach connection $pins {
    lassign [split $connection =] pin_name synth_net
    if {[dict exists $leaves $synth_net]} {
      dict lappend leaf_pins $synth_net [$inst findITerm $pin_name]
    } else {
      [$inst findITerm $pin_name] connect [dict get $net_of $synth_net]
    }
  }
  lappend new_cells $inst
}

# The run registers take their D from the new cones.
set swept_nets {}
foreach root $roots {
  lassign $root register pin_name synth_net
  set iterm [[find_inst $register] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $synth_net]
  lappend swept_nets $old_net
}

# Each new cell's target is the mean of its loads, taken from the registers
# back towards the leaves, so a cell is placed once all of its loads are.
# It goes to the nearest sites in a row that are free, with two free sites
# on either side, and where no other net's M2 wire or via crosses the cell
# or the site beside it on either side. M2 carries each pin's first wire:
# where other nets' M2 wires ran over the new cells, or cells stood
# closer, the detailed router routed those nets again to reach the new pins
# (ECO 1 trials eco1-1 to eco1-14). The placement is legal by construction and is
# checked below; no start cell moves.
set padding 2
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the window that the search may use: the run and leaf registers, 20 um
# round them
set window_cells {}
foreach root $roots {
  lappend window_cells [find_inst [lindex $root 0]]
}
dict for {synth_net leaf} $leaves {
  lappend window_cells [find_inst [lindex $leaf 1]]
}
set margin [ord::microns_to_dbu 20.0]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach inst $window_cells {
  set box [$inst getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - $margin)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - $margin)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + $margin)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + $margin)}]
}

# row segments inside the window: y -> {x0 x1 orient}
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $window_y0 || [$box yMin] > $window_y1 || [$box xMax] < $window_x0 || [$box xMin] > $window_x1} continue
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc site_key {x y} {
  return "$x,$y"
}
# sites taken by cells (fillers are removed)
set taken {}
proc take_sites {inst} {
  global taken site_width row_height
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken [site_key $x $y] 1
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  take_sites $inst
}
# sites under another net's M2 wire or via
set m2 [[[ord::get_db] getTech] findLayer M2]
set m2_sites {}
proc mark_m2 {x0 y0 x1 y1} {
  global m2_sites site_width row_height
  for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < $y1} {incr y $row_height} {
    for {set x [expr {$x0 - ($x0 % $site_width)}]} {$x < $x1} {incr x $site_width} {
      dict set m2_sites [site_key $x $y] 1
    }
  }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] < $window_x0 || [$shape xMin] > $window_x1 || [$shape yMax] < $window_y0 || [$shape yMin] > $window_y1} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        if {$via eq "NULL" || ([$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2)} continue
      } elseif {[$shape getTechLayer] ne $m2} {
        continue
      }
      mark_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
report_line "placement: [dict size $m2_sites] sites in the window under other nets' M2 wiring, [dict size $taken] taken by cells"

# the nearest such sites to a target, searched within 10 um in y and 15 um
# in x
proc site_free {x y width} {
  global taken m2_sites site_width padding
  for {set s [expr {$x - $site_width}]} {$s < $x + $width + $site_width} {incr s $site_width} {
    if {[dict exists $m2_sites [site_key $s $y]]} {
      return 0
    }
  }
  for {set s [expr {$x - $padding * $site_width}]} {$s < $x + $width + $padding * $site_width} {incr s $site_width} {
    if {[dict exists $taken [site_key $s $y]]} {
      return 0
    }
  }
  return 1
}
proc place_near {inst target_x target_y} {
  global row_segments site_width
  set width [[$inst getMaster] getWidth]
  set reach_y [ord::microns_to_dbu 10.0]
  set reach_x [ord::microns_to_dbu 15.0]
  set best ""
  dict for {y segments} $row_segments {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $reach_y || ($best ne "" && $dy >= $best_cost)} continue
    foreach segment $segments {
      lassign $segment x0 x1 orient
      set first [expr {max($x0, $target_x - $reach_x)}]
      set first [expr {$x0 + (($first - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {min($x1 - $width, $target_x + $reach_x)}]
      for {set x $first} {$x <= $last} {incr x $site_width} {
        set cost [expr {$dy + abs($x - $target_x)}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[site_free $x $y $width]} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 175 "no free site without M2 wiring within reach of [$inst getName]'s target"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_sites $inst
}

# every start cell is locked while the new cells are placed (by name, since
# the sweep below removes some of them)
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set targets {}
set placed {}
set pending $new_cells
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set output [$inst getFirstOutput]
    set sum_x 0
    set sum_y 0
    set count 0
    set ready 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $start_cells [$load getName]] || [dict exists $placed [$load getName]]} {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $inst
      continue
    }
    if {$count == 0} {
      utl::error FLW 168 "new cell [$inst getName] drives nothing"
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    if {[dict exists $source_cells [$inst getName]]} {
      lassign [[find_inst [dict get $source_cells [$inst getName]]] getLocation] target_x target_y
    }
    dict set targets [$inst getName] [list $target_x $target_y]
    place_near $inst $target_x $target_y
    dict set placed [$inst getName] 1
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 169 "new cells loop on each other: [llength $waiting] left"
  }
  set pending $waiting
}

# The old cones are swept back to the first cell that still drives another
# load, before the leaves join, so that each candidate net below is counted
# with the pins that it keeps.
set removed_cells {}
while {[llength $swept_nets] > 0} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[load_count $net] > 0} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    utl::error FLW 166 "swept net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
    utl::error FLW 167 "sweep reached [$inst getName] ($master)"
  }
  foreach input_net [signal_nets $inst] {
    if {$input_net ne $net} {
      lappend swept_nets $input_net
    }
  }
  lappend removed_cells [$inst getName]
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
report_line "netlist: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $new_nets] new nets"
report_line "removed: [lsort $removed_cells]"

# A leaf is a register output of the start database, found by name. Its
# new loads join the net of that register or of a buffer behind it: of the
# nets whose driver lies within 5 um of the nearest driver to them, the one
# with the fewest pins. The register's own net can be a long one, whose
# slew an added load far away would break (ECO 1 trial eco1-1), and every wire of
# a joined net is routed again, which on a buffer net of 15 to 49 loads
# moved other nets' wires beside it (ECO 1 trials eco1-13 and eco1-14).

dict for {synth_net leaf} $leaves {
  if {![dict exists $leaf_pins $synth_net]} continue
  lassign $leaf kind inst_name pin_name
  if {$kind ne "register"} {
    utl::error FLW 162 "leaf $synth_net is a $kind; only register leaves are mapped"
  }
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 163 "register $inst_name has no net on $pin_name"
  }
  set sum_x 0
  set sum_y 0
  foreach load [dict get $leaf_pins $synth_net] {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $leaf_pins $synth_net]]
  set candidates {}
  set nearest ""
  foreach net [buffered_nets [$iterm getNet]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    lappend candidates [list $net $distance [llength [$net getITerms]]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net distance terms
    if {$distance <= $nearest + [ord::microns_to_dbu 5.0] && ($best eq "" || $terms < $best_terms)} {
      set best $net
      set best_distance $distance
      set best_terms $terms
    }
  }
  foreach load [dict get $leaf_pins $synth_net] {
    $load connect $best
  }
  dict set changed_nets [$best getName] 1
  report_line [format "leaf %s: %s, driven by %s, %.1f um from its new loads" $inst_name [$best getName] \
    [[[$best getFirstOutput] getInst] getName] [ord::dbu_to_microns $best_distance]]
}

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    utl::error FLW 176 "start cell $name moved in the ECO"
  }
}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 170 "placement is not legal after the ECO: $message"
}
set largest 0.0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {([ord::dbu_to_microns [expr {abs($x1 - $x0)}]] + [ord::dbu_to_microns [expr {abs($y1 - $y0)}]])}]
  set largest [expr {max($largest, $distance)}]
}
report_line [format "placement: largest move from a cell's target %.2f um" $largest]

# only the nets whose pins changed lose their wires and are routed again
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 171 "changed net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_net_names {}
foreach net $new_nets {
  dict set new_net_names [$net getName] 1
}
set start_nets {}
foreach name [dict keys $changed_nets] {
  if {![dict exists $new_net_names $name]} {
    lappend start_nets $name
  }
}
report_line "routing: [llength $new_nets] new nets and [llength $start_nets] nets of the start database whose pins\
 changed are routed; [llength $removed_cells] nets went with the removed cells"
report_line "routing: start nets with changed pins: [lsort $start_nets]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Only the changed nets lose their wires, and the detailed router routes
# them among the others'. Where it could not reach a new pin or pass a wire
# in its first passes, its later ones routed other nets again (trials of
# the ECO 1 record); the placement above leaves it room. Holding the other nets
# as special wiring hid corner spacing and end-of-line rules from it.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
report_line "detailed route: $violations violations"
global_connect
check_supplies
write_checkpoint $stage_dir

# timing with extracted parasitics, in a session of its own
proc extract_and_read {} {
  global stage_dir
  set ::env(EXTRACT_ODB) $stage_dir/txc.odb
  set ::env(EXTRACT_SPEF) $stage_dir/eco2.spef
  exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco2.spef
  }
}
extract_and_read
report_line "routed, extracted"
report_corner_slack $report_file
report_line [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators >> $report_file

# Repair with the frozen ECO stage's margins and order. With nothing within
# them it changes nothing; whatever it adds or resizes is legalized and its
# nets are routed again, the others held.
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
hold_sram_inputs
bus_keep_nets setup
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
bus_keep_nets hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
bus_keep_nets setup
repair_timing -setup -setup_margin 10
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
report_line "repair: [llength $repaired] cells added or resized"
if {[llength $repaired] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 173 "placement is not legal after the repair: $message"
  }
  set repaired_nets {}
  foreach inst $repaired {
    foreach net [signal_nets $inst] {
      dict set repaired_nets [$net getName] $net
    }
  }
  foreach net [dict values $repaired_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line "repair: [dict size $repaired_nets] nets routed again: [lsort [dict keys $repaired_nets]]"
}
if {[llength $repaired] > 0} {
  global_route -congestion_report_file $stage_dir/congestion_repair.rpt
  detailed_route -output_drc $stage_dir/drc_repair.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  report_line "detailed route after the repair: $violations violations"
  global_connect
  check_supplies
  write_checkpoint $stage_dir
  extract_and_read
}

report_line "after ECO 2, extracted"
report_corner_slack $report_file
report_line [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach register {u_reset.port_run_q[0]_reg u_reset.port_run_q[1]_reg} {
  report_checks -path_delay max -through [get_pins [database_name $register]/D] -scenes slow -digits 1 \
    -fields {slew cap fanout} >> $report_file
  report_checks -path_delay min -through [get_pins [database_name $register]/D] -scenes fast -digits 1 >> $report_file
}
puts [exec cat $report_file]
if {$violations > 0} {
  utl::error FLW 172 "detailed route left $violations violations after ECO 2"
}
