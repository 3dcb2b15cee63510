# Front-end window by bit and edge

# Prints the setup and hold slack of every fe_code bit, rising and falling,
# against pi_fclk in the func mode at one corner, so that bit-to-bit and
# rise-to-fall spreads in the window can be told apart.
source [file join [file dirname [info script]] .. checks load_timing.tcl]
set check fe_bits
lassign [load_timing $check func] level corner design

# Report the worst path to each bit and edge
for {set bit 0} {$bit < 8} {incr bit} {
  set port [get_ports "fe_code\[$bit\]"]
  set line [format "fe_bits: %s fe_code\[%d\]" $corner $bit]
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
      if {$path eq ""} {
        fail $check "no $side path to the $edge of fe_code\[$bit\]"
      }
      append line [format "  %s %s %6.2f" $edge [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
  }
  puts $line
}
