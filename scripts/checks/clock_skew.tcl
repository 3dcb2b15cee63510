# Clock skew and insertion delay at the registers

source [file join [file dirname [info script]] load_timing.tcl]

# Active transition at a register's clock pin, from its clock-to-output arc
proc active_transition {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# Early and late latency in ps of a clock's active edge at a clock pin
proc pin_latency {check pin clock transition} {
  set found {}
  foreach side {min max} {
    set value ""
    foreach edge {rise fall} {
      set time [arrival $check $pin $transition $side $clock $edge clock]
      if {$time ne ""} {
        set time [expr {$time - [edge_time $clock $edge]}]
        set value [expr {$value eq "" ? $time : [tcl::mathfunc::$side $value $time]}]
      }
    }
    if {$value eq ""} {
      fail $check "no propagated $clock edge at [get_full_name $pin]"
    }
    lappend found $value
  }
  return $found
}

run_check clock_skew {
  set insertion_limit 600.0
  open_summary $check [setting CHECK_LEVEL top]_[setting CHECK_CORNER ss]
  lassign [load_timing $check func] level corner design

  set limits {core_clk 100.0}
  if {$level eq "top"} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend limits lane_clk$lane 80.0
    }
  } else {
    lappend limits lane_clk 80.0
  }

  # Force a full timing update before reading arrivals
  worst_slack -max
  worst_slack -min
  progress $check "timing updated"

  puts "$check: arrival = latency of the active edge from the clock's port to a register clock pin,"
  puts "$check: midway between its early and late value (5% derates); skew = latest minus earliest"
  puts "$check: arrival over the clock's standard-cell flops, gated ones included, SRAMs apart;"
  puts "$check: insertion = latest late arrival, at most $insertion_limit ps"

  set failed 0
  dict for {clock limit} $limits {
    if {[get_clocks -quiet $clock] eq ""} {
      fail $check "no clock $clock in the constraints"
    }
    set registers 0
    set earliest ""
    set latest ""
    set insertion ""
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set transition [active_transition $pin]
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      set macro [expr {![string match asap7sc7p5t* [get_full_name [get_property $cell library]]]}]
      if {$transition eq "" && $macro} {
        continue
      }
      if {$transition eq ""} {
        fail $check "no clock-to-output arc at $name"
      }
      lassign [pin_latency $check $pin $clock $transition] early late
      set middle [expr {($early + $late) / 2.0}]
      if {$macro} {
        lappend macros $middle
        continue
      }
      if {$earliest eq "" || $middle < [lindex $earliest 0]} {
        set earliest [list $middle $name]
      }
      if {$latest eq "" || $middle > [lindex $latest 0]} {
        set latest [list $middle $name]
      }
      if {$insertion eq "" || $late > [lindex $insertion 0]} {
        set insertion [list $late $name]
      }
      incr registers
    }
    if {!$registers} {
      fail $check "$clock reaches no register"
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set ok [expr {$skew <= $limit && [lindex $insertion 0] <= $insertion_limit}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s: %-10s %5d registers, arrival %.1f to %.1f ps, skew %.1f ps (at most %.0f), insertion %.1f ps  %s" \
      $check $clock $registers [lindex $earliest 0] [lindex $latest 0] $skew $limit [lindex $insertion 0] \
      [expr {$ok ? "ok" : "OVER"}]]
    puts "$check: $clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {[llength $macros]} {
      puts [format "%s: %s also clocks %d SRAM pins, arrival %.1f to %.1f ps, left out of the skew" \
        $check $clock [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    summary [format "%s registers %d skew_ps %.1f insertion_ps %.1f %s" $clock $registers $skew [lindex $insertion 0] \
      [expr {$ok ? "ok" : "over"}]]
  }

  if {$failed} {
    fail $check "$failed clocks over their skew or insertion limit at $corner"
  }
  summary "PASS"
  puts "$check: PASS  every clock within its skew and insertion limits at $corner"
}
