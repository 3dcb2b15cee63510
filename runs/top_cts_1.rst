Top clock tree (top-cts-1)
==========================

The tree builder clocks the top's own registers from the core_clk pin,
with the lanes' and SRAMs' clock pins taken off the net first
(``flow/scripts/top_cts_pre.tcl``). ``flow/scripts/top_cts_post.tcl`` then
puts one BUFx24 at the pin, builds the lane spine (a BUFx16f at the top
of the channel between lanes 3 and 4, then at the channels between lanes
1 and 2 and 5 and 6, then between each pair of lanes, each driving two
lane pins), hangs each SRAM through a buffer of its own on the ungated
node beside the registers that drive it, balances the register tree, and
delays whichever side runs ahead so that the lanes' registers meet the
top's. The lanes' registers sit 205 ps behind their pin at the slow
corner (174 to 239 ps on the lane's tree, measured with a sharp edge at
the pin).

The first builds showed three faults::

  core_clk (in)                            84.1   BUFx2 outside driver, 27 fF of root wires
  core_clk_spine_0_0_0_buffer/Y (BUFx24)  170.8   555 fF lane pin, 445 ps slew
  u_bank1.u_wdata_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  179.5
  registers 406 to 583 ps, 5% to 95% from 428 to 559 ps

The 555 fF pin came from lane views written on the lane's placed
database, where the clock is ideal and its pin carries the whole clock
net. The views were written again on the lane's tree (4.5 fF, tree
latency in the arcs), and the leaf buffers of the spine were dropped. The
buffer at the pin takes the outside driver's load off the tree. The RVT
ICGx1 of the clock gate wrapper takes 180 ps, which left every gated
branch behind the free ones, so the flow uses its LVT twin. The tree
builder's own balance of gated against free branches stays coarse, so
every branch is padded from the root down with BUFx2 stages up to the
latest leaf, in two rounds. SRAM clock pins on the registers' leaves
slowed those leaves by about 50 ps, hence the buffer of their own.
``-balance_levels`` is obsolete in this OpenROAD and changed nothing.

The shared ``cts_post.tcl`` stops at the top, because ``get_ports -quiet
{fe_code[*]}`` raises ``stoi`` in OpenSTA when no port matches, so the top
hook runs the same re-read of the SDC and the repair itself.

.. list-table::
   :header-rows: 1

   * - Slow corner (ps)
     - First build
     - top-cts-1
   * - top registers
     - 406 to 583
     - 388 to 432 (mean 406)
   * - lane pins
     - 496
     - 206 to 207
   * - lane registers (pin + 174 to 239)
     - 670 to 735
     - 380 to 446
   * - core_clk spread, top and lanes
     - 329
     - 66
   * - SRAM clock pins
     - 358 to 456
     - 339 to 388

At the fast corner the top's registers arrive at 238 to 282 ps and the
lane pins at 141 ps, so the lanes' registers (110 to 167 ps behind their
pin) span 251 to 308 ps, and the spread is 70 ps. The balance pads 162
stages. After the tree the repair left only the front-end codes, whose
paths lie inside the lane::

  [INFO RSZ-0032] Inserted 1174 hold buffers.
  tns max -4264.86
  wns max -67.62      (fe4_code[3], hold -75.3 at fe1_code[6])

The figures above are from the build on the top-place-2 placement. The
tree was built again, unchanged, on the placement that global route
needed (top-route-1: ring link in the east column, no rows in the
channels), and it balanced worse::

  Clock tree: 199 pad stages, leaves from 430.1 to 561.5 ps
  Clock tree slow: registers 429.6 to 561.2 ps (mean 488.5), lane pins 277.5 to 278.7 ps
  Clock tree fast: registers 279.6 to 352.7 ps (mean 301.3), lane pins 178.4 to 179.5 ps

The leaves ended between 406 and 507 ps after the second round and only
the padding of single registers on inner nets of the tree took the
latest to 561 ps, so those short chains overshoot their target. The
spread across top and lanes is then 131 ps at the slow corner (lane
registers 452 to 518 ps) and 73 ps at the fast one, over the 100 ps
limit at the slow corner. This is open: the single-register padding has
to be checked against its target before it is kept. The hook now also
delays the register tree when the lanes run late (the build on the
top-place-2 placement had lanes 6 ps early, the one before it 56 ps
late), which this database already used in the other direction (4
spine stages).

Estimates are from placement parasitics with clock wires on M5. The lane
figures rest on its clock-tree database, not on a routed lane.
