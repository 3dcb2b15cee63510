# Top clock tree preparation

source $::env(FLOW_SCRIPTS)/cts_pre.tcl

# Use the LVT twin of every clock gate
# The RVT ICGx1 of the wrapper takes 180 ps at the slow corner, which
# leaves every gated branch about 100 ps behind the free ones.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates on LVT"

# Estimate clock wires on M5, where the tree routes, not on the platform's average layer
set_wire_rc -clock -layer M5

# Take the lanes and SRAMs off core_clk while the register tree is built
# The builder would put them on a macro tree of their own, apart from the
# registers. top_cts_post.tcl gives the lanes a spine and hangs each SRAM
# on the register tree beside its controller.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set macros 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr macros
  }
}
puts "Clock tree: $macros macro clock pins off core_clk"
