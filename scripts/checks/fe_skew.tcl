# Front-end code to forwarded-clock skew

source [file join [file dirname [info script]] load_timing.tcl]

# Common-path credit in ps: at the last pin that two clock paths share,
# half the early-to-late spread of each launching edge
proc common_credit {check clock first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  set pin [sta::find_pin $common]
  set credit 0.0
  foreach edge {rise fall} {
    set spread 0.0
    foreach transition {rise fall} {
      set late [arrival $check $pin $transition max $clock $edge clock]
      set early [arrival $check $pin $transition min $clock $edge clock]
      if {$late ne "" && $early ne ""} {
        set spread [expr {max($spread, $late - $early)}]
      }
    }
    set credit [expr {$credit + $spread / 2.0}]
  }
  return $credit
}

run_check fe_skew {
  set window 40.0
  open_summary $check [setting CHECK_LEVEL top]_[setting CHECK_CORNER ss]
  lassign [load_timing $check func] level corner design
  if {![info exists ::lane_clk_high_tolerance]} {
    fail $check "no lane_clk_high_tolerance in the func constraints"
  }
  set tolerance $::lane_clk_high_tolerance

  set indices {""}
  if {$level eq "top"} {
    set indices {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend indices $lane
    }
  }

  # Force a full timing update before reading arrivals
  worst_slack -max
  worst_slack -min
  progress $check "timing updated"

  puts "$check: d_clock = lane_clk fall to pi_fclk rise at its pin (propagated generated clock)"
  puts "$check: d_code = lane_clk rise to each fe_code rise and fall at its pin"
  puts "$check: low = early d_clock - late d_code - t, high = late d_clock - early d_code + t, with the"
  puts "$check: SDC's lane_clk high-time tolerance t = $tolerance ps and the"
  puts "$check: SDC's 5% derates; with credit for the clock path that code and clock share,"
  puts "$check: both must lie within +-$window ps (the figures without credit are printed too)"

  set failed 0
  foreach index $indices {
    set lane_clock lane_clk$index
    set forwarded pi_fclk$index
    set code [expr {$level eq "top" ? "fe${index}_code" : "fe_code"}]
    set label [string trim "lane $index"]
    foreach clock [list $lane_clock $forwarded] {
      if {[get_clocks -quiet $clock] eq ""} {
        fail $check "no clock $clock in the constraints"
      }
    }

    # Forwarded clock rising edge at its pin
    set pin [sta::find_pin $forwarded]
    if {$pin eq "NULL"} {
      fail $check "no port $forwarded"
    }
    set rise [edge_time $forwarded rise]
    foreach side {min max} {
      set time [arrival $check $pin rise $side $forwarded rise clock]
      if {$time eq ""} {
        fail $check "no propagated rising edge of $forwarded at its pin"
      }
      set clock_delay($side) [expr {$time - $rise}]
    }

    # Clock paths to the falling-edge toggle that makes the rising edge
    set toggles [all_registers -fall_clock $lane_clock -clock_pins]
    if {[llength $toggles] != 1} {
      fail $check "$lane_clock has [llength $toggles] falling-edge registers, where only the pi_fclk toggle is expected"
    }
    foreach side {min max} {
      set toggle_path($side) {}
      foreach transition {rise fall} {
        set found [arrival $check [lindex $toggles 0] $transition $side $lane_clock fall clock 1]
        if {$found ne ""} {
          set toggle_path($side) [lindex $found 1]
        }
      }
      if {![llength $toggle_path($side)]} {
        fail $check "no $lane_clock falling edge at [get_full_name [lindex $toggles 0]]"
      }
    }

    # Code edges, every bit rising and falling
    set launch [edge_time $lane_clock rise]
    set low ""
    set high ""
    set low_credited ""
    set high_credited ""
    for {set bit 0} {$bit < 8} {incr bit} {
      set port "$code\[$bit\]"
      set pin [sta::find_pin $port]
      if {$pin eq "NULL"} {
        fail $check "no port $port"
      }
      foreach transition {rise fall} {
        foreach side {max min} {
          set found [arrival $check $pin $transition $side $lane_clock rise data 1]
          if {$found eq ""} {
            fail $check "no $transition arrival at $port from $lane_clock"
          }
          lassign $found time route
          set delay [expr {$time - $launch}]
          if {$side eq "max"} {
            set figure [expr {$clock_delay(min) - $tolerance - $delay}]
            set credit [common_credit $check $lane_clock $route $toggle_path(min)]
            if {$low eq "" || $figure < [lindex $low 0]} {
              set low [list $figure "$port $transition"]
            }
            if {$low_credited eq "" || $figure + $credit < $low_credited} {
              set low_credited [expr {$figure + $credit}]
            }
          } else {
            set figure [expr {$clock_delay(max) + $tolerance - $delay}]
            set credit [common_credit $check $lane_clock $route $toggle_path(max)]
            if {$high eq "" || $figure > [lindex $high 0]} {
              set high [list $figure "$port $transition"]
            }
            if {$high_credited eq "" || $figure - $credit > $high_credited} {
              set high_credited [expr {$figure - $credit}]
            }
          }
        }
      }
    }
    lassign $low low_figure low_edge
    lassign $high high_figure high_edge
    set ok [expr {$low_credited >= -$window && $high_credited <= $window}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s: %-7s d_clock %.1f to %.1f ps, low %+.1f ps (%s), high %+.1f ps (%s)  %s" \
      $check $label $clock_delay(min) $clock_delay(max) $low_figure $low_edge $high_figure $high_edge \
      [expr {$ok ? "ok" : "OUT OF WINDOW"}]]
    puts [format "%s: %-7s with common-path credit: low %+.1f ps, high %+.1f ps" \
      $check $label $low_credited $high_credited]
    summary [format "%s low_ps %.1f high_ps %.1f credited_low_ps %.1f credited_high_ps %.1f %s" \
      [string map {" " ""} $label] $low_figure $high_figure $low_credited $high_credited [expr {$ok ? "ok" : "out"}]]
  }

  if {$failed} {
    fail $check "$failed of [llength $indices] lanes outside +-$window ps at $corner"
  }
  summary "PASS"
  puts "$check: PASS  every lane within +-$window ps at $corner"
}
