# openroad -exit -no_init scripts/route_detour.tcl, with DATABASE set to a
# routed database. Prints, for signal nets grouped by their number of loads
# and by the Manhattan distance from the driver's pin centre to each load's,
# how much longer the routed wire from the driver to the load is. With
# PLAN_DIR set, nets that touch a station or a placed cell of the bus plan
# in that folder are left out. The bus plan's detour allowances come from
# it.

source flow/bus_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [bus_dbu]

set planned {}
if {[info exists ::env(PLAN_DIR)]} {
  foreach table {bus_plan_stations.csv bus_plan_logic.csv} {
    lassign [bus_read_table $::env(PLAN_DIR)/$table] header rows
    foreach row $rows {
      dict set planned [dict get $row instance] 1
    }
  }
}

set bins {0 2 5 10 20 40 80 1000}
# groups by the number of loads, each from its figure up to the next
set groups {1 2 3 4 5 7 10}
set counts {}
set sums {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
  set iterms [lmap iterm [$net getITerms] { expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]} }]
  set driver {}
  set loads {}
  set held 0
  foreach iterm $iterms {
    if {[dict exists $planned [string map {\\ ""} [[$iterm getInst] getName]]]} {
      set held 1
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$held || $driver eq "" || ![llength $loads]} continue
  set group [lindex $groups 0]
  foreach lower $groups {
    if {[llength $loads] >= $lower} {
      set group $lower
    }
  }
  set lengths [bus_net_lengths $net]
  lassign [bus_end_centre $driver] x0 y0
  foreach load $loads {
    if {![dict exists $lengths $load]} continue
    lassign [bus_end_centre $load] x1 y1
    set manhattan [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set routed [expr {[lindex [dict get $lengths $load] 0] / $dbu}]
    for {set index 1} {$index < [llength $bins]} {incr index} {
      if {$manhattan < [lindex $bins $index]} break
    }
    set key $group,$index
    dict incr counts $key
    if {![dict exists $sums $key]} {
      dict set sums $key {0.0 0.0}
    }
    lassign [dict get $sums $key] total_manhattan total_routed
    dict set sums $key [list [expr {$total_manhattan + $manhattan}] [expr {$total_routed + $routed}]]
  }
}

puts "loads,manhattan_um,legs,manhattan_mean_um,routed_mean_um,detour_percent"
foreach group $groups {
  for {set index 1} {$index < [llength $bins]} {incr index} {
    if {![dict exists $counts $group,$index]} continue
    lassign [dict get $sums $group,$index] total_manhattan total_routed
    set count [dict get $counts $group,$index]
    set next [lindex $groups [expr {[lsearch $groups $group] + 1}]]
    set name [expr {$next eq "" ? "$group or more" : ($next == $group + 1 ? $group : "$group to [expr {$next - 1}]")}]
    puts [format "%s,%s to %s,%d,%.2f,%.2f,%+.1f" $name \
      [lindex $bins [expr {$index - 1}]] [lindex $bins $index] $count \
      [expr {$total_manhattan / $count}] [expr {$total_routed / $count}] \
      [expr {100.0 * ($total_routed / $total_manhattan - 1.0)}]]
  }
}
