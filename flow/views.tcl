source flow/common.tcl

set corner $::env(CORNER)
set top $::env(TOP)
set views $out/views
set written $out/views_model

switch $::env(VIEWS_STEP) {
  model {
    source flow/corners.tcl
    open_corners 8_final.odb [list $corner]
    set ::clock_tree_built 1

    # parasitics first, since the constraints pick their reference registers from the clock arrivals. the
    # platform has one set of extraction rules.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $views/${top}_$corner.spef
    read_spef $views/${top}_$corner.spef

    # write_timing_model folds the board driver of each input into every arc of the model, so the
    # constraints are read here without it. the top level times its own drivers.
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_constraints

    write_timing_model -library_name ${top}_$corner -cell_name $top $written/${top}_$corner.lib
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }

  margins {
    # the written model reads better than the flat block, so each port takes the difference of its group,
    # as the read-back of this database measured it, on its setup and hold tables and on its clock to
    # output arcs, late for setup and early for hold. the early arcs go into a library of their own, since
    # OpenSTA times a second arc between the same pins with the tables of the first.
    set file [open $written/measured/margins_$corner.dict]
    set margins [read $file]
    close $file

    set file [open $written/${top}_$corner.lib]
    set lines [split [read $file] \n]
    close $file

    foreach variant {late early} {
      set name [expr {$variant eq "late" ? "${top}_$corner" : "${top}_${corner}_early"}]
      set result {}
      set type ""
      set shift 0.0
      foreach line $lines {
        if {[regexp {^\s*library \(} $line]} {
          set line "library ($name) \{"
        } elseif {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
          set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\S*\) \{} $line -> kind]} {
          set shift 0.0
          switch -glob $type/$kind {
            setup_rising/*_constraint {
              set shift [dict get $margins max $pin]
            }
            hold_rising/*_constraint {
              set shift [dict get $margins min $pin]
            }
            rising_edge/cell_* {
              set shift [expr {$variant eq "late" ? [dict get $margins max $pin] : -[dict get $margins min $pin]}]
            }
          }
        } elseif {$shift != 0.0 && [regexp {^\s*values\(} $line]} {
          if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
            error "$pin: a table of more than one line, which this step does not shift: $line"
          }
          set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
          set line $head$numbers$tail
        }
        lappend result $line
      }
      set file [open $views/$name.lib w]
      puts -nonewline $file [join $result \n]
      close $file
      puts "views: $views/$name.lib"
    }
  }
}
