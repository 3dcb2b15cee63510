# Continuous-integration checks on a globally placed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc ci_result {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ci: ok    $message"
  } else {
    puts "ci: FAIL  $message"
    incr failures
  }
}

# Record each object pattern that matches nothing while the SDC is read
set ::unmatched {}
proc ci_query {command arguments} {
  set result [ci_$command {*}$arguments]
  if {"-quiet" in $arguments || "-of_objects" in $arguments} {
    return $result
  }
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -hsc}} {
      lappend flags $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [ci_$command -quiet {*}$flags $pattern]]} {
      lappend ::unmatched "$command $pattern"
    }
  }
  return $result
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} "ci_query $command \$args"
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl
ci_result {![llength $::unmatched]} "every SDC object query matches ([llength $::unmatched] do not: [lrange $::unmatched 0 3])"

# Unconstrained endpoints and the other timing setup faults
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/ci_check_setup.txt
set clean [check_setup -verbose > $report]
ci_result {$clean} "check_setup finds no unconstrained endpoint, unclocked register or loop (see $report)"

# Macros: fixed, upright, inside the die, on the site grid and apart
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  ci_result {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
  ci_result {[$inst getOrient] in {R0 R180 MX MY}} "$name upright ([$inst getOrient])"
  ci_result {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} "$name inside the die"
  ci_result {[$box xMin] % [$site getWidth] == 0} "$name on the site grid"
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    ci_result $apart "$name clear of [$other getName]"
  }
  lappend macros $inst
}
ci_result 1 "[llength $macros] macros checked"

# Supplies: every supply pin of every instance on a supply net with block pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
ci_result {![llength $loose]} "every supply pin connected ([llength $loose] not: [lrange $loose 0 3])"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    ci_result {[llength [$net getBTerms]] > 0} "[$net getName] has block pins"
  }
}

if {$failures} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
