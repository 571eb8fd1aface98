# openroad -exit -no_init scripts/pin_access.tcl, with DATABASE set to a
# routed database. Prints how much longer than the Manhattan distance of the
# pin centres the routed chain is from each north-edge AXI or scan input pin
# through its port buffer to the register it loads, and from each such
# register through its port buffer to its AXI or scan output pin, for chains
# under 40 um. The bus plan weighs a pin-access term against it; none of these
# nets is in the plan.

source flow/bus_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [bus_dbu]

proc is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

# the register pins reached from a port's net through buffers and
# inverters alone
proc buffered_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      if {[is_register $iterm]} {
        if {[$iterm getIoType] eq "INPUT" || [$bterm getIoType] eq "OUTPUT"} {
          lappend found $iterm
        }
        continue
      }
      set inst [$iterm getInst]
      if {![bus_is_repeater $inst]} continue
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axi_|scan_in|scan_out)} $name] || [$bterm getNet] eq "NULL"} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach register [buffered_registers $bterm] {
    if {$input} {
      set chain [bus_chain $bterm $register]
    } else {
      set output {}
      foreach iterm [[$register getInst] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      set chain [bus_chain $output $bterm]
      set register $output
    }
    if {![llength $chain]} continue
    lassign [bus_end_centre $bterm] x0 y0
    lassign [bus_end_centre $register] x1 y1
    set manhattan [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$manhattan >= 40.0} continue
    lappend rows [list [expr {$input ? "input" : "output"}] $name [bus_end_name $register] $manhattan [lindex $chain 0]]
  }
}
if {![llength $rows]} {
  error "no AXI or scan pin chain under 40 um"
}
puts "direction,port,register,manhattan_um,routed_um,extra_um"
set totals {}
foreach row $rows {
  lassign $row direction name register manhattan routed
  puts [format "%s,%s,%s,%.2f,%.2f,%+.2f" $direction $name $register $manhattan $routed [expr {$routed - $manhattan}]]
  dict lappend totals $direction [expr {$routed - $manhattan}]
  dict lappend totals all [expr {$routed - $manhattan}]
}
foreach direction {input output all} {
  if {![dict exists $totals $direction]} continue
  set values [dict get $totals $direction]
  puts [format "# %s: %d chains, mean extra %.2f um, least %.2f, most %.2f" $direction [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
