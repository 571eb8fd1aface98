# deliberate test bug: read station 1 of port 0 moves 20 um west, back into
# the SRAM band, which the bus plan check must report.

read_db build/flow/final/txc.odb
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_port0.u_read.station1_data_q*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  # the flow fixes the stations, so the move lifts that first
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y
  $inst setPlacementStatus FIRM
  incr moved
}
puts "moved $moved registers of read station 1 20 um west"
write_db build/flow/final/txc.odb
