Top rebuilt, margins at repair, ECO on the routed top (top-route-4, top-route-5, top-eco-1 to top-eco-3)
==========================================================================================================

All runs below start from an empty build folder on a new machine, after
lane-gds-2 (runs/lane_signoff_7.rst). The top's RTL holds the registered
ring write strobes and the top's grid the M5 supply pair in every channel
between lanes. Build folders are named by their ORFS flow variant.

top-route-4 (variant base, 10 threads)
--------------------------------------

Synthesis to detailed route took about 50 minutes: clock tree 2 minutes
(1,742 hold buffers in its repair), global route 8 minutes with no
overflow (setup +1.1 ps and hold met after repair, 410,166 um), detailed
route 30 minutes with 0 violations (358,798 um, 261,341 vias).

The full sign-off run on it (top-base-2, not recorded) passed grid, lvs,
ir and clocks, which top-signoff-1 had failed: the M5 pair in each
channel joins the VSS of the channel pin rows. Those four pending rows
were removed. Open were slack (setup -79.0 ps at SS on the ring's
address decode into ``lane_field``, 35 endpoints; fe0_code[7] output
hold -9.9 ps at SS; hold -4.3 ps at FF on a scan path in tap bank 0),
electrical (slew over 320 ps at SS on 65 pins, up to 440 ps, on the
buffers of the history broadcast that span several lanes) and the
abutting port nets (parasitics, port_buffers).

The setup path: the decode's AOI22x1 drives a 25 fF wire at a 250 ps
slew, and the next OA211 takes 165 ps. Global route had read the same
path met; its estimate and the extracted wires differ by about 80 ps
here.

top-eco-1 (variant eco1 from base)
----------------------------------

The first ECO (``flow/scripts/top_eco.tcl`` as committed in 06b9011)
repaired slew, setup and hold on the extracted wires, then destroyed
every signal wire and routed the whole netlist again from a fresh global
route. Sign-off on it (top-eco1-1, not recorded): setup -69.0 ps on the
same path, slew over the limit on 59 pins at SS, a new clock slew of
65.7 ps at TT on a synchronizer stage, and new hold misses of -8.1 ps at
FF on the abutting dsp inputs. Three causes were found in its log and
report:

- The ECO session never called ``set_dont_use``, which each ORFS step
  calls itself: repair used HB1xp67 as a wire repeater on the failing
  path (183 ps) and swapped cells to SLVT.
- The fresh global route routed the clock nets again, which moved the
  lanes' core_clk pin latency against the top's registers (the dsp hold
  misses) and the synchronizer stage's clock wire.
- The ECO moved synchronizer first stages after the tree was built,
  away from their clock leaf, with stale parasitics on their nets.

The ECO now sets the flow's dont-use list, starts global route in
incremental mode before it changes anything, so that only the nets it
touches get new guides and every other net, the clock tree's among
them, is routed along its old guides, and checks that every net that
needs a guide has one.

top-route-5 (variant base2, 8 threads)
--------------------------------------

Changed from top-route-4: repair_design keeps slew and capacitance 20%
below their limits (SLEW_MARGIN, CAP_MARGIN), repair_timing reaches
+20 ps of setup at the tree and at global route (SETUP_SLACK_MARGIN), and
each synchronizer's first stage and inverter go beside its second stage
before legalization (``top_detail_place_pre.tcl``: one buffer between
stages removed, 8 stages moved). Global route: 235 buffers for slew,
setup +20.2 ps, hold -1.8 ps (one synchronizer, whose nets repair may no
longer buffer); detailed route 0 violations.

Sign-off of slack, electrical and clocks on it (top-base2-q, not
recorded): slew over the limit on 5 pins at SS (up to 367 ps), setup
-69.5 ps at SS (same decode), small hold misses on scan paths, and a
clock slew of 81.9 ps at TT on ``u_fifo.u_pointer_sync.stage1[3]``, which
the tree builder had hung on a branch net 90 um away instead of a leaf.
The ECO now moves a register that hangs on a non-leaf buffer more than
40 um away to the nearest leaf net under the same clock gate or port (one
register here). A first try matched leaves by clock name only and would
have moved 57 registers off their clock gate; it was stopped before
routing.

top-eco-2 (variant eco2 from base2, 7 threads)
----------------------------------------------

The rewritten ECO on top-route-5, without the clock fix: extraction read
setup -69.5 ps and hold -12.6 ps (both corners in one session); repair
reached +10.9 ps of setup with 55 resized cells, 34 slew buffers and 144
hold buffers, and the incremental global route gave guides to every net.
Detailed route along those guides: 0 violations. Sign-off of slack,
electrical and clocks (top-eco2-q, not recorded): setup -8.8 ps at SS
(3 endpoints, the history broadcast into lane 0), no slew over the
limit, hold -6.2 ps at FF on 5 scan-in paths, and the same clock slew of
82.9 ps on the synchronizer stage, which top-eco-3 then fixed.
