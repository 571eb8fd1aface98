# Writes the pin order of a database: every port with its edge, layer and
# centre, edge by edge (west and east from north to south, north from west
# to east), and the die outline. Supply ports (the grid's M9 pins) are left
# out. Usage:
#   DATABASE=x.odb OUT=pins.csv openroad -exit -no_init scripts/pin_order.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    puts "FAIL port [$bterm getName] has [llength $bpins] pins"
    exit 1
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
    set key [expr {-$y}]
  } elseif {[$box xMax] == $die_x} {
    set edge east
    set key [expr {-$y}]
  } elseif {[$box yMax] == $die_y} {
    set edge north
    set key $x
  } elseif {[$box yMin] == 0} {
    set edge south
    set key $x
  } else {
    puts "FAIL port [$bterm getName] is not on the die edge"
    exit 1
  }
  lappend rows [list $edge $key [$bterm getName] [[$box getTechLayer] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
}
set out [open $::env(OUT) w]
puts $out "# pin order of [file tail $::env(DATABASE)], written by scripts/pin_order.tcl"
puts $out [format "# die 0 0 %.3f %.3f um" [ord::dbu_to_microns $die_x] [ord::dbu_to_microns $die_y]]
puts $out "edge,order,port,layer,x_um,y_um"
foreach edge {west north east south} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer x y
    puts $out "$edge,$index,$name,$layer,$x,$y"
    incr index
  }
}
close $out
puts "pin order: [llength $rows] ports written to $::env(OUT)"
