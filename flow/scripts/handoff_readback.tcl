# Read-back of the top's hand-off as its receiver reads it

source [file join [file dirname [info script]] handoff_setup.tcl]

# Run check_setup into a report and return its faults
proc setup_faults {check report} {
  set clean [check_setup -verbose > $report]
  set file [open $report]
  set text [read $file]
  close $file
  set faults {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\s+\S} $line]} {
      continue
    }
    if {![regexp {^(?:Warning|Error): There (?:is|are) (\d+ .*)\.$} $line -> fault]} {
      fail $check "unparsed line in check_setup: $line"
    }
    lappend faults $fault
  }
  if {!$clean && ![llength $faults]} {
    fail $check "check_setup failed without a reason (see $report)"
  }
  return $faults
}

run_check readback {
  set tool [expr {[llength [info commands ::ord::get_db]] ? "openroad" : "sta"}]
  set mode [setting HANDOFF_MODE]
  set corner [setting HANDOFF_CORNER]
  if {$mode ni {func shift}} {
    fail $check "HANDOFF_MODE $mode is neither func nor shift"
  }
  if {$corner ni {ss tt ff}} {
    fail $check "HANDOFF_CORNER $corner is none of ss, tt and ff"
  }
  set top [setting HANDOFF_TOP_DIR]
  set lane [setting HANDOFF_LANE_DIR]
  set netlist [setting HANDOFF_NETLIST $top/jitter_canceller.v]
  set spef $top/jitter_canceller.spef
  set sdc [setting HANDOFF_READBACK_SDC $top/jitter_canceller_$mode.sdc]
  set tag ${tool}_${mode}_$corner
  open_summary $check $tag
  require_file $check $netlist "top netlist"
  require_file $check $spef "top SPEF"
  require_file $check $sdc "hand-off SDC"
  progress $check "$tool, mode $mode, corner $corner"

  # Kit Liberty and the lane's hand-off Liberty
  if {$tool eq "openroad"} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file [corner_libs $check $corner top $lane] {
    read_liberty $file
  }
  if {$tool eq "openroad"} {
    foreach file [physical_lefs $check top $lane/canceller_lane.lef] {
      read_lef $file
    }
  }

  # Link, with every instance resolved to a cell
  progress $check "reading $netlist"
  set messages [quiet_or_fail $check "read_verilog" { read_verilog $netlist }]
  # OpenSTA returns 0 on a failed link, and OpenROAD raises an error
  lappend messages {*}[quiet_or_fail $check "link_design" {
    if {[link_design jitter_canceller] eq "0"} {
      error "jitter_canceller does not link"
    }
  }]
  if {[llength $messages]} {
    fail $check "netlist read with [llength $messages] messages, first: [lindex $messages 0]"
  }
  set missing {}
  set count 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      lappend missing "[get_full_name $instance] ([get_property $instance ref_name], a module)"
    } elseif {[get_property $instance liberty_cell] in {"" NULL}} {
      lappend missing "[get_full_name $instance] ([get_property $instance ref_name])"
    }
    incr count
  }
  if {[llength $missing]} {
    fail $check "[llength $missing] of $count instances without a Liberty cell, first: [lindex $missing 0]"
  }
  for {set index 0} {$index < 8} {incr index} {
    set instance [get_cells -quiet u_lane$index]
    if {$instance eq "" || [get_property $instance ref_name] ne "canceller_lane"} {
      fail $check "u_lane$index is not an instance of canceller_lane"
    }
  }
  if {$tool eq "openroad"} {
    foreach instance [[ord::get_db_block] getInsts] {
      if {[[$instance getMaster] getName] eq "canceller_lane" && ![[$instance getMaster] isBlock]} {
        fail $check "[$instance getName] has no block abstract"
      }
    }
  }
  puts "$check: ok    $count instances, each with a Liberty cell"
  summary "instances $count"

  # Parasitics and the mode's constraints
  progress $check "reading $spef"
  set messages [quiet_or_fail $check "read_spef" { read_spef $spef }]
  if {[llength $messages]} {
    fail $check "SPEF read with [llength $messages] messages, first: [lindex $messages 0]"
  }
  progress $check "reading $sdc"
  set messages [quiet_or_fail $check "read_sdc" { read_sdc $sdc }]
  if {[llength $messages]} {
    fail $check "every SDC object found: [llength $messages] messages, first: [lindex $messages 0]"
  }
  puts "$check: ok    every SDC object found"

  # Unconstrained endpoints and the other setup faults
  set report [file join [file dirname $::summary_file] readback_check_setup_$tag.txt]
  set faults [setup_faults $check $report]
  set unconstrained 0
  set others {}
  foreach fault $faults {
    if {![regexp {^(\d+) unconstrained endpoints?$} $fault -> unconstrained]} {
      lappend others $fault
    }
  }
  if {[llength $others] || ($mode eq "func" && [llength $faults])} {
    fail $check "check_setup: [join $faults {, }] (see $report)"
  }
  if {$mode eq "func"} {
    puts "$check: ok    check_setup finds no unconstrained endpoint, missing port delay, unclocked register or loop"
  } else {
    puts "$check: ok    check_setup finds no missing port delay, unclocked register or loop, and $unconstrained unconstrained endpoints"
    summary "unconstrained endpoints $unconstrained"
  }

  # Recheck shift mode with the clock gates open
  # OpenSTA drops an ICG's unconditional CLK to GCLK arc, its only rising one, once
  # SE at 1 makes the ENA+(!ENA*SE) arc's condition true. Holding SE at 0 in this
  # session alone gives the arc back, and every endpoint must then be constrained.
  if {$mode eq "shift"} {
    set gates {}
    foreach instance [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
      set pin [get_pins [get_full_name $instance]/SE]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend gates [get_full_name $pin]
      }
    }
    progress $check "holding SE at 0 on [llength $gates] clock gates"

    # Propagate the constants here, so that their warnings are caught
    set messages [quiet_or_fail $check "set_case_analysis" {
      foreach pin $gates {
        set_case_analysis 0 [get_pins $pin]
      }
      foreach pin $gates {
        sta::pin_sim_logic_value [get_pins $pin]
      }
    }]

    # Expect one conflict warning for each gate and no other message
    set expected $gates
    foreach message $messages {
      set index -1
      if {[regexp {1521.* differs from constraint value of 0 on pin (\S+)\.$} $message -> pin]} {
        set index [lsearch -exact $expected $pin]
      }
      if {$index < 0} {
        fail $check "unexpected message at the clock gates: $message"
      }
      set expected [lreplace $expected $index $index]
    }
    if {[llength $expected]} {
      fail $check "no constant conflict reported at [llength $expected] clock gates, first: [lindex $expected 0]"
    }

    set report [file join [file dirname $::summary_file] readback_check_setup_${tag}_gates_open.txt]
    set faults [setup_faults $check $report]
    if {[llength $faults]} {
      fail $check "check_setup with [llength $gates] clock gates open: [join $faults {, }] (see $report)"
    }
    puts "$check: ok    check_setup with [llength $gates] clock gates open finds no unconstrained endpoint"
    summary "unconstrained endpoints with [llength $gates] clock gates open 0"
  }

  # Slack, for the record only
  foreach side {max min} name {setup hold} {
    set worst [worst_slack -$side]
    if {abs($worst) >= 1e29} {
      fail $check "no constrained $name path"
    }
    set line [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst [total_negative_slack -$side]]
    puts "$check: $tag $line"
    summary $line
  }
  summary "PASS"
  puts "$check: PASS  $tag"
}
