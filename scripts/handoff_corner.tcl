# Kit views at one corner, as the flow reads them: SS as read_views in
# flow/common.tcl, FF as flow/views.tcl. One corner is loaded per session.
proc read_corner {corner} {
  global platform_dir lib_dir vt_list sram_master
  set tags {slow SS fast FF}
  if {![dict exists $tags $corner]} {
    utl::error FLW 110 "no corner $corner; the hand-off is timed at slow or fast"
  }
  set tag [dict get $tags $corner]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set lef_tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_liberty $lib_dir/$sram_master.lib
}

# The functional constraints without their driving cells, as the Liberty
# views were written from them. Returns the lines left out.
proc write_view_constraints {source_path path} {
  set source [open $source_path]
  set constraints [open $path w]
  set dropped {}
  foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell *" $line]} {
      lappend dropped $line
      continue
    }
    puts $constraints $line
  }
  close $source
  close $constraints
  if {[llength $dropped] != 1} {
    utl::error FLW 111 "expected one set_driving_cell line in $source_path, found [llength $dropped]"
  }
  return $dropped
}

# min and max insertion delay of each clock from its pin, by the pin's
# transition: {{pin insertion_min|insertion_max rise|fall -} seconds}
proc clock_insertion_delays {} {
  sta::redirect_string_begin
  report_clock_latency -digits 6
  set text [sta::redirect_string_end]
  set found {}
  set pin ""
  set transition ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set pin [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set transition [expr {$from eq $to ? $from : "$from-$to"}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set found [list $pin insertion_min $transition -] [sta::time_ui_sta $early]
      dict set found [list $pin insertion_max $transition -] [sta::time_ui_sta $late]
    }
  }
  if {![dict size $found]} {
    utl::error FLW 112 "report_clock_latency gave no latency to read"
  }
  return $found
}

# Reading a constraint file after these is timed as sign-off times it.
proc set_signoff_analysis {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set ::clock_tree_built 1
}
