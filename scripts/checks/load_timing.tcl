# Timing session of one level, mode and corner

source [file join [file dirname [info script]] results.tcl]

set lanes 8

# Liberty of one corner: standard cells in every Vt, and the SRAMs
proc read_corner {check corner} {
  set platform [setting CHECK_PLATFORM /opt/orfs/flow/platforms/asap7]
  set process [dict get {ss SS ff FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files fakeram_256x64.lib fakeram_256x128.lib
  progress $check "reading Liberty for corner $corner"
  foreach file $files {
    require_file $check $platform/lib/NLDM/$file Liberty
    read_liberty $platform/lib/NLDM/$file
  }
}

# Count drivers that have loads but no parasitics
proc unannotated_drivers {check} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail $check "no driver count in report_parasitic_annotation"
  }
  set loaded {}
  set ::port_driven_unannotated 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      fail $check "unparsed line in report_parasitic_annotation: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail $check "no pin $name from report_parasitic_annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    # A lane input that abuts its die pin has no driver pin of its own
    # The top's half of such a net has no wire, and OpenSTA does not hang
    # the lane's extraction of it on the top's port, with one load (the
    # dsp pins) or two (lane_clk since lane-fe-1). Those nets are the
    # sign-off tool's parasitics row; every other net must be annotated.
    if {[string match u_lane* [get_full_name $net]] &&
        [get_pins -quiet -of_objects $net -filter "direction==output"] eq ""} {
      incr ::port_driven_unannotated
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Netlists, parasitics and the mode's constraints
proc load_timing {check mode} {
  set level [setting CHECK_LEVEL top]
  set corner [setting CHECK_CORNER ss]
  if {$level ni {top lane}} {
    fail $check "CHECK_LEVEL $level is neither top nor lane"
  }
  if {$corner ni {ss ff}} {
    fail $check "CHECK_CORNER $corner is neither ss nor ff"
  }
  set no_spef [expr {[setting CHECK_NO_SPEF 0] eq "1"}]
  set design [expr {$level eq "top" ? "jitter_canceller" : "canceller_lane"}]
  set sdc [setting CHECK_SDC constraints/${design}_$mode.sdc]
  set lane_netlist [setting CHECK_LANE_NETLIST]
  set lane_spef [setting CHECK_LANE_SPEF]
  set top_netlist [setting CHECK_TOP_NETLIST]
  set top_spef [setting CHECK_TOP_SPEF]

  # Check every input before the long reads
  require_file $check $lane_netlist "lane netlist"
  if {$level eq "top"} {
    require_file $check $top_netlist "top netlist"
  }
  if {!$no_spef} {
    require_file $check $lane_spef "lane SPEF"
    if {$level eq "top"} {
      require_file $check $top_spef "top SPEF"
    }
  }
  require_file $check $sdc constraints
  require_file $check /opt/signoff/sdc.tcl "signoff SDC helpers"

  suppress_msg 1212
  read_corner $check $corner

  progress $check "reading netlists of $design"
  if {$level eq "top"} {
    read_verilog $top_netlist
  }
  read_verilog $lane_netlist
  if {![link_design $design]} {
    fail $check "$design does not link"
  }

  # Every lane copy must be the lane netlist, not a black box
  if {$level eq "top"} {
    for {set lane 0} {$lane < $::lanes} {incr lane} {
      set instance [get_cells -quiet u_lane$lane]
      if {$instance eq "" || [get_property $instance ref_name] ne "canceller_lane"
          || ![get_property $instance is_hierarchical]} {
        fail $check "u_lane$lane is not an instance of the canceller_lane netlist"
      }
    }
  }

  set edit [setting CHECK_EDIT]
  if {$edit ne ""} {
    require_file $check $edit "netlist edit"
    progress $check "applying $edit"
    source $edit
  }

  # CHECK_NO_SPEF=1 serves development before extraction, never sign-off
  if {$no_spef} {
    puts "$check: WARNING timing without parasitics (CHECK_NO_SPEF=1)"
    summary "WARNING without parasitics, not a sign-off figure"
  } else {
    if {$level eq "top"} {
      progress $check "reading $top_spef"
      read_spef $top_spef
      for {set lane 0} {$lane < $::lanes} {incr lane} {
        progress $check "reading $lane_spef for u_lane$lane"
        read_spef -path u_lane$lane $lane_spef
      }
    } else {
      progress $check "reading $lane_spef"
      read_spef $lane_spef
    }
    set missing [unannotated_drivers $check]
    summary "$::port_driven_unannotated lane inputs driven across an abutting pin, without parasitics on the top side"
    if {[llength $missing]} {
      fail $check "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
    }
  }

  # The SDC picks its port references among propagated clocks once the
  # tree is built, as the sign-off sessions do.
  progress $check "reading $sdc for mode $mode"
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  # Keep the SDC's lane_clk high-time tolerance for the window check
  if {[info exists lane_clk_high_tolerance]} {
    set ::lane_clk_high_tolerance $lane_clk_high_tolerance
  }
  progress $check "constraints read"
  return [list $level $corner $design]
}

# Arrival in ps at a pin, for one transition and side (min or max), of the
# paths that the clock's edge (rise or fall) starts; kind is data or clock.
# With pins set, the pins of that path follow, from its source. Empty when
# no such path reaches the pin.
proc arrival {check pin transition side clock edge kind {pins 0}} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found ""
  set route {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^])( \((clock prop|genclk|clock ideal)\))?} $tag -> name launch - type]} {
        $paths finish
        fail $check "unparsed path tag at [get_full_name $pin]: $tag"
      }
      if {$name ne $clock || $launch ne $mark} {
        continue
      }
      if {$type ne [dict get {clock "clock prop" data ""} $kind]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time == [tcl::mathfunc::$side $found $time]} {
        set found $time
        if {$pins} {
          set route [lreverse [lmap item [$path pins] {get_full_name $item}]]
        }
      }
    }
    $paths finish
  }
  if {$pins && $found ne ""} {
    return [list $found $route]
  }
  return $found
}

# Time in ps of a clock's rising or falling edge in its waveform
proc edge_time {clock edge} {
  return [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
}
