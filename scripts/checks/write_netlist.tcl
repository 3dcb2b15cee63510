# Netlist and estimated parasitics of a placed level

source [file join [file dirname [info script]] results.tcl]

run_check write_netlist {
  set odb [setting CHECK_ODB]
  set netlist [setting CHECK_NETLIST]
  set spef [setting CHECK_SPEF]
  if {$netlist eq "" || $spef eq ""} {
    fail $check "CHECK_NETLIST and CHECK_SPEF name the outputs"
  }
  require_file $check $odb database
  progress $check "reading $odb"
  read_db $odb

  # Load the slow Liberty, which estimate_parasitics needs for its corner
  set platform [setting CHECK_PLATFORM /opt/orfs/flow/platforms/asap7]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  source $platform/setRC.tcl

  # Write the netlist, then parasitics estimated from placement
  # These stand in for extraction only while a level has no routed SPEF,
  # so every figure timed with them is an estimate.
  file mkdir [file dirname $netlist] [file dirname $spef]
  write_verilog $netlist
  estimate_parasitics -placement -spef_file $spef
  progress $check "wrote $netlist and $spef"
}
