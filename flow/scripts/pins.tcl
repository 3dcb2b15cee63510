# Pin placement procedures

# Tracks: layer {offset pitch} across the edge, and pin width
global pin_tracks pin_widths pin_length
set pin_tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_widths {M3 0.018 M4 0.024 M5 0.024 M6 0.032}
set pin_length 0.240

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$steps * $grid}]
}

# The bits of a bus, lowest first
proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports "$name\[*\]"] {get_full_name $port}]]
}

# Place one pin on an edge at a position along it (um), on its layer's track
# A pin that would land on a supply strap moves two layers down, where the
# grid has no straps. A pin over an abutting block (over_block 1) keeps
# the block pin's layer and track, since the grid's straps end at the block.
proc place_pin_at {name edge layer position {over_block 0}} {
  global pin_tracks pin_widths pin_length strap_bands
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  if {!$over_block && [dict exists $strap_bands $layer]} {
    lassign [dict get $strap_bands $layer] pitch clear_from clear_to
    set origin [expr {($edge in {bottom top} ? [$core xMin] : [$core yMin]) / 1000.0}]
    set phase [expr {fmod($position - $origin, $pitch)}]
    if {$phase >= $clear_from && $phase <= $clear_to} {
      set layer [dict get {M5 M3 M6 M4} $layer]
    }
  }
  lassign [dict get $pin_tracks $layer] offset pitch
  set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  set width [dict get $pin_widths $layer]
  switch $edge {
    bottom { set location [list $position [expr {[$die yMin] / 1000.0}]]; set size [list $width $pin_length] }
    top { set location [list $position [expr {[$die yMax] / 1000.0}]]; set size [list $width $pin_length] }
    left { set location [list [expr {[$die xMin] / 1000.0}] $position]; set size [list $pin_length $width] }
    right { set location [list [expr {[$die xMax] / 1000.0}] $position]; set size [list $pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins evenly between two positions on an edge, alternating two layers
# Below upper_from the pins take the upper layer only, for an edge that a
# macro of the next level covers on the lower one.
proc place_edge {names edge from to {upper_from 0}} {
  set layers [expr {$edge in {bottom top} ? {M3 M5} : {M4 M6}}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$position < $upper_from ? 1 : $index % 2}]]
    place_pin_at $name $edge $layer $position
    incr index
  }
}
