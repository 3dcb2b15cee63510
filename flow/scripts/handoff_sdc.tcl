# Hand-off SDC of one mode

source [file join [file dirname [info script]] handoff_setup.tcl]

run_check handoff_sdc {
  set level [setting HANDOFF_LEVEL]
  set mode [setting HANDOFF_MODE]
  set design [level_design $check $level]
  if {$mode ni {func shift}} {
    fail $check "HANDOFF_MODE $mode is neither func nor shift"
  }
  set odb [setting HANDOFF_ODB]
  set spef [setting HANDOFF_SPEF]
  set out [setting HANDOFF_SDC_OUT]
  set sdc constraints/${design}_$mode.sdc
  require_file $check $odb database
  require_file $check $spef SPEF
  require_file $check $sdc constraints
  if {$out eq ""} {
    fail $check "no HANDOFF_SDC_OUT given"
  }

  suppress_message STA 1212

  # Read every corner, so that each reference register is chosen for all three
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    progress $check "reading Liberty for corner $corner"
    foreach file [corner_libs $check $corner $level [setting HANDOFF_LANE_VIEWS]] {
      read_liberty -corner $corner $file
    }
  }
  progress $check "reading $odb"
  read_db $odb
  progress $check "reading $spef"
  read_spef $spef

  progress $check "reading $sdc"
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  progress $check "writing $out"
  file mkdir [file dirname $out]
  write_sdc -no_timestamp -digits 4 $out

  # Name the generator and the units, which write_sdc leaves out
  set file [open $out]
  set text [read $file]
  close $file
  set file [open $out w]
  puts $file "# $design, mode $mode: written by flow/scripts/handoff_sdc.tcl (write_sdc) from $sdc on $odb"
  puts $file "set_units -time ps -capacitance fF"
  puts -nonewline $file $text
  close $file
  progress $check "done"
}
