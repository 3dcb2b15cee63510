# Top-level power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, M5 and M6 ending at the lanes and M7 to M9 crossing them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at an eighth of the lane pitch (53.568 um), so that one VDD and VSS
# pair runs down every channel between the lanes, 3.2 um into it, east
# of the core_clk and core_rst_n pins, and feeds the channel's rows.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 6.696 -offset 5.576
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts for the deck
# pdngen's default arrays put V6 cuts 34 nm apart (45 nm needed) and
# V8 cuts too close for the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins joined from the M7 straps
define_pdn_grid -name lanes -macro -cells canceller_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins joined from the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
