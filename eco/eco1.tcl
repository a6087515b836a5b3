source flow/common.tcl
source flow/corners.tcl

set corners {SS TT FF}
read_corner_libraries $corners
read_db $::env(ECO_START)
set_flow_dont_use
set_parasitics
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set reports $out/reports
file mkdir $reports
set summary $reports/eco1_summary.txt
file delete $summary

proc escaped {name} {
  string map {\[ \\[ \] \\]} $name
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [[$inst getMaster] getName] [$inst getOrient]
}

# hold slack of the paths between the two clocks at one corner, as {pin slack} pairs under the limit
proc crossing_hold {corner limit} {
  set ends {}
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                    -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
      lappend ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
  }
  return $ends
}

proc worst_crossing_hold {corner} {
  set worst ""
  foreach {pin slack} [crossing_hold $corner 1e6] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# release timing, on the release's own extraction
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_slack $corners "release 1.0" $summary
set report [open $summary a]
foreach corner {SS FF} {
  puts $report [format "  %s hold between clk and axi_clk %.1f ps" $corner [worst_crossing_hold $corner]]
}
close $report

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [location_of $inst]
}
remove_fillers
global_route -start_incremental
set touched {}

# cones
# edge nets come from the database, cone nets and cells are new and named with the prefix
set edges {}
set cone_nets {}
set cells {}
set registers {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    edge {lappend edges [lindex $line 1] [lrange $line 2 end]}
    net {dict set cone_nets [lindex $line 1] [lindex $line 2]}
    cell {lappend cells [lrange $line 1 end]}
    register {lappend registers [lindex $line 1] [lindex $line 2]}
  }
}
close $file

set nets {}
foreach {name where} $edges {
  switch -- [lindex $where 0] {
    port {
      # the logic sees a port behind the buffers that the flow put on it
      set bterm [$block findBTerm [lindex $where 1]]
      set net [$bterm getNet]
      while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} break
        set load [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
        set net [[$load findITerm Y] getNet]
      }
    }
    pin {
      set net [[[find_inst [lindex $where 1]] findITerm [lindex $where 2]] getNet]
    }
    net {
      set net [find_net [lindex $where 1]]
    }
    constant {
      set value [lindex $where 1]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] ${prefix}tie$value]
      $tie setLocation {*}[[find_inst [lindex $registers 0]] getLocation]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}tie_net$value]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend cells [list ${prefix}tie$value TIE {}]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net in the database for $name ($where)"
  }
  dict set nets $name $net
}
dict for {name new_name} $cone_nets {
  dict set nets $name [odb::dbNet_create $block $new_name]
}

# a new cell is placed before it is connected: the incremental global router crashes on a pin of an
# unplaced cell. it starts on the first changed register and finds its own place further down.
set start [[find_inst [lindex $registers 0]] getLocation]
set added {}
foreach cell $cells {
  lassign $cell name master connections
  if {$master eq "TIE"} {
    lappend added $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$start
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend added $name
}

# changed registers take their new cones, and what only fed the old ones is swept
set dead {}
foreach {register root} $registers {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $root]
  lappend dead [$old getName]
  dict set touched [$old getName] 1
}
set removed {}
# nets go by name on the list, since one may be destroyed before its turn comes
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    if {![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} $master]} continue
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} {
      set used 1
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isInputSignal] && $other ne "NULL"} {
      lappend inputs [$other getName]
      dict set touched [$other getName] 1
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  lappend dead {*}$inputs
}
set file [open $reports/eco1_added.txt w]
foreach name $added {
  set inst [$block findInst $name]
  puts $file "$name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
}
close $file
set file [open $reports/eco1_removed.txt w]
foreach item [lsort -index 0 $removed] {
  puts $file [join $item " "]
}
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed"

