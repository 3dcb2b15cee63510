# Lane ECO on the routed database

# Swap the forwarded-clock output buffers to ECO_BUFFER in place, rework
# the clock XOR, repair setup and hold, and route the touched nets again,
# keeping every other wire. Each buffer keeps its west edge, so a narrower
# cell leaves a gap for the fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/derate.tcl
set_propagated_clock [all_clocks]

# Note each net's pins, to find the nets that the ECO changes
proc ::net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [::net_pins]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
if {$master eq "NULL"} {
  error "lane eco: no master $::env(ECO_BUFFER)"
}

# Swap each buffer and collect its nets
set nets [list]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^u_forwarded_clock\.u_(code|clock)_buffer} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
  foreach pin {A Y} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  incr swapped
}
puts "lane eco: $swapped buffers swapped to $::env(ECO_BUFFER), [llength $nets] nets to route again"

# Drive the clock XOR from the falling toggle on input A
# pi_fclk rises through whichever XOR arc the toggle state selects, and the
# two arcs from A lie closer together than those from B, as the code bits'
# own arcs from A do. At SS this widened the window by 2.2 ps (5.19 ps setup
# and -0.72 ps hold on the routed lane of lane-signoff-8, against 2.30 and
# -0.00 with the falling toggle on B).
set clock_xor [$block findInst u_forwarded_clock.u_clock_xor]
set fall_toggle [$block findInst u_forwarded_clock.u_fall_toggle]
set pin_a [$clock_xor findITerm A]
set pin_b [$clock_xor findITerm B]
set fall_net [[$fall_toggle findITerm QN] getNet]
if {[$pin_b getNet] eq $fall_net} {
  set rise_net [$pin_a getNet]
  foreach object [list $clock_xor $rise_net $fall_net] {
    $object setDoNotTouch 0
  }
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $fall_net
  $pin_b connect $rise_net
  foreach object [list $clock_xor $rise_net $fall_net] {
    $object setDoNotTouch 1
  }
  puts "lane eco: [$fall_net getName] moved to [$clock_xor getName]/A"
}

# Exchange the clock XOR with the code XOR below the falling toggle
# The toggle's output ran 2.2 um west to the clock XOR (2.6 fF, against 1.6
# to 2.1 fF on the code flops), which made pi_fclk late against the codes
# and left the hold side of the window short. The XORs are of one size, so
# the two swap places without legalization. Placement now puts the clock
# XOR beside the toggle already, and then both stay.
lassign [$fall_toggle getLocation] toggle_x toggle_y
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^u_forwarded_clock\.u_code_xor_\d$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $toggle_x) + abs($y - $toggle_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
lassign [$clock_xor getLocation] x y
set clock_distance [expr {abs($x - $toggle_x) + abs($y - $toggle_y)}]
if {$nearest_distance >= $clock_distance} {
  puts "lane eco: [$clock_xor getName] already lies nearest the falling toggle"
} else {
  if {[[$nearest getMaster] getWidth] != [[$clock_xor getMaster] getWidth]} {
    error "lane eco: [$nearest getName] and the clock XOR differ in width"
  }
  set clock_place [$clock_xor getLocation]
  set code_place [$nearest getLocation]
  foreach inst [list $clock_xor $nearest] place [list $code_place $clock_place] {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach pin {A B Y} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
  }
  puts "lane eco: [$clock_xor getName] and [$nearest getName] exchanged places"
}

# Repair setup and hold on the routed wires
# Hold repair at the tree and at global route, on estimated wires, padded
# some north inputs far beyond their need: history_word[90] had six
# buffers and 87.6 ps of hold slack at FF, and missed setup at SS by
# 4.9 ps (lane-signoff-8). Setup repair here may take such buffers out.
# The wires come from the base variant's final extraction. Extracting them
# here left hundreds of untouched nets broken for the detailed route that
# follows (checkConnectivity break, then a crash).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
global_route -start_incremental
puts "lane eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "lane eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $cells $name] 1] eq [$inst getLocation] &&
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}

# Add the nets whose pins changed or whose cells moved
set pins_after [::net_pins]
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    lappend nets [$block findNet $name]
  }
}
# A Vt swap in place keeps every pin shape, so its nets keep their wires.
proc ::footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "" base
  return $base
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [$inst getLocation] ||
      [::footprint [lindex [dict get $cells $name] 0]] ne [::footprint [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set nets [lsort -unique $nets]

# Route the touched nets again
puts "lane eco: [llength $nets] nets to route again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
