# Forwarded-clock leaf

# Hang the code flops and both toggles on one leaf buffer of their own,
# driven straight from the lane_clk pin, so that code and clock are
# launched from one clock net. The Liberty view of the lane can't credit
# the clock path that the code and pi_fclk share, so that path is kept to
# the pin's wire and this buffer. The ten flops then run ahead of the rest
# of the lane_clk tree by about its depth, within the lane_clk skew limit.
# Hanging the flops on the pin's net without a leaf gave 2.8 ps more on
# the view, but took 16 ps off the lane's own window at SS, whose common
# path then ended at the pin (placement estimate).
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 54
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
# BUFx10 takes as long as BUFx4f here but falls 3.4 ps later than it rises,
# against 1.9 ps. The falling edge makes pi_fclk and the rising edge
# launches the code, so the window moves 1.8 ps towards its setup side,
# which the lane alone was short of (placement estimate at SS: lane setup
# +0.96 to +2.80 ps, hold through the view +5.02 to +2.97 ps).
set leaf [odb::dbInst_create $block [$db findMaster BUFx10_ASAP7_75t_L] forwarded_clock_leaf]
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

# Place the leaf west of the flops, level with their middle row
set flop_bottom ""
set flop_top 0
foreach flop $flops {
  set box [$flop getBBox]
  set flop_top [expr {max($flop_top, [$box yMax])}]
  set flop_bottom [expr {$flop_bottom eq "" ? [$box yMin] : min($flop_bottom, [$box yMin])}]
}
set middle [expr {($flop_bottom + $flop_top) / 2}]
set leaf_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle && $middle < [$box yMax]} {
    set leaf_row $row
  }
}
set row_y [[$leaf_row getBBox] yMin]
set west ""
foreach inst [$block getInsts] {
  if {[string match u_forwarded_clock.* [$inst getName]] && [lindex [$inst getLocation] 1] == $row_y} {
    set x [lindex [$inst getLocation] 0]
    set west [expr {$west eq "" ? $x : min($west, $x)}]
  }
}
$leaf setOrient [$leaf_row getOrient]
$leaf setLocation [expr {$west - [[$leaf getMaster] getWidth]}] $row_y
$leaf setPlacementStatus FIRM
set_dont_touch [get_cells forwarded_clock_leaf]
set_dont_touch [get_nets forwarded_clock_leaf_net]
puts "forwarded clock: [llength $flops] flops on [$leaf_net getName], driven from [$parent_net getName]"

# Move the root of the rest of the tree beside the pin
# The pin's net ran 42 um north to the root (4.1 fF of wire), and the
# driver at the pin rises slower than it falls, so the rising lane_clk
# edge that launches the code came late against the falling edge that
# makes pi_fclk: the move gave the window 3.7 ps more setup at SS
# (placement estimate). The rest of the tree gets no later, since the root
# now drives the long wire itself, but the ten flops come earlier (lane_clk
# skew 61.6 ps at SS on the routed lane fe1e, against 55.6 ps on n49ue).
# The root is left to the legalizer.
set pin_box [[lindex [[$block findBTerm lane_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set bottom_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set bottom_y [[$bottom_row getBBox] yMin]
set bottom_west ""
foreach inst [$block getInsts] {
  if {[string match u_forwarded_clock.* [$inst getName]] && [lindex [$inst getLocation] 1] == $bottom_y} {
    set x [lindex [$inst getLocation] 0]
    set bottom_west [expr {$bottom_west eq "" ? $x : min($bottom_west, $x)}]
  }
}
foreach pin [$parent_net getITerms] {
  set root [$pin getInst]
  if {$root eq $leaf} {
    continue
  }
  set width [[$root getMaster] getWidth]
  set x [expr {min($pin_x - $width / 2, $bottom_west - $width)}]
  set x [expr {$x - $x % $site_width}]
  $root setOrient [$bottom_row getOrient]
  $root setLocation $x $bottom_y
  $root setPlacementStatus PLACED
  puts "forwarded clock: [$root getName] moved beside the lane_clk pin"
}
