# the sign-off's timing session of one corner, as its sta.tcl names it, and the paths between clk and
# axi_clk timed there
set setting [open $::env(OFFSET_SETTING)]
set so [read $setting]
close $setting

suppress_message STA 1212
foreach lib [dict get $so libs] {
  read_liberty $lib
}
read_db [dict get $so odb]

# the sign-off reads the SPEF before and after the constraints, since the reference registers of the port
# budgets are picked from the clock arrivals
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics [dict get $so spef]

set ::clock_tree_built 1
dict for {name value} [dict get $so vars] {
  set ::$name $value
  set ::env($name) $value
}
cd [dict get $so root]
foreach file [dict get $so sdc] {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics [dict get $so spef]

set result [open $::env(OFFSET_RESULT) w]
foreach side {max min} {
  puts $result [list worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# worst path to each endpoint for each pair of clocks. a bound set by set_max_delay -ignore_clock_latency
# does not move with the clock roots and is left out.
foreach {launch capture} {clk axi_clk axi_clk clk} {
  foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      if {[$end is_path_delay]} continue
      if {!$count} {
        puts $result [list path $launch $capture $side [sta::time_sta_ui [$end slack]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      }
      incr count
    }
    puts $result [list count $launch $capture $side $count]
  }
}
close $result
