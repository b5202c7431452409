# patch_view MODEL TABLE VIEW
# Writes VIEW, the timing model MODEL (write_timing_model's Liberty) with
# each input's setup and hold constraints corrected by the required times in
# TABLE, and its setup constraints tabled by the edge at the input. TABLE
# holds, for each input, edge (rise, fall) and side (max, min), the required
# time in ps without derates, with them, and with them at each of the input
# edges that its header lists (views.tcl writes it):
#   setup: constraint + nominal max - derated max at each edge, a table over
#          constrained_pin_transition
#   hold:  constraint + derated min - nominal min
# Each input's max_transition is the largest edge, so that no top reads the
# table beyond its end.
# The model must be the table's: each input's nominal required time and its
# constraint add up to one amount, the period less the setup uncertainty for
# setup, and the hold uncertainty for hold; anything else stops with an
# error, as do inputs of the table without constraints and the reverse.
# Plain Tcl, so that tests/own_checks.mk can run it on small cases.
# Returns the summary lines.

proc patch_view { model table view } {
  # required times
  set nominal {}
  set derated {}
  set slow_edge {}
  set transitions {}
  set channel [open $table]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if { [regexp {^# input edges in ps:(.*)$} $row -> listed] } {
      set transitions [regexp -all -inline {\S+} $listed]
      foreach transition $transitions {
        if { ![string is double -strict $transition] || $transition <= 0 } {
          error "FLW-970 $table: not an input edge: $transition"
        }
      }
      if { [llength $transitions] < 2 || [lsort -real -unique $transitions] ne $transitions } {
        error "FLW-970 $table: the input edges must rise, at least two of them: $listed"
      }
    }
    if { $row eq "" || [string index $row 0] eq "#" } {
      continue
    }
    if { [llength $transitions] == 0 } {
      error "FLW-970 $table: a row before the list of input edges: $row"
    }
    set fields [split $row \t]
    if { [llength $fields] != 5 + [llength $transitions] } {
      error "FLW-970 $table: a row without [expr { 5 + [llength $transitions] }] fields: $row"
    }
    set slow_times [lassign $fields name edge side time derated_time]
    if { $edge ni {rise fall} || $side ni {max min} } {
      error "FLW-970 $table: no such edge or side: $row"
    }
    foreach value [list $time $derated_time {*}$slow_times] {
      if { ![string is double -strict $value] } {
        error "FLW-970 $table: not a number: $row"
      }
    }
    dict set nominal $name $edge,$side $time
    dict set derated $name $edge,$side $derated_time
    dict set slow_edge $name $edge,$side $slow_times
  }
  if { [dict size $nominal] == 0 } {
    error "FLW-970 $table has no required times"
  }

  # the model's constraints
  # {pin {setup,rise value setup,fall value hold,rise value hold,fall value}}
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set constraints {}
  set pin ""
  set check ""
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] } {
      set check ""
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
      set check ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check] } {
    } elseif { [regexp {^\s*timing_type\s*:} $line] } {
      set check ""
    } elseif { $check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template] } {
      if { $template ne "scalar" } {
        error "FLW-971 $model: $pin has a $check constraint by table $template, and only scalar ones are read"
      }
      set pending $check,$edge
    } elseif { $check ne "" && [info exists pending] && [regexp {^\s*values\("([^"]+)"\);} $line -> value] } {
      if { [dict exists $constraints $pin $pending] } {
        error "FLW-971 $model: $pin has two $pending constraints"
      }
      dict set constraints $pin $pending $value
      unset pending
    }
  }

  # one session
  set sums {setup {} hold {}}
  dict for {name values} $constraints {
    dict for {key value} $values {
      lassign [split $key ,] check edge
      set side [expr { $check eq "setup" ? "max" : "min" }]
      if { ![dict exists $nominal $name $edge,$side] } {
        error "FLW-961 the model has a $check constraint on $name ($edge), which the table does not time"
      }
      set required [dict get $nominal $name $edge,$side]
      dict lappend sums $check [expr { $check eq "setup" ? $value + $required : $value - $required }]
    }
  }
  dict for {name times} $nominal {
    dict for {key time} $times {
      lassign [split $key ,] edge side
      set check [expr { $side eq "max" ? "setup" : "hold" }]
      if { ![dict exists $constraints $name $check,$edge] } {
        error "FLW-962 the table times $name ($edge, $side), which has no $check constraint in the model"
      }
    }
  }
  foreach check {setup hold} {
    set values [dict get $sums $check]
    if { [llength $values] == 0 } {
      error "FLW-963 the model has no $check constraint"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if { $high - $low > 0.05 } {
      error [format "FLW-964 the model's %s constraints and the table's required times differ by up to %.3f ps" \
        $check [expr { $high - $low }]]
    }
  }

  # corrected constraints
  set corrected {}
  set added {hold {}}
  dict for {name values} $constraints {
    dict for {key value} $values {
      lassign [split $key ,] check edge
      if { $check eq "setup" } {
        set row {}
        foreach slow_time [dict get $slow_edge $name $edge,max] {
          set delta [expr { [dict get $nominal $name $edge,max] - $slow_time }]
          lappend row [format %.5f [expr { $value + $delta }]]
          dict lappend added $check,[llength $row] $delta
        }
        dict set corrected $name $key [join $row ", "]
      } else {
        set delta [expr { [dict get $derated $name $edge,min] - [dict get $nominal $name $edge,min] }]
        dict set corrected $name $key [format %.5f [expr { $value + $delta }]]
        dict lappend added $check $delta
      }
    }
  }

  # the view
  set result {}
  set pin ""
  set check ""
  set patched 0
  set limited {}
  set template ""
  foreach line $lines {
    if { $template eq "" && [regexp {^(\s*)(lu_table_template|type|cell)\s*\(} $line -> indent] } {
      set template ogm_input_edge
      lappend result "${indent}lu_table_template($template) \{"
      lappend result "${indent}  variable_1 : constrained_pin_transition;"
      lappend result "${indent}  index_1(\"[join [lmap transition $transitions { format %.5f $transition }] {, }]\");"
      lappend result "${indent}\}"
    }
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] } {
      set check ""
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
      set check ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check] } {
    } elseif { [regexp {^\s*timing_type\s*:} $line] } {
      set check ""
    } elseif { $check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest] } {
      set pending $check,$edge
      if { $check eq "setup" } {
        if { $template eq "" } {
          error "FLW-965 $model: a constraint before the library's templates"
        }
        set line "$indent${edge}_constraint($template)$rest"
      }
    } elseif { $check ne "" && [info exists pending] && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value] } {
      set line [format {%svalues("%s");} $indent [dict get $corrected $pin $pending]]
      unset pending
      incr patched
    }
    lappend result $line
    if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [dict exists $nominal $pin] } {
      if { $pin in $limited } {
        error "FLW-965 $model: $pin gives its direction twice"
      }
      lappend result [format {%smax_transition : %.1f;} $indent [lindex $transitions end]]
      lappend limited $pin
    }
  }
  set expected 0
  dict for {name values} $constraints {
    incr expected [dict size $values]
  }
  if { $patched != $expected || [llength $limited] != [dict size $nominal] } {
    error "FLW-965 patched $patched of $expected constraints and limited [llength $limited] of [dict size $nominal] inputs"
  }
  set channel [open $view w]
  puts -nonewline $channel [join $result \n]
  close $channel

  set summary {}
  foreach transition $transitions {
    set values [dict get $added setup,[expr { [lsearch -exact $transitions $transition] + 1 }]]
    lappend summary [format "setup of %d input constraints at a %s ps edge raised by %.1f ps on average, %.1f ps at most, %.1f at least" \
      [llength $values] $transition [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
  }
  set values [dict get $added hold]
  lappend summary [format "hold of %d input constraints raised by %.1f ps on average, %.1f ps at most, %.1f at least" \
    [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
  lappend summary [format "max_transition %.1f ps on %d inputs" [lindex $transitions end] [llength $limited]]
  return $summary
}
