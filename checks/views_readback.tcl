source flow/common.tcl

set part $::env(READBACK_PART)
set results $::env(READBACK_OUT)
set views $out/views
set top $::env(TOP)
set clocks {clk axi_clk}
set better_allowed 1.0

proc save {name values} {
  global results
  set file [open $results/$name.dict w]
  puts $file $values
  close $file
}

proc load {name} {
  global results
  if {![file exists $results/$name.dict]} {
    error "no result $name, its run failed or did not run"
  }
  set file [open $results/$name.dict]
  set values [read $file]
  close $file
  return $values
}

# the paths of a search are read out first, since a pin property query frees them
proc path_ends {args} {
  set ends {}
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -sort_by_slack] {
    set path [$end path]
    regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> launch
    set capture [$end target_clk]
    set capture [expr {$capture in {"" NULL} ? "none" : [sta::get_name $capture]}]
    lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
      [lmap pin [lreverse [$path pins]] {get_full_name $pin}] $launch $capture [$end is_path_delay] \
      [sta::time_sta_ui [$path arrival]]]
  }
  return $ends
}

# a path lists its clock network too, and starts at the last pin of it, or else at an input
proc start_of {pins} {
  set start [lindex $pins 0]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_property $pin clocks]]} {
      set start $name
    }
  }
  return $start
}

# worst slack of each port path group, by the clock that the budget of the port counts from. a bound
# set by set_max_delay has no clock and is kept as its own group.
proc port_slacks {side {each_input 0}} {
  set found {}
  foreach end [path_ends -from [all_inputs -no_clocks] -path_delay $side] {
    lassign $end slack pin pins launch capture bound
    set group [expr {[get_ports -quiet $pin] ne "" ? "in2out" : "in2reg"}]
    set clock [expr {$bound ? "bound" : $launch}]
    record found $group $clock $slack [lindex $pins 0] $pin
    record_port found [lindex $pins 0] $group $clock $slack
  }

  # an input that starts no register's worst path is timed on its own
  if {$each_input} {
    foreach port [all_inputs -no_clocks] {
      if {[dict exists $found ports [get_full_name $port]]} continue
      foreach end [path_ends -from $port -path_delay $side] {
        lassign $end slack pin pins launch capture bound
        set group [expr {[get_ports -quiet $pin] ne "" ? "in2out" : "in2reg"}]
        record_port found [lindex $pins 0] $group [expr {$bound ? "bound" : $launch}] $slack
      }
    }
  }
  foreach end [path_ends -to [all_outputs] -path_delay $side] {
    lassign $end slack pin pins launch capture bound arrival
    set start [start_of $pins]
    if {[get_ports -quiet $start] ne ""} continue
    record found reg2out $capture $slack $start $pin $arrival
    record_port found $pin reg2out $capture $slack
  }
  return $found
}

# group and worst slack of each port, under the key ports, which no group takes as a name
proc record_port {var port group clock slack} {
  upvar $var found
  if {[dict exists $found ports $port] && [lindex [dict get $found ports $port] 2] <= $slack} return
  dict set found ports $port [list $group $clock $slack]
}

# earliest and latest rising edge at the registers and, apart, at the SRAM clock pins
proc sink_latencies {} {
  set macros [::clock_arrival::macros]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "sram" : "registers"}]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 2] ne "rise"} continue
        set clock [lindex $key 0]
        set time [sta::time_sta_ui $time]
        if {![dict exists $found $kind $clock $side] ||
            ($side eq "min" ? $time < [dict get $found $kind $clock $side] : $time > [dict get $found $kind $clock $side])} {
          dict set found $kind $clock $side $time
        }
      }
    }
  }
  return $found
}

# early and late arrival of the rising edge at the register that each clock's budgets count from
proc reference_arrivals {} {
  set found {}
  foreach {name pin} [array get ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    dict set found $clock pin $label
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          dict set found $clock $side [sta::time_sta_ui $time]
        }
      }
    }
  }
  return $found
}

# port slacks as the constraints give them, then with no derate at all, since the model holds its
# timing checks without derates
proc port_timing {part} {
  global results corner
  foreach state {derated underated} {
    if {$state eq "underated"} {
      unset_timing_derate
    }
    set each_input [expr {$part eq "flat" && $state eq "derated"}]
    set values [dict create max [port_slacks max $each_input] min [port_slacks min $each_input]]
    if {$part eq "flat"} {
      dict set values reference [reference_arrivals]
      dict set values sinks [sink_latencies]
    }
    report_worst $values $results/paths_${part}_${state}_$corner.txt
    dict set found $state $values
  }
  return $found
}

