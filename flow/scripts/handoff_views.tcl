# Top timing model of one corner, and its abstract

source [file join [file dirname [info script]] handoff_setup.tcl]

run_check handoff_views {
  set corner [setting HANDOFF_CORNER]
  if {$corner ni {ss tt ff}} {
    fail $check "HANDOFF_CORNER $corner is none of ss, tt and ff"
  }
  set odb [setting HANDOFF_ODB]
  set spef [setting HANDOFF_SPEF]
  set sdc [setting HANDOFF_VIEW_SDC flow/jitter_canceller/abstract.sdc]
  set out [setting HANDOFF_OUT]
  require_file $check $odb database
  require_file $check $spef SPEF
  require_file $check $sdc "view constraints"
  if {$out eq ""} {
    fail $check "no HANDOFF_OUT given"
  }

  # One corner a session, as for the lane's views
  suppress_message STA 1212
  progress $check "reading Liberty for corner $corner"
  foreach file [corner_libs $check $corner top [setting HANDOFF_LANE_VIEWS]] {
    read_liberty $file
  }
  progress $check "reading $odb"
  read_db $odb
  progress $check "reading $spef"
  read_spef $spef

  progress $check "reading $sdc"
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  # Write the model and, once, the abstract
  set name [dict get {ss slow tt typical ff fast} $corner]
  file mkdir $out
  set_clock_latency -source 0 [all_clocks]
  progress $check "writing $out/jitter_canceller_$name.lib"
  write_timing_model -library_name jitter_canceller_$name $out/jitter_canceller_$name.lib
  if {$corner eq "ss"} {
    progress $check "writing $out/jitter_canceller.lef"
    write_abstract_lef -bloat_occupied_layers $out/jitter_canceller.lef
  }
  progress $check "done"
}
