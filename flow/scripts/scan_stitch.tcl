# Scan chain stitching

# SCAN_CHAINS lists each chain as index:clock, for example 0:core_clk.
# The scan flops of one clock are split into that clock's chains by x,
# and each chain runs south down the west half of its stripe and north
# up the east half, so that it starts and ends near the scan pins on the
# north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {20 * $row_height}]

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_pin_center {block port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in horizontal bands, alternating direction from band to band
proc ::scan_snake {flops band downward} {
  set keyed {}
  foreach inst $flops {
    lassign [::scan_center $inst] x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Put a buffer of its own between a scan port and its chain
proc ::scan_buffer {block db name input_net output_net location} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Remove the tie-low driver of a scan output, and the buffers behind it
proc ::scan_release {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        ::scan_release $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}

set definition [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $definition "# chain clock length: scan_in, flops from scan_in to scan_out, scan_out"

dict for {clock indices} $chains {
  # Collect the clock's scan flops, west to east
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [::scan_center $inst] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set indices [lsort -integer $indices]
  set count [llength $indices]
  set total [llength $flops]

  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set index [lindex $indices $stripe]
    set members [lrange $flops [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
    set middle [expr {[llength $members] / 2}]
    set ordered [concat \
      [::scan_snake [lrange $members 0 [expr {$middle - 1}]] $band 1] \
      [::scan_snake [lrange $members $middle end] $band 0]]

    # Stitch scan_in through the flops in order
    set scan_in "scan_in\[$index\]"
    set in_term [$block findBTerm $scan_in]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $scan_in]
      $in_term connect $in_net
    }
    # Name the new cells and nets without brackets, which SPEF and Verilog
    # escape differently, so that a reader of both would lose them
    set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
    ::scan_buffer $block $db "scan_in_${index}_buffer" $in_net $previous [::scan_pin_center $block $scan_in]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # End the chain on scan_out in place of its tie-low
    set scan_out "scan_out\[$index\]"
    set out_net [[$block findBTerm $scan_out] getNet]
    ::scan_release $out_net
    ::scan_buffer $block $db "scan_out_${index}_buffer" $previous $out_net [::scan_pin_center $block $scan_out]

    set names [lmap inst $ordered {string map {\\ {}} [$inst getName]}]
    puts $definition "chain $index $clock [llength $ordered]: $scan_in [join $names] $scan_out"
    puts "Scan chain $index on $clock: [llength $ordered] flops"
  }
}
close $definition

global_connect