# the worst path of each group in full, for the reasons behind a difference
proc report_worst {values file} {
  utl::teeStringBegin
  foreach side {max min} {
    dict for {group clocks} [dict get $values $side] {
      if {$group eq "ports"} continue
      dict for {clock worst} $clocks {
        lassign $worst slack start end
        puts "$group $clock $side"
        set from [expr {[get_ports -quiet $start] ne "" ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[get_ports -quiet $end] ne "" ? [get_ports $end] : [get_pins $end]}]
        report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -digits 2
      }
    }
  }
  set text [utl::teeStringEnd]
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc record {var group clock slack start end {arrival ""}} {
  upvar $var found
  if {[dict exists $found $group $clock] && [lindex [dict get $found $group $clock] 0] <= $slack} return
  dict set found $group $clock [list $slack $start $end $arrival]
}

proc groups {values group} {
  return [expr {[dict exists $values $group] ? [dict keys [dict get $values $group]] : {}}]
}

# the model's slack moved by the arrival at the reference register that the flat timing used, since the
# flat budgets count from that register and the model's from the clock edge at the pin. the difference
# is the moved model slack less the flat slack.
proc compare {flat model state side group clock} {
  lassign [dict get $flat $state $side $group $clock] flat_slack start end
  set model_slack [lindex [dict get $model $state $side $group $clock] 0]
  set shift [reference_shift $flat $state $side $group $clock]
  set adjusted [expr {$model_slack + $shift}]
  return [list $flat_slack $model_slack $shift $adjusted [expr {$adjusted - $flat_slack}] $start $end]
}

proc reference_shift {flat state side group clock} {
  if {$clock eq "bound"} {
    return 0.0
  }
  set shift [dict get $flat $state reference $clock $side]
  return [expr {($group eq "in2reg") == ($side eq "max") ? -$shift : $shift}]
}

# the same for each port that both views time
proc port_differences {flat model side} {
  set found [dict get $flat derated $side ports]
  set differences {}
  dict for {port entry} [dict get $model derated $side ports] {
    if {![dict exists $found $port]} continue
    lassign $entry group clock slack
    set shift [reference_shift $flat derated $side $group $clock]
    dict set differences $port [expr {$slack + $shift - [lindex [dict get $found $port] 2]}]
  }
  return $differences
}

# earliest and latest arrival of a rising clock edge at the sinks, from the latency report
proc clock_latencies {} {
  utl::teeStringBegin
  report_clock_latency -include_internal_latency -digits 3
  set text [utl::teeStringEnd]
  set found {}
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> earliest latest]} {
      dict set found $clock [list $earliest $latest]
    }
  }
  foreach clock $::clocks {
    if {![dict exists $found $clock]} {
      error "no latency of $clock in the report:\n$text"
    }
  }
  return [list $found $text]
}

