# openroad -exit -no_init scripts/route_detour.tcl, with DATABASE set to a
# routed database. Prints, for two-pin signal nets grouped by the Manhattan
# distance of their pin centres, how much longer the routed wire from the
# driver to the load is. The bus plan's detour allowance comes from it.

source flow/bus_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [bus_dbu]
set bins {0 2 5 10 20 40 80 1000}
set counts {}
set sums {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set driver [lindex $iterms 0]
  set load [lindex $iterms 1]
  if {[$driver getIoType] ne "OUTPUT"} {
    lassign [list $load $driver] driver load
  }
  set lengths [bus_net_lengths $net]
  if {![dict exists $lengths $load]} continue
  lassign [bus_end_centre $driver] x0 y0
  lassign [bus_end_centre $load] x1 y1
  set manhattan [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set routed [expr {[lindex [dict get $lengths $load] 0] / $dbu}]
  for {set index 1} {$index < [llength $bins]} {incr index} {
    if {$manhattan < [lindex $bins $index]} break
  }
  dict incr counts $index
  dict set sums $index [list {*}[expr {[dict exists $sums $index] ? [dict get $sums $index] : {0 0}}]]
  lassign [dict get $sums $index] total_manhattan total_routed
  dict set sums $index [list [expr {$total_manhattan + $manhattan}] [expr {$total_routed + $routed}]]
}
puts "manhattan_um,nets,manhattan_mean_um,routed_mean_um,detour_percent"
foreach index [lsort -integer [dict keys $counts]] {
  lassign [dict get $sums $index] total_manhattan total_routed
  set count [dict get $counts $index]
  puts [format "%s to %s,%d,%.2f,%.2f,%+.1f" [lindex $bins [expr {$index - 1}]] [lindex $bins $index] $count \
    [expr {$total_manhattan / $count}] [expr {$total_routed / $count}] [expr {100.0 * ($total_routed / $total_manhattan - 1.0)}]]
}
