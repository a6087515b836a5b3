# scan chain helpers shared by the stitch after global placement and the reorder after the clock tree

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# scan flip-flops whose D is reached from a net through buffers and inverters only
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# the second stage of each reset synchronizer by the name of its first stage. a chain places the
# second right after the first, so that no chain ends on a first stage.
proc synchronizer_followers {} {
  set block [ord::get_db_block]
  set follower {}
  foreach port {rst_n axi_rst_n} {
    foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
      set second [flops_fed_by [[$first findITerm QN] getNet]]
      if {[llength $second] != 1} {
        error "scan: [$first getName] drives [llength $second] flip-flops, one expected"
      }
      dict set follower [$first getName] [lindex $second 0]
    }
  }
  if {[dict size $follower] != 2} {
    error "scan: [dict size $follower] reset synchronizers found, 2 expected"
  }
  return $follower
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the scan input that a net reaches through buffers, as a list of the SI terminal and the net it sits
# on, or an empty list
proc next_scan_input {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $net]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: a chain forks after net [$net getName]"
  }
  return [lindex $found 0]
}

# the load that leads from a net to a port, through buffers: the port itself or the first buffer's
# input, or an empty string
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [port_load $output $port] ne ""} {
      return $iterm
    }
  }
  return ""
}

# the flip-flops of chain number index in shift order, the net that feeds the first and the load that
# carries the last one's output to scan_out
proc walk_chain {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  set flops {}
  set head ""
  while {1} {
    set next [next_scan_input $net]
    if {![llength $next]} break
    lassign $next iterm feeding
    if {$head eq ""} {
      set head $feeding
    }
    set inst [$iterm getInst]
    if {[llength $flops] > 100000 || $inst in $flops} {
      error "scan: chain $index loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: chain $index stops at [$inst getName], whose output is open"
    }
  }
  set tail [port_load $net $scan_out]
  if {$tail eq ""} {
    error "scan: chain $index is broken after [llength $flops] flip-flops"
  }
  list $flops $head $tail
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest neighbour walk through a list of instances from a point; returns the order and the end point
proc nearest_walk {insts from} {
  set points {}
  foreach inst $insts {
    dict set points $inst [location $inst]
  }
  set order {}
  while {[dict size $points]} {
    set best ""
    set best_distance 0
    dict for {inst point} $points {
      set d [distance $point $from]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    lappend order $best
    set from [dict get $points $best]
    dict unset points $best
  }
  list $order $from
}

# drop buffers whose output reaches nothing, and then the nets they leave open
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getBTerms]]} continue
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      if {[$output getSigType] ne "SIGNAL"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
  return $removed
}

# reorders each chain once the clock tree is built: the flip-flops on one leaf of the tree follow one
# another, so that a shift path rarely crosses from one leaf to another, where the skew between leaves
# would call for hold buffers. the leaves are visited in nearest neighbour order from the chain's
# input, and the flip-flops of each leaf likewise. a chain keeps its flip-flops, its ends and its port
# buffers; each synchronizer's second stage still follows its first.
proc reorder_chains {chains follower} {
  set block [ord::get_db_block]
  set seconds {}
  dict for {first second} $follower {
    lappend seconds $second
  }
  set crossings_before 0
  set crossings_after 0
  for {set index 0} {$index < $chains} {incr index} {
    lassign [walk_chain $index] flops head tail
    set leaves {}
    set previous ""
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
      if {$inst in $seconds} continue
      dict lappend leaves $leaf $inst
    }

    # leaves in nearest neighbour order of their centres
    set driver [lindex [$head getITerms] 0]
    foreach iterm [$head getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength [$head getBTerms]]} {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set from [location [$driver getInst]]
    }
    set centres {}
    dict for {leaf insts} $leaves {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [location $inst] px py
        incr x $px
        incr y $py
      }
      dict set centres $leaf [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }
    set order {}
    while {[dict size $centres]} {
      set best ""
      set best_distance 0
      dict for {leaf centre} $centres {
        set d [distance $centre $from]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
      lassign [nearest_walk [dict get $leaves $best] $from] walked from
      foreach inst $walked {
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} {
          lappend order [dict get $follower [$inst getName]]
        }
      }
      dict unset centres $best
    }
    if {[llength $order] != [llength $flops]} {
      error "scan: chain $index has [llength $flops] flip-flops, [llength $order] after reordering"
    }

    # connect in the new order
    set net $head
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }
    set previous ""
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_after
      }
      set previous $leaf
    }
  }
  set removed [remove_unloaded_buffers]
  puts "scan: shift paths from one clock leaf to another, $crossings_before before reordering and\
    $crossings_after after; $removed buffers left without a load removed"

  # each chain walks again from input to output, and ends on no synchronizer's first stage
  for {set index 0} {$index < $chains} {incr index} {
    set flops [lindex [walk_chain $index] 0]
    if {[dict exists $follower [[lindex $flops end] getName]]} {
      error "scan: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }
}
