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
puts $channel "end"
close $channel
file rename -force $::env(DUMP).new $::env(DUMP)
