# Forwarded-clock leaf

# Hang the code flops and both toggles on one leaf buffer of their own,
# driven straight from the lane_clk pin, so that code and clock are
# launched from one clock net. The Liberty view of the lane can't credit
# the clock path that the code and pi_fclk share, so that path is kept to
# the pin's wire and this buffer. The ten flops then run ahead of the rest
# of the lane_clk tree by about its depth, within the lane_clk skew limit.
set block [ord::get_db_block]
set db [ord::get_db]
set flops [list]
foreach inst [$block getInsts] {
  if {[regexp {^u_forwarded_clock\.u_(code_flop_\d|rise_toggle|fall_toggle)$} [$inst getName]]} {
    lappend flops $inst
  }
}

# Find the present leaf and the pin's net
set old_net [[[$block findInst u_forwarded_clock.u_fall_toggle] findITerm CLK] getNet]
set old_leaf [[$old_net getFirstOutput] getInst]
set parent_net [[$block findBTerm lane_clk] getNet]

# Create the leaf buffer and its net
set leaf [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] forwarded_clock_leaf]
set leaf_net [odb::dbNet_create $block forwarded_clock_leaf_net]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $parent_net
[$leaf findITerm Y] connect $leaf_net
[$leaf findITerm VDD] connect [$block findNet VDD]
[$leaf findITerm VSS] connect [$block findNet VSS]
foreach flop $flops {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $leaf_net
}

# Remove the old leaf if nothing else hangs on it
set loads 0
foreach pin [$old_net getITerms] {
  if {[$pin isInputSignal]} {
    incr loads
  }
}
if {$loads == 0} {
  puts "forwarded clock: removing the emptied leaf [$old_leaf getName]"
  odb::dbInst_destroy $old_leaf
  odb::dbNet_destroy $old_net
}

# Place the leaf above the flop rows, east of the lane's middle
set flop_rows_top 0
set east 0
foreach flop $flops {
  set box [$flop getBBox]
  set flop_rows_top [expr {max($flop_rows_top, [$box yMax])}]
  set east [expr {max($east, [$box xMax])}]
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $flop_rows_top + 270} {
    $leaf setOrient [$row getOrient]
  }
}
$leaf setLocation [expr {$east - 3 * [[$leaf getMaster] getWidth]}] [expr {$flop_rows_top + 270}]
$leaf setPlacementStatus FIRM
set_dont_touch [get_cells forwarded_clock_leaf]
set_dont_touch [get_nets forwarded_clock_leaf_net]
puts "forwarded clock: [llength $flops] flops on [$leaf_net getName], driven from [$parent_net getName]"
