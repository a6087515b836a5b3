# the stages after placement time the slow and the fast corner in one session. the SRAM has a typical
# view only, which stands in at each corner and is derated in the constraints.
proc read_corner_libraries {corners} {
  global kit
  suppress_message STA 1212
  suppress_message ORD 2056

  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
      foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $kit/fakeram7_128x64.lib
  }
}

# worst slack and tns at each corner
proc report_slack {corners title file} {
  set summary [open $file a]
  puts $summary $title
  foreach corner $corners {
    foreach side {max min} {
      set scene [sta::find_scene $corner]
      puts $summary [format "  %s %s worst slack %.1f ps, tns %.1f ps" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $summary
}

proc open_corners {checkpoint corners} {
  global out
  read_corner_libraries $corners
  read_db $out/$checkpoint
  set_flow_dont_use
}

# clock arrival at each register that captures an input or launches into an output, by instance name.
# the registers that launch into the outputs are found by their own data inputs, where the path end
# gives their clock arrival.
proc port_register_arrivals {clock corner side} {
  if {$side eq "input"} {
    set ends [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks $clock] -scenes $corner \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set launching [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]
    set launching_inputs [get_pins -of_objects $launching -filter "direction == input"]
    set ends [find_timing_paths -to $launching_inputs -scenes $corner \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  set arrivals {}
  foreach end $ends {
    if {[$end is_path_delay] || [sta::get_name [$end target_clk]] ne $clock} continue
    dict set arrivals [get_full_name [get_cells -of_objects [$end pin]]] \
      [sta::time_sta_ui [$end target_clk_delay]]
  }
  return $arrivals
}

# insertion delay and skew of each clock, and the clock arrival at the registers on port paths and at
# the SRAMs against the mean arrival of all registers of their clock
proc report_clocks {corners file} {
  set report [open $file w]
  foreach corner $corners {
    utl::teeStringBegin
    report_clock_latency -include_internal_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    puts $report "corner $corner\n[utl::teeStringEnd]"
  }

  set means {}
  foreach clock {clk axi_clk} {
    foreach corner $corners {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }

  puts $report [format "%-8s %-7s %-6s %8s %8s %8s %6s" clock corner side mean earliest latest count]
  foreach clock {clk axi_clk} {
    foreach corner $corners {
      set mean [dict get $means $clock $corner]
      foreach side {input output} {
        set arrivals [port_register_arrivals $clock $corner $side]
        if {![dict size $arrivals]} continue
        set times [lsort -real [dict values $arrivals]]
        puts $report [format "%-8s %-7s %-6s %8.1f %8.1f %8.1f %6d" $clock $corner $side $mean \
          [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}] [llength $times]]
      }
    }
  }

  puts $report [format "\n%-24s %-7s %8s" sram corner offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach corner $corners {
      set end [lindex [find_timing_paths -to $pins -scenes $corner -path_delay max] 0]
      if {$end eq ""} continue
      puts $report [format "%-24s %-7s %8.1f" [$inst getName] $corner \
        [expr {[sta::time_sta_ui [$end target_clk_delay]] - [dict get $means clk $corner]}]]
    }
  }
  close $report
}
