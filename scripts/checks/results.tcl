# Check settings, results and summaries

set started [clock seconds]

# Print a progress line with the seconds since the start
proc progress {check message} {
  puts [format "%s: %4d s  %s" $check [expr {[clock seconds] - $::started}] $message]
}

# Read a CHECK_* setting from the environment, since sta takes no arguments
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print the FAIL line, record it in the summary and stop
proc fail {check message} {
  puts "$check: FAIL  $message"
  if {[info exists ::summary_file]} {
    set out [open $::summary_file a]
    puts $out "FAIL $message"
    close $out
  }
  exit 1
}

proc require_file {check path what} {
  if {$path eq ""} {
    fail $check "no $what given"
  }
  if {![file readable $path]} {
    fail $check "$what $path is missing"
  }
}

# Start the summary file of one check run
proc open_summary {check tag} {
  set folder [setting CHECK_OUT build/checks]
  file mkdir $folder
  set ::summary_file [file join $folder "${check}_$tag.txt"]
  set out [open $::summary_file w]
  puts $out "# $check $tag"
  close $out
}

proc summary {line} {
  set out [open $::summary_file a]
  puts $out $line
  close $out
}

# Run a check's body at global level and turn any Tcl error into its FAIL line
proc run_check {check body} {
  set ::check $check
  if {[catch {uplevel #0 $body} message]} {
    fail $check "stopped: $message"
  }
}
