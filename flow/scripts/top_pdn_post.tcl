# Supply pins after the grid

# Keep the M7 straps as the only supply pin shapes
# pdngen also gives the pins shapes on the rails and M6 straps where they
# meet the die's east and west edges, below the layer at which the block
# is fed.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set removed 0
  set kept 0
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        incr kept
      } else {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
  puts "Supply pins: $removed shapes of $name below M7 removed, $kept M7 shapes kept"
}
