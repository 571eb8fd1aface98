# deliberate test bug: a buffer is added on one read bus net between an SRAM
# and read station 1, where the plan allows none, which the bus plan check
# must report.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_db build/flow/final/txc.odb
set block [ord::get_db_block]
set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}] {u_port0.g_column*}] 0]
set net [[[$block findInst $sram] findITerm {rd_out[0]}] getNet]
# the flow leaves the read bus nets don't-touch
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bus_plan_fault_buffer]
set buffered [odb::dbNet_create $block bus_plan_fault_net]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set load [lindex [$iterm getBBox] 0]
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered
set location [[lindex [$buffered getITerms] 0] getBBox]
$buffer setLocation [$location xMin] [$location yMin]
$buffer setPlacementStatus PLACED
puts "buffered [$net getName] of $sram"
write_db build/flow/final/txc.odb