# hold between the clock domains
# every path between clk and axi_clk keeps the hold margin at FF and SS, so that the two clock roots
# can drift apart by that much either way. delay cells go on the capture pins only.
set hold_target $::env(ECO_CROSSING_HOLD)
set hold_cells {}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach corner {FF SS} {
    foreach {pin slack} [crossing_hold $corner $hold_target] {
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
        dict set short $pin $slack
      }
    }
  }
  if {![dict size $short]} break
  dict for {pin slack} $short {
    set count [llength $hold_cells]
    set missing [expr {$hold_target - $slack}]
    set cell [expr {$missing > 12 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name ${prefix}hold$count -net_name ${prefix}hold_net$count
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    lappend hold_cells [list [get_full_name [get_cells -of_objects $driver]] $cell $pin [format %.1f $slack]]
  }
}
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set file [open $reports/eco1_hold_cells.txt w]
foreach item $hold_cells {
  puts $file [join $item " "]
}
close $file
puts "eco: [llength $hold_cells] delay cells between the clock domains"

# placement
# new cells start at the centre of what they connect to, and only they move in legalization
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || (![dict exists $before [$neighbour getName]] && $pass == 0)} continue
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [location_of $inst]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# routing of the touched nets only
foreach name $::env(ECO_REROUTE_NETS) {
  if {[find_net $name] eq "NULL"} {
    error "eco: no net $name to route again"
  }
  dict set touched [[find_net $name] getName] 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $moved cells moved, $rerouted nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

# With ECO1_ROUTE_ALL the wires of every other signal net are taken off too, and the router works from
# the guides as the release's route stage did, because routing the touched nets alone stopped again and
# again on DRT-1231 at pins of untouched nets that it ripped up (run 011).
if {$::env(ECO1_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr rerouted
      }
    }
  }
  puts "eco: every signal net routed again, $rerouted in all"
}

# A pin left without access point stops the router (DRT-1231), also on nets that were not touched. The
# wires of that pin's net and of every net with a pin on a cell within 2 um of the pin's cell are taken
# off, so that the router computes their access afresh, and the router runs again.
write_db $out/eco1_global.odb
set_thread_count $::env(ROUTE_THREADS)
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco1_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 4 || ![llength $pins]} {
    error "eco: detailed routing failed, $message"
  }
  set cleared {}
  foreach {match pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name for the pin without access point"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach neighbour [$block getInsts] {
      set other [$neighbour getBBox]
      if {[$other xMin] > $x1 || [$other xMax] < $x0 || [$other yMin] > $y1 || [$other yMax] < $y0} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set cleared [$net getName] 1
      }
    }
  }
  foreach name [dict keys $cleared] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: attempt [expr {$attempt + 1}] stopped on [expr {[llength $pins] / 2}] pins without access point, [dict size $cleared] nets around them routed again"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out/eco1_drc.odb
  error "eco: $violations violations after detailed routing"
}
set_thread_count $::env(THREADS)

# fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER.*_ASAP7_75t_(L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# extraction in a session of its own on a copy, as in the release's eco stage
write_db $out/eco1_extract.odb
set ::env(EXTRACT_NAME) eco1_extract
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
file delete $out/eco1_extract.odb
file rename -force $out/eco1_extract.spef $out/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/8_final.spef
}
report_slack $corners "eco 1, extracted" $summary

set report [open $summary a]
foreach corner {SS FF} {
  puts $report [format "  %s hold between clk and axi_clk %.1f ps" $corner [worst_crossing_hold $corner]]
}
foreach {register root} $registers {
  set pin [get_pins -of_objects [get_cells [escaped $register]] -filter "name == D"]
  puts $report [format "  %s setup at SS %.1f ps, hold at FF %.1f ps" $register \
    [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -scenes SS -path_delay max] 0] slack]] \
    [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -scenes FF -path_delay min] 0] slack]]]
}
puts $report "  cells added [llength $added], removed [llength $removed], delay cells [llength $hold_cells]"
puts $report "  cells resized 0, cells moved $moved, nets routed again $rerouted"
close $report
report_checks -path_delay min -group_path_count 10 -scenes FF -digits 1 > $reports/eco1_hold.txt
report_checks -path_delay max -group_path_count 10 -scenes SS -digits 1 > $reports/eco1_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.txt

# finished database, as the release's finish stage writes it
check_grid
finish_stage 8_final.odb
write_def $out/8_final.def
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M9 false} $out/8_final.png
puts [exec cat $summary]