switch $part {
  flat {
    # flat block, the extracted parasitics of the hand-off set and the func constraints
    set corner $::env(CORNER)
    source flow/corners.tcl
    open_corners 8_final.odb [list $corner]
    set ::clock_tree_built 1
    read_spef $views/${top}_$corner.spef
    read_constraints

    set values [dict create corner $corner]
    foreach clock $clocks {
      dict set values mean $clock [mean_clock_arrival $clock]
    }
    lassign [clock_latencies] latency text
    dict set values latency $latency
    puts $text
    set values [dict merge $values [port_timing flat]]
    save flat_$corner $values
  }

  model {
    # the block as one cell of its Liberty model, in a wrapper with the same ports. the database
    # takes the cell from the abstract.
    set corner $::env(CORNER)
    read_lef $kit/tech.lef
    read_lef $views/$top.lef
    suppress_message STA 1212
    foreach vt {LVT SLVT RVT} {
      foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
        read_liberty $lib
      }
    }
    read_liberty $kit/fakeram7_128x64.lib

    # the late model for setup and the early one, where there is one, for hold
    set libraries [expr {[info exists ::env(READBACK_LIBS)] ? $::env(READBACK_LIBS) : $views}]
    set late $libraries/${top}_$corner.lib
    set early $libraries/${top}_${corner}_early.lib
    if {[file exists $early]} {
      read_liberty -max $late
      read_liberty -min $early
      set models [list $late $early]
    } else {
      read_liberty $late
      set models [list $late]
    }

    set netlist [open $views/$top.v]
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
      } elseif {[llength $declarations]} {
        break
      }
    }
    close $netlist
    set names [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}]
    set wrapper [open $results/wrapper_$corner.v w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $top u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $results/wrapper_$corner.v
    link_design ${top}_wrapper

    # the func constraints as they stand, with propagated clocks, since with ideal ones the timer takes the
    # clock tree inside the model off its arcs. with no register in sight every budget counts from the
    # clock edge at the pin.
    set ::clock_tree_built 1
    read_constraints

    set values [dict create corner $corner models $models]
    lassign [clock_latencies] latency text
    dict set values latency $latency
    puts $text
    dict set values cells [llength [get_cells *]]
    set values [dict merge $values [port_timing model]]
    save model_$corner $values
  }

  abstract {
    # the abstract on its own, placed at the origin of a die of its size
    read_lef $kit/tech.lef
    read_lef $views/$top.lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      error "the abstract has no macro $top"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
    set block [odb::dbBlock_create $chip readback]
    $block setDieArea [odb::Rect "" 0 0 [$master getWidth] [$master getHeight]]
    set inst [odb::dbInst_create $block $master u_block]
    $inst setOrigin 0 0
    $inst setPlacementStatus FIRM

    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set values [dict create width $width height $height class [$master getType]]
    set problems {}

    # every signal pin with its edge and its centre along the edge
    set edges {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [lsort -unique [lmap mpin [$mterm getMPins] {
          join [lsort -unique [lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]]
        }]]
        continue
      }
      set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
      if {![llength $boxes]} {
        lappend problems "$name has no shape"
        continue
      }
      set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set upper [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      set x [expr {($left + $right) / 2.0 / $dbu}]
      set y [expr {($bottom + $upper) / 2.0 / $dbu}]
      if {$upper == [$master getHeight]} {
        set edge north
      } elseif {$bottom == 0} {
        set edge south
      } elseif {$left == 0} {
        set edge west
      } elseif {$right == [$master getWidth]} {
        set edge east
      } else {
        set edge none
        lappend problems "$name is not on the die edge"
      }
      dict set edges $name [list $edge $x $y [[[lindex $boxes 0] getTechLayer] getName]]
    }
    dict set values pins [dict size $edges]
    dict set values supplies $supplies
    foreach side {north south west east} {
      dict set values count $side [llength [lsearch -all -index 0 [dict values $edges] $side]]
    }
    set layers {}
    foreach entry [dict values $edges] {
      dict incr layers "[lindex $entry 0] [lindex $entry 3]"
    }
    dict set values layers $layers

    # the pin-order files, west to east, with the x of each pin centre
    foreach side {north south} {
      set file [open $::env(READBACK_PINS)/${top}_$side.txt]
      set listed {}
      while {[gets $file line] >= 0} {
        if {[llength $line] != 2} {
          lappend problems "$side order has a line that is not a name and an x: $line"
          continue
        }
        lassign $line name x
        lappend listed $name
        if {![dict exists $edges $name]} {
          lappend problems "$side order names $name, which the abstract lacks"
          continue
        }
        lassign [dict get $edges $name] edge at
        if {$edge ne $side} {
          lappend problems "$name is on the $edge edge, the $side order lists it"
        } elseif {abs($at - $x) > 0.0005} {
          lappend problems [format "%s is at x %.3f, the %s order gives %.3f" $name $at $side $x]
        }
      }
      close $file
      set placed [lmap entry [lsort -real -index 1 [lmap {name entry} $edges {
        if {[lindex $entry 0] ne $side} continue
        list $name [lindex $entry 1]
      }]] {lindex $entry 0}]
      if {$placed ne $listed} {
        set first [lsearch -exact -not [lmap a $placed b $listed {expr {$a eq $b}}] 1]
        lappend problems "the $side order differs from the abstract from place $first on,\
          [llength $listed] listed and [llength $placed] on the edge"
      }
      dict set values listed $side [llength $listed]
    }
    dict set values problems $problems
    save abstract $values
    foreach problem $problems {
      puts "FAIL abstract: $problem"
    }
    if {[llength $problems]} {
      exit 1
    }
  }

  margins {
    # margins for the hand-off model of one corner, rounded up to 0.1 ps, where the model reads better than
    # the flat block: each port takes the difference of its group, or its own where that is larger. the
    # top level derates the clock to output arcs, so their margin is divided by the derate, taken from the
    # arrival of the worst path with and without the derates.
    set corner $::env(CORNER)
    set flat [load flat_$corner]
    set model [load model_$corner]
    set margins [dict create max {} min {}]
    set lines {}
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set modelled [dict get $model derated $side]
      set own [port_differences $flat $model $side]
      foreach key [lsort -unique [lmap entry [dict values [dict get $modelled ports]] {lrange $entry 0 1}]] {
        lassign $key group clock
        if {![dict exists $flat derated $side $group $clock]} {
          error "$check $group $clock: in the model only"
        }
        set difference($key) [lindex [compare $flat $model derated $side $group $clock] 4]
        set derate($key) 1.0
        if {$group eq "reg2out"} {
          set derate($key) [expr {[lindex [dict get $modelled $group $clock] 3] /
                                  [lindex [dict get $model underated $side $group $clock] 3]}]
        }
        set ports($key) {}
      }
      dict for {port entry} [dict get $modelled ports] {
        set key [lrange $entry 0 1]
        set difference_of_port $difference($key)
        if {[dict exists $own $port]} {
          set difference_of_port [expr {max($difference_of_port, [dict get $own $port])}]
        }
        set margin [expr {max(0.0, ceil($difference_of_port / $derate($key) * 10.0) / 10.0)}]
        dict set margins $side $port $margin
        lappend ports($key) $margin
      }
      foreach key [lsort [array names ports]] {
        set values [lsort -real $ports($key)]
        lappend lines [format "%s %-5s %-7s %-7s difference %7.1f ps, derate %.3f, margins %6.1f to %6.1f ps, %d ports" \
          $corner $check {*}$key $difference($key) $derate($key) [lindex $values 0] [lindex $values end] [llength $values]]
      }
      array unset ports
    }
    save margins_$corner $margins
    puts [join $lines \n]
  }

  report {
    set failures {}
    set lines [list "views of $out/8_final.odb in $views" ""]
    set corners {SS TT FF}

    # abstract
    if {[catch {load abstract} abstract]} {
      lappend failures "abstract: $abstract"
    } else {
      lappend lines "abstract" \
        [format "  %s, %.3f x %.3f um, %d signal pins" [dict get $abstract class] \
          [dict get $abstract width] [dict get $abstract height] [dict get $abstract pins]]
      foreach side {north south west east} {
        set layers {}
        dict for {key count} [dict get $abstract layers] {
          if {[lindex $key 0] eq $side} {
            lappend layers "[lindex $key 1] $count"
          }
        }
        lappend lines [format "  %-5s %4d pins (%s)" $side [dict get $abstract count $side] [join $layers {, }]]
      }
      dict for {name layers} [dict get $abstract supplies] {
        lappend lines "  supply $name on [join $layers {, }]"
      }
      foreach problem [dict get $abstract problems] {
        lappend failures "abstract: $problem"
      }
      lappend lines "  pin edges and pin orders: [llength [dict get $abstract problems]] problems"
    }

    set flat {}
    set model {}
    foreach corner $corners {
      foreach part {flat model} {
        if {[catch {load ${part}_$corner} values]} {
          lappend failures "$part $corner: $values"
        } else {
          dict set $part $corner $values
        }
      }
    }

    # clock insertion delay
    lappend lines "" "clock insertion delay, rising edge (ps)" \
      "  the flat range covers every sink, the SRAM clock pins too, with the derates, and then the" \
      "  registers alone with no derate, as the model was written" \
      [format "  %-6s %-7s %9s %9s %9s %9s %9s %9s %9s" corner clock "model min" "model max" \
        "flat min" "flat max" "no derate" "no derate" "flat mean"]
    foreach corner $corners {
      if {![dict exists $flat $corner] || ![dict exists $model $corner]} continue
      foreach clock $clocks {
        lassign [dict get $model $corner latency $clock] model_min model_max
        lassign [dict get $flat $corner latency $clock] flat_min flat_max
        lappend lines [format "  %-6s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $clock \
          $model_min $model_max $flat_min $flat_max \
          [dict get $flat $corner underated sinks registers $clock min] \
          [dict get $flat $corner underated sinks registers $clock max] [dict get $flat $corner mean $clock]]
      }
    }

    # port slacks. a top level times the block from the model, so the model must read no better than
    # the flat block in any group.
    lappend lines "" "port slacks, func (ps)" \
      [format "  %-6s %-5s %-7s %-7s %9s %9s %9s %9s %9s %9s  %s" corner check group clock flat model \
        reference adjusted difference underated "worst flat path"]
    set largest ""
    foreach corner $corners {
      if {![dict exists $flat $corner] || ![dict exists $model $corner]} continue
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set found [dict get $flat $corner derated $side]
        set modelled [dict get $model $corner derated $side]
        foreach group {in2reg reg2out in2out} {
          foreach clock [lsort -unique [concat [groups $found $group] [groups $modelled $group]]] {
            if {![dict exists $found $group $clock] || ![dict exists $modelled $group $clock]} {
              lappend failures "timing $corner $check $group $clock: in one view only"
              continue
            }
            lassign [compare [dict get $flat $corner] [dict get $model $corner] derated $side $group $clock] \
              flat_slack model_slack shift adjusted difference start end
            set underated [lindex [compare [dict get $flat $corner] [dict get $model $corner] underated \
              $side $group $clock] 4]
            lappend lines [format "  %-6s %-5s %-7s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" \
              $corner $check $group $clock $flat_slack $model_slack $shift $adjusted \
              $difference $underated $start $end]
            if {$largest eq "" || $difference > [lindex $largest 0]} {
              set largest [list $difference $corner $check $group $clock]
            }
            if {($flat_slack < 0) != ($adjusted < 0)} {
              lappend failures "timing $corner $check $group $clock: flat $flat_slack ps, model $adjusted ps"
            }
            if {$difference > $::better_allowed} {
              lappend failures [format "timing %s %s %s %s: the model reads %.1f ps better than the flat block" \
                $corner $check $group $clock $difference]
            }
          }
        }
      }
    }
    if {$largest ne ""} {
      lappend lines [format "  model less flat at most %.1f ps (%s %s %s %s), allowed %.1f ps" {*}$largest \
        $::better_allowed]
    }

    # each port on its own
    lappend lines "" "ports, func (ps)" \
      [format "  %-6s %-5s %8s %10s %9s  %s" corner check compared "not timed" "worst" "port"]
    foreach corner $corners {
      if {![dict exists $flat $corner] || ![dict exists $model $corner]} continue
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set differences [port_differences [dict get $flat $corner] [dict get $model $corner] $side]
        if {![dict size $differences]} {
          lappend failures "timing $corner $check: no port timed in both views"
          continue
        }
        lassign [lsort -stride 2 -index 1 -real -decreasing $differences] port worst
        set better [llength [lmap {name difference} $differences {
          if {$difference <= $::better_allowed} continue
          set name
        }]]
        lappend lines [format "  %-6s %-5s %8d %10d %9.1f  %s" $corner $check [dict size $differences] \
          [expr {[dict size [dict get $model $corner derated $side ports]] - [dict size $differences]}] $worst $port]
        if {$better} {
          lappend failures [format "timing %s %s: %d ports read better than the flat block by more than %.1f ps, %s by %.1f ps" \
            $corner $check $better $::better_allowed $port $worst]
        }
      }
    }

    # the hand-off set holds a late and an early model at each corner
    dict for {corner values} $model {
      if {[llength [dict get $values models]] != 2} {
        lappend failures "model $corner: no early model beside [dict get $values models]"
      }
    }

    set through 0
    foreach part {flat model} {
      dict for {corner values} [set $part] {
        foreach state {derated underated} {
          foreach side {max min} {
            incr through [llength [groups [dict get $values $state $side] in2out]]
          }
        }
      }
    }
    lappend lines "  port to port: [expr {$through ? "paths found, see the in2out rows" : "no path in either view"}]" ""
    foreach failure $failures {
      lappend lines "FAIL $failure"
    }
    lappend lines [expr {[llength $failures] ? "views read-back FAIL, problems: [llength $failures]" : "views read-back PASS"}]
    set file [open $results/report.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    if {[llength $failures]} {
      exit 1
    }
  }

  default {
    error "unknown part $part"
  }
}
