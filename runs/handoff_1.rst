Hand-off views on development databases (handoff-1)
===================================================

The hand-off was built with ``make handoff`` from the databases that
existed at the time, into a development folder::

   DEV="HANDOFF_DIR=build/handoff_dev LANE_VIEWS=build/canceller_lane/views_fe1
     HANDOFF_LANE_RESULTS=build/canceller_lane/results/asap7/canceller_lane/fe1e
     HANDOFF_TOP_RESULTS=build/jitter_canceller/results/asap7/jitter_canceller/base"
   make -j 2 handoff $DEV
   make handoff-readback-catches $DEV
   make handoff-readback $DEV

The lane is flow variant fe1e, the build that lane-signoff-12 signed,
with the Liberty of build/canceller_lane/views_fe1 and the LEF that
lane-views wrote beside its database. The top is flow variant base, a
routed top of an earlier floorplan built against an earlier lane. Its
views were written over the fe1e lane's Liberty, so they serve only to
develop the hand-off, and no figure below is a sign-off figure. The
manifest of the top records the mismatch::

   note        build/canceller_lane/results/asap7/canceller_lane/fe1e/6_final.gds (2026-12-24 19:13:49) is newer than build/jitter_canceller/results/asap7/jitter_canceller/base/6_final.gds (2026-12-23 23:28:51)
   note        build/canceller_lane/results/asap7/canceller_lane/fe1e/canceller_lane.lef (2026-12-24 19:16:36) is newer than build/jitter_canceller/results/asap7/jitter_canceller/base/6_final.odb (2026-12-23 23:25:02)

The ASAP7 platform has one OpenRCX rule file (rcx_patterns.rules), and
the flow's final report of each database extracted with it at its single
corner (``Defined extraction corner X``). setRC.tcl holds only the
per-layer resistance and capacitance used for estimates. Each level
therefore has one SPEF, which is read with the SS, TT and FF Liberty
alike. The SDC of each mode was written with write_sdc from a session
that held all three corners and the SPEF and had read the project's mode
SDC, so each reference register was chosen for all corners at once. The
top's session read the lanes as their Liberty, as a receiver does. No
lane_clkN then reaches a register of the top, so the pi_fclkN budgets are
written against lane_clkN without a reference pin.

A second ``make -j 2 handoff`` gave every file byte for byte again (the
same sha256 in both manifests).

Read-back
---------

``make handoff-readback`` read the top's netlist with the lane's
Liberty, in OpenROAD also with the lane's LEF, and the top's SPEF under
each handed-off SDC. Both tools gave the same result in every one of the
six cases, and every case passed. Shift mode at SS in OpenSTA::

   readback: ok    22520 instances, each with a Liberty cell
   readback: ok    every SDC object found
   readback: ok    check_setup finds no missing port delay, unclocked register or loop, and 4341 unconstrained endpoints
   readback:   24 s  holding SE at 0 on 44 clock gates
   readback: ok    check_setup with 44 clock gates open finds no unconstrained endpoint
   readback: sta_shift_ss setup WNS 404.6 ps, TNS 0.0 ps
   readback: sta_shift_ss hold WNS -0.3 ps, TNS -0.3 ps
   readback: PASS  sta_shift_ss

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Unconstrained endpoints, as handed off
     - Unconstrained endpoints, clock gates open
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - 0
     - not run
     - -115.1
     - -0.3
   * - func
     - TT
     - 0
     - not run
     - +9.6
     - -3.6
   * - func
     - FF
     - 0
     - not run
     - +9.5
     - -6.6
   * - shift
     - SS
     - 4,341
     - 0
     - +404.6
     - -0.3
   * - shift
     - TT
     - 4,341
     - 0
     - +582.0
     - -3.6
   * - shift
     - FF
     - 4,341
     - 0
     - +673.7
     - -6.6

The setup figure at SS is the -115.1 ps that top-signoff-3 read on the
register file's decode. Slack is printed for the record and does not
decide the read-back. In shift mode it is taken with the clock gates
open, as described below.

Unconstrained endpoints in shift mode
-------------------------------------

Before the fix, shift mode failed at every corner on 4,341 unconstrained
endpoints, and sourcing constraints/jitter_canceller_shift.sdc directly
gave the same list. The cause is how OpenSTA treats the kit's clock
gate. All 44 clock gates of the top are ICGx1 cells whose SE is driven
from scan_en, and the shift mode's case analysis puts SE at 1 on every
one of them. The Liberty gives the cell three CLK to GCLK arcs: an
unconditional one that holds the only rising delay, and two falling arcs
with the conditions ENA+(!ENA*SE) and !ENA*!SE. OpenSTA drops an
unconditional arc when another arc between the same pins has a
condition that evaluates to 1. With SE at 1 the first condition is 1,
so GCLK carries only the falling edge of core_clk. ``report_edges`` on
``u_bank0.u_access_gate.u_icg`` under the handed-off shift SDC::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 20.87:23.96
     v -> v 19.17:21.74
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 19.35:21.95
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 19.17:21.74

