# Stubs on abutting pin pairs

# Join each port to its abutting lane pin with a stub
# A die pin that lies on its lane pin needs no wire, and the router leaves
# its net without one, which the flow counts as unrouted. The stub runs
# inside the overlap of the two pins, on their layer.
proc ::add_abutting_stubs {} {
  set block [ord::get_db_block]
  set stubs 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] + [llength $iterms] < 2} {
      continue
    }
    if {[llength $bterms] != 1 || [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      lappend open [$net getName]
      continue
    }
    set pin [lindex [[lindex $bterms 0] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set lane_box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set bottom [expr {max([$box yMin], [$lane_box yMin])}]
    set top [expr {min([$box yMax], [$lane_box yMax])}]
    if {$x < [$lane_box xMin] || $x > [$lane_box xMax] || $top - $bottom < 2 * [$layer getWidth]} {
      lappend open [$net getName]
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$bottom + [$layer getWidth]}]
    $encoder addPoint $x [expr {$top - [$layer getWidth]}]
    $encoder end
    incr stubs
  }
  puts "Stubs: $stubs abutting pin pairs joined"
  if {[llength $open]} {
    puts "Stubs: [llength $open] nets without wires: [lrange $open 0 19]"
  }
  return [llength $open]
}

# Take the stubs off again
# Extraction stops on a wire that lies wholly inside a block pin
# (ODB-0420), and the pins join without it.
proc ::remove_abutting_stubs {} {
  set stubs 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1 && [$net getWire] ne "NULL" &&
        [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      if {[[lindex $iterms 0] getBBox] ne "" && [$box yMin] == 0} {
        odb::dbWire_destroy [$net getWire]
        incr stubs
      }
    }
  }
  puts "Stubs: $stubs taken off abutting pin pairs"
}
