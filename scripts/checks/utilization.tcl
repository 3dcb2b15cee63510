# Utilization of a placed level

source [file join [file dirname [info script]] results.tcl]

run_check utilization {
  set level [setting CHECK_LEVEL lane]
  set odb [setting CHECK_ODB]
  open_summary $check $level
  if {$level ni {lane top}} {
    fail $check "CHECK_LEVEL $level is neither lane nor top"
  }
  set target [dict get {lane 0.58 top 0.52} $level]
  set tolerance 2.0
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
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set square [expr {$unit * $unit}]
  set design [$block getName]
  if {$design ne [dict get {lane canceller_lane top jitter_canceller} $level]} {
    fail $check "$odb holds $design, not the $level"
  }

  # Sum the cells by kind
  # Fillers and decaps are left out because they only fill the gaps that
  # placement leaves. Tap cells count, since every row needs them.
  set cells 0.0
  set count 0
  set skipped 0
  set macros 0.0
  set lanes_area 0.0
  set lane_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      if {$name eq "canceller_lane"} {
        set box [$inst getBBox]
        set lanes_area [expr {$lanes_area + [$box getDX] * [$box getDY] / $square}]
        incr lane_count
      } else {
        set macros [expr {$macros + $area}]
      }
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      incr skipped
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  if {!$count} {
    fail $check "$odb holds no standard cell"
  }
  if {$level eq "top" && $lane_count != 8} {
    fail $check "the top places $lane_count lanes, not 8"
  }

  # Area available to the level: the core, less the lane outlines
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  set available [expr {$core_area - $lanes_area}]
  if {$available <= 0} {
    fail $check "no core area left for the $level"
  }
  set used [expr {$cells + $macros}]
  set utilization [expr {$used / $available}]
  puts [format "%s: %s standard cells %.1f um2 (%d cells, tap and tie cells in, %d fillers and decaps out)" \
    $check $level $cells $count $skipped]
  if {$level eq "top"} {
    puts [format "%s: SRAMs %.1f um2, core %.1f um2 less %d lane outlines %.1f um2" \
      $check $macros $core_area $lane_count $lanes_area]
  }
  set formula [expr {$level eq "top" ? "(cells + SRAMs) / (core - lanes)" : "cells / core"}]
  puts [format "%s: utilization = %s = %.1f / %.1f um2 = %.1f%%" \
    $check $formula $used $available [expr {100 * $utilization}]]

  # Outline that the target gives
  # The lane keeps its core's aspect and its margins to the die; the top
  # is a 3:1 die holding the lane outlines as placed.
  set die_width [expr {[$die dx] / $unit}]
  set die_height [expr {[$die dy] / $unit}]
  set needed [expr {$used / $target}]
  if {$level eq "lane"} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    set width [expr {sqrt($needed * $aspect) + ([$die dx] - [$core dx]) / $unit}]
    set height [expr {sqrt($needed / $aspect) + ([$die dy] - [$core dy]) / $unit}]
  } else {
    set total [expr {$needed + $lanes_area + ([$die dx] * [$die dy] - [$core dx] * [$core dy]) / $square}]
    set width [expr {sqrt(3.0 * $total)}]
    set height [expr {sqrt($total / 3.0)}]
  }
  puts [format "%s: die now %.3f x %.3f um; %.0f%% would give %.1f x %.1f um" \
    $check $die_width $die_height [expr {100 * $target}] $width $height]
  summary [format "utilization_pct %.1f target_pct %.0f cells_um2 %.1f sram_um2 %.1f available_um2 %.1f" \
    [expr {100 * $utilization}] [expr {100 * $target}] $cells $macros $available]
  summary [format "die_um %.3f %.3f target_die_um %.1f %.1f" $die_width $die_height $width $height]

  # Hold the figure to its target from both sides
  # The outline moves in steps of the lane's grid, one 2.16 um band of
  # rows being 1.3 points of the lane's utilization, so a level within 2
  # points of its target meets it.
  set offset [expr {100 * ($utilization - $target)}]
  set side [expr {$offset >= 0 ? "over" : "under"}]
  puts [format "%s: %s utilization %.1f%% against the target %.0f%%, %.1f points %s" \
    $check $level [expr {100 * $utilization}] [expr {100 * $target}] [expr {abs($offset)}] $side]
  if {abs($offset) > $tolerance} {
    fail $check [format "%s utilization %.1f%% is %.1f points %s the target %.0f%%" \
      $level [expr {100 * $utilization}] [expr {abs($offset)}] $side [expr {100 * $target}]]
  }
  summary "PASS"
  puts [format "%s: PASS  %s utilization %.1f%% within %.0f points of %.0f%%" \
    $check $level [expr {100 * $utilization}] $tolerance [expr {100 * $target}]]
}
