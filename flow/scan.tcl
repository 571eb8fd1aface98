# clock port behind a clock pin, through clock gates and buffers
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net_of {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chains of one clock follow a serpentine through the core in bands of
# twenty rows and are cut into pieces of equal length. SDFH has only QN, so
# every link inverts.
# Synthesis ties each scan output low through a buffer. Once the port has
# moved to its chain, that buffer and its tie cell drive a dangling net that
# keeps the port's name, which a written netlist shows as a second driver.
proc remove_tie_off {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads > 0} {
      return
    }
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc stitch_scan_chains {chain_count report_path} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]

  # flops by domain, with their places
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$port ni {clk axi_clk}} {
      utl::error FLW 45 "scan flop [$inst getName] is clocked from '$port', not clk or axi_clk"
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    dict lappend domains $port [list $row $x $inst]
  }
  set total 0
  dict for {port flops} $domains {
    incr total [llength $flops]
  }

  # Chains are shared out so that the longest chain is as short as it can be.
  set registers [expr {[dict exists $domains axi_clk] ? [llength [dict get $domains axi_clk]] : 0}]
  set core_registers [llength [dict get $domains clk]]
  set best ""
  for {set axi_chains [expr {$registers > 0 ? 1 : 0}]} {$axi_chains < $chain_count} {incr axi_chains} {
    set longest [expr {int(ceil(double($core_registers) / ($chain_count - $axi_chains)))}]
    if {$axi_chains > 0} {
      set longest [expr {max($longest, int(ceil(double($registers) / $axi_chains)))}]
    }
    if {$best eq "" || $longest < [lindex $best 1]} {
      set best [list $axi_chains $longest]
    }
    if {$registers == 0} {
      break
    }
  }
  set shares [list clk [expr {$chain_count - [lindex $best 0]}] axi_clk [lindex $best 0]]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set report [open $report_path w]
  puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock flops first last]
  set index 0
  foreach {port chains} $shares {
    if {$chains == 0} {
      continue
    }
    set ordered {}
    foreach entry [lsort -command {apply {{a b} {
      set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
      if {$by_row != 0} {
        return $by_row
      }
      return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
    }}} [dict get $domains $port]] {
      lappend ordered [lindex $entry 2]
    }
    set count [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # the chain ends at the flop nearer its scan output pin
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      lassign [pin_centre $scan_out] out_x out_y
      set head [[lindex $members 0] getBBox]
      set tail [[lindex $members end] getBBox]
      if {abs([$head xMin] - $out_x) + abs([$head yMin] - $out_y) < abs([$tail xMin] - $out_x) + abs([$tail yMin] - $out_y)} {
        set members [lreverse $members]
      }

      set previous [$scan_in getNet]
      foreach inst $members {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [output_net_of $inst]
      }

      # the scan output leaves its tie-off for the last flop
      set old_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      remove_tie_off $old_net
      puts $report [format "%-6d %-8s %7d  %-40s %s" $index $port $length \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr index
    }
  }
  close $report
  if {$index != $chain_count} {
    utl::error FLW 46 "stitched $index chains, not $chain_count"
  }
  utl::info FLW 47 "$total scan flops in $chain_count chains, longest [lindex $best 1]"
}