``report_clock_properties`` lists every clock with its expected period
and waveform, and under the handed-off SDC the clock pin of
``u_bank0.access_bin[0]$_DFF_P_``, a register behind that gate, carries
core_clk. What it lacks is the rising edge (OpenSTA at SS, without the
SPEF):

.. list-table::
   :header-rows: 1

   * - Session
     - Rising arrival at CLK (ps)
     - Falling arrival at CLK (ps)
     - Constrained path from CLK
   * - Handed-off shift SDC
     - none
     - 5,367.2
     - none
   * - Same, case analysis on scan_en removed
     - 340.6
     - 5,367.4
     - found
   * - Same, scan_en at 1 and SE of the 44 gates at 0
     - 340.6
     - 5,367.4
     - found

The 44 gates clock 1,789 registers. 1,964 of the endpoints are D and SI
pins of those registers, which have no rising capture edge. The other
2,377 are captured on a rising edge, but every path to them starts at a
register behind a gate, which launches nothing. They are 1,568 lane
input pins (history_word, history_phase and bank_rdata, 196 a lane),
640 SRAM write-data inputs (wd_in, 64 at each tap bank and 128 at the
history), 166 pins of other registers, and scan_out[40], scan_out[41]
and scan_out[43]. With SE of the 44 gates held at 0 in the same session
no endpoint is left, and the worst path to each of the 2,377 starts at a
register behind a gate. Functional mode holds SE at 0, where the
condition follows ENA, which is not constant, so the rising arc stays
and func mode passes.

The lane behaves the same way. Its shift SDC puts SE at 1 on its six
ICGx1 gates, and OpenSTA at SS with its SPEF listed 736 unconstrained
endpoints: 548 on the 608 registers behind the gates and 188 elsewhere,
among them the 64 bank_wdata outputs. With SE of the six gates at 0
none was left, and each of the 188 had its worst path from a register
behind a gate. The lane was checked by hand and has no read-back target.

The constraints and the handed-off SDC are unchanged, so sign-off reads
what it read before. In shift mode the read-back now checks in two steps
within one session. The first check_setup runs on the SDC as handed
off, must find no fault other than unconstrained endpoints, and reports
their count. The read-back then holds SE at 0 on every ICG whose SE is
at 1, requires exactly one constant-conflict warning (STA-1521) for each
of those pins and no other message, and runs check_setup again, which
must find no fault at all. SE reaches nothing but the gate's latch, so
the change only gives back the gates' CLK to GCLK arcs. An endpoint that
the gates do not explain stays unconstrained and fails the read-back.

Bad inputs
----------

``make handoff-readback-catches`` read five bad inputs in OpenSTA at SS
and took 114 s. Each was rejected::

   readback: FAIL  every SDC object found: 1 messages, first: Warning 366: handoff_unknown_port.sdc line 5, port 'dsp8_votes[0]' not found.
   readback: FAIL  check_setup: 1043 input ports missing set_input_delay, 127 output ports missing set_output_delay, 4852 unconstrained endpoints
   readback: FAIL  netlist read with 1 messages, first: Warning 198: tests/cases/handoff_unknown_cell.v line 7, module DFFHQNx9_ASAP7_75t_R not found. Creating black box for u_ring_valid.
   readback: FAIL  check_setup: 1043 input ports missing set_input_delay, 127 output ports missing set_output_delay, 4852 unconstrained endpoints
   readback: FAIL  check_setup with 44 clock gates open: 1 unconstrained endpoint

The second and fourth lines are the clocks-only SDC in func and in shift
mode. The last is tests/cases/handoff_shift_scan_in_cut.sdc, the
project's shift constraints with the input buffer behind scan_in[0]
disabled. Its first check_setup counted 4,342 unconstrained endpoints,
and with the gates open ``u_lane0/scan_in[0]`` was left.

OpenROAD stops on the unknown cell at link (``ORD-2013``), which was
run by hand and is not part of the target.

Times
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
   * - ``make -j 2 handoff`` (two OpenROAD sessions at a time, 2 threads each)
     - 425 s, and 396 s for a second run
   * - ``make handoff-readback`` (12 sessions, one at a time)
     - 403 s
   * - ``make handoff-readback-catches``
     - 114 s

Not checked
-----------

- ``make handoff`` on the delivered ECO variants, since the lane's eco1
  is an earlier build and the top on the row floorplan is not routed.
- The lane inside the top's GDS, which is compared with the lane's GDS
  only by time stamp. Neither GDS was run through DRC or LVS here.
- The abstracts against their layouts, and the top's Liberty against flat
  timing. The top's Liberty carries no input slew limit, unlike the
  lane's.
- The lane's hand-off SDC was read back by hand in OpenSTA at SS only.
  func read without messages and passed check_setup (setup +3.2 ps, hold
  +4.1 ps). shift left 736 unconstrained endpoints, the same number as
  constraints/canceller_lane_shift.sdc itself, and none with the lane's
  six clock gates open.
- The read-back opens only cells named ICG*. A clock gate of another
  name held open by scan_en would leave its registers unconstrained and
  fail the read-back.
- Slack with the clock gates open was not compared with the sign-off
  command's own timing of the gated registers.
