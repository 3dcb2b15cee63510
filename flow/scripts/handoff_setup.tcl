# Hand-off session setup

source [file join [file dirname [info script]] .. .. scripts checks results.tcl]

set platform [setting HANDOFF_PLATFORM /opt/orfs/flow/platforms/asap7]

# Liberty files of one corner: standard cells in every Vt, the SRAMs and, at the top, the lane
proc corner_libs {check corner level lane_views} {
  set process [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  if {$level eq "top"} {
    lappend files $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeram_256x128.lib
    lappend files $lane_views/canceller_lane_[dict get {ss slow tt typical ff fast} $corner].lib
  }
  foreach file $files {
    require_file $check $file "Liberty of corner $corner"
  }
  return $files
}

# Technology, cell and macro LEF, and at the top the lane's abstract
proc physical_lefs {check level lane_lef} {
  set files [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $::platform/lef/fakeram_256x64.lef $::platform/lef/fakeram_256x128.lef
  if {$level eq "top"} {
    lappend files $lane_lef
  }
  foreach file $files {
    require_file $check $file LEF
  }
  return $files
}

# Run a command and return the warnings and errors it prints
# with_output_to_variable swallows errors and runs its body in its own
# scope, so the redirection is opened here instead.
proc quiet_or_fail {check what body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  set messages {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    puts $line
    if {[regexp -nocase {warning|error|not found|black box} $line]} {
      lappend messages [string trim $line]
    }
  }
  if {$failed} {
    fail $check "$what stopped: $message"
  }
  return $messages
}

proc level_design {check level} {
  if {$level ni {lane top}} {
    fail $check "HANDOFF_LEVEL $level is neither lane nor top"
  }
  return [dict get {lane canceller_lane top jitter_canceller} $level]
}
