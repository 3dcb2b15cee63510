# Flat setup and hold of one mode and corner

source [file join [file dirname [info script]] load_timing.tcl]

run_check flat_timing {
  set mode [setting CHECK_MODE func]
  set tag [setting CHECK_LEVEL top]_${mode}_[setting CHECK_CORNER ss]
  open_summary $check $tag
  if {$mode ni {func shift}} {
    fail $check "CHECK_MODE $mode is neither func nor shift"
  }
  lassign [load_timing $check $mode] level corner design

  # Bound each lane's own crossings as its constraints do
  # The lane's code FIFO, slip counters and reset synchronizers cross
  # between core_clk and lane_clk inside the lane, which the top's
  # constraints never see.
  if {$level eq "top"} {
    for {set lane 0} {$lane < $::lanes} {incr lane} {
      foreach {from to} [list core_clk lane_clk$lane lane_clk$lane core_clk] {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }

  # Slack of both sides
  progress $check "timing $design, mode $mode, corner $corner"
  set failed 0
  foreach side {max min} name {setup hold} {
    set worst [worst_slack -$side]
    if {abs($worst) >= 1e29} {
      fail $check "no constrained $name path in $mode at $corner"
    }
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    set line [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $name $worst $total $count]
    puts "$check: $tag $line"
    summary "$name wns_ps [format %.1f $worst] tns_ps [format %.1f $total] failing_endpoints $count"
    if {$worst < 0} {
      incr failed
    }
  }

  # List the worst endpoints and keep the worst path of each group in full
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format end
  }
  set paths [file join [file dirname $summary_file] ${check}_$tag.rpt]
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
  puts "$check: worst setup and hold path of each group in $paths"

  if {$failed} {
    fail $check "negative slack in $mode at $corner"
  }
  summary "PASS"
  puts "$check: PASS  no negative setup or hold slack in $mode at $corner"
}
