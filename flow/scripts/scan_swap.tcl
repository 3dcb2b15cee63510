# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on
# scan_en and SI left for stitching. Synchronizer first stages and the
# forwarded-clock cells stay plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_first_stage {\.stage1(\\\[[0-9]+\\\])?\$}
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $plain_first_stage $name] || [string match {u_forwarded_clock.*} $name]} {
    incr kept
    continue
  }

  # Record the flop's nets and place
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Replace it by the scan flop under the same name
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation $x $y
  $scan_flop setOrient $orient
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH, $kept kept as plain flops"
