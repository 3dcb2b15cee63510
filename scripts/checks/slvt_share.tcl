# SLVT share of a placed level

source [file join [file dirname [info script]] results.tcl]

run_check slvt_share {
  set limit 0.25
  set level [setting CHECK_LEVEL lane]
  set odb [setting CHECK_ODB]
  open_summary $check $level
  if {$level ni {lane top}} {
    fail $check "CHECK_LEVEL $level is neither lane nor top"
  }
  require_file $check $odb database
  progress $check "reading $odb"
  read_db $odb

  set edit [setting CHECK_EDIT]
  if {$edit ne ""} {
    require_file $check $edit "database edit"
    progress $check "applying $edit"
    source $edit
  }

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail $check "$odb holds no design"
  }
  set design [$block getName]
  if {$design ne [dict get {lane canceller_lane top jitter_canceller} $level]} {
    fail $check "$odb holds $design, not the $level"
  }

  # Count logic cells by Vt
  # Tap cells, fillers and decaps have no Vt choice and no logic, so they
  # are left out of both counts. Macros and the lanes of the top are not
  # standard cells.
  set counts {}
  set total 0
  set slvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> vt]} {
      fail $check "standard cell $name of [$inst getName] has no ASAP7 Vt suffix"
    }
    dict incr counts $vt
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {!$total} {
    fail $check "$odb holds no standard cell"
  }
  set share [expr {double($slvt) / $total}]
  set mix {}
  foreach vt {L R SL SRAM} {
    if {[dict exists $counts $vt]} {
      lappend mix "_$vt [dict get $counts $vt]"
    }
  }
  puts "$check: $level logic cells by Vt: [join $mix {, }] ($physical tap, filler and decap cells left out)"
  puts [format "%s: SLVT share = cells ending in _SL / logic cells = %d / %d = %.1f%%" $check $slvt $total [expr {100 * $share}]]
  summary [format "slvt_pct %.1f slvt_cells %d cells %d" [expr {100 * $share}] $slvt $total]

  if {$share > $limit} {
    fail $check [format "%s SLVT share %.1f%% over %.0f%%" $level [expr {100 * $share}] [expr {100 * $limit}]]
  }
  summary "PASS"
  puts [format "%s: PASS  %s SLVT share %.1f%%, at most %.0f%%" $check $level [expr {100 * $share}] [expr {100 * $limit}]]
}
