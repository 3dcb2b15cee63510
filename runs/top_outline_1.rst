Top outline at the 59,600 um² goal (top-outline-1)
==================================================

The top's die_area goal is 59,600 um² under the 3:1 aspect, with the
eight lanes abutting the south edge in R0, channels of at most 12 um and
the SRAMs upright. Each attempt below was built from synthesis to the
clock tree with the committed flow and judged at global route. The lane
is the rebuilt 49.68 × 97.20 um outline (variant n49), except in
attempt 2. All runs use the RTL with the broadcast registers split by
half-row (dcc9722) and 4 threads.

Setup common to all attempts
----------------------------

The lane abstract comes from the lane's database after its clock tree
(``make lane-views VIEW_STAGE=4_cts``, views in build/outline/views_n49c),
not after placement. The placement view (views_n49p) has no clock tree,
so its core_clk pin carries 555 fF. The spine then reached the lane pins
at 759 ps, the balance delayed the top's registers by 30 stages to 905
ps, and hold repair stopped the clock tree step::

   Clock tree: -30 stages, registers at 905.1 ps, lane pins at 759.0 ps, target 695.1 ps
   [INFO RSZ-0032] Inserted 4911 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the view after the tree the pin carries 4.5 fF, and the lane pins
sit at 227 ps against 437 ps for the top's registers.

The flow's own global route did not end on attempts 1 to 3. With overflow
left after 20 iterations, FastRoute takes the non-default rule off one
clock net and starts 20 more, for each of about 110 such nets. Attempt
1 ran 84 iterations in 57 minutes before it was stopped::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs

Each attempt was therefore judged by a short script run through ORFS on
its 4_cts.odb with the flow's settings (``make -f $FLOW_HOME/Makefile ...
run RUN_SCRIPT=...``). It sources the flow's pre-route step
(top_grt_pre.tcl: constraints, the 12% M6 reserve, slew repair, clock
nets on M4 to M7), takes the non-default rules off the clock nets and
routes with the flow's arguments and congestion allowed, then reads
setup on the global route before any repair::

   foreach net [[ord::get_db_block] getNets] { $net setNonDefaultRule NULL }
   pin_access
   global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_judge.rpt \
     {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware -allow_congestion
   estimate_parasitics -global_routing

Its database is 5_1_grt_judge.odb in each variant's results folder. The
crossing counts below are the signal nets whose pins lie on both sides
of a vertical cut in the placed design after the tree.

Attempt 1: abutting lanes, strip as today (variant ol1)
-------------------------------------------------------

The lanes abut but for the channel between lanes 3 and 4. That channel
holds the core_clk and core_rst_n pins on M5, the BUFx24 pin buffer
(1.62 um) with an end cap at each side, and the M5 VDD and VSS pair that
feeds its rows, 1.12 um inside its east side. On the lanes' 0.432 um
grid that is 2.16 um. The tap SRAMs sit in MY at each lane's west end,
flush with the north edge, with a 3.26 um band below them, as today.
The strip stays 45.36 um, so the height sets the die at 427.68 × 142.56
um (60,970 um², 2.3% over the goal), and the east column takes the spare
width (28.08 um).

Attempt 1 built its tree with pin rows only in the channel (up to 3 um);
its register tree's root found a row in the band at (228, 98) and the
tree reached the lane pins at 227 ps. Attempt 3 did not (see there).

Global route (judge, 17 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              425232        134603           31.65%             6 /  1 / 2869
   M3              548066        205897           37.57%             1 /  7 / 1472
   M4              425407        106326           24.99%             7 /  1 / 2993
   M5              479248        104015           21.70%             1 /  4 / 276
   M6              460291        183113           39.78%             7 /  1 / 4948
   M7              372127         22056            5.93%             1 /  2 / 135
   Total          2710371        756010           27.89%            23 / 16 / 12693
   worst slack max -192.83
   tns max -2206.30

The overflow lies over the tap SRAMs of lanes 5 and 6 (x = 250 to 267 and
300 to 317 um), from the lane tops to the north edge. The map sums
FastRoute's overflow report in 6 × 6 um cells above y = 90 um, one
character for 6 um from x = 0 at the left (``.`` under 10, ``:`` 10 to 39, ``+`` 40 to 99, ``#`` 100 or more)::

                                               +###     +++       ..
                                               +###     #++       .
                                               +##+     #++
                                               :###     #++      ...
                                               +###     ##+     ::.
                                               +##+     +++     ...
                                               +##+     #++      ...
                                              :####+.  .+++.    .:.
                                              +#####+   #++:    .:.

Nets crossing each tap SRAM at placement, against the die as built
(top-route-6, broadcast registers in the east column):

.. list-table::
   :header-rows: 1

   * - Tap SRAM of lane
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - as built
     - 374
     - 415
     - 457
     - 425
     - 485
     - 490
     - 472
   * - attempt 1
     - 376
     - 427
     - 480
     - 402
     - 687
     - 626
     - 574

Over SRAM 5 the route guides hold 663 nets on M6, 152 on M2 and 131 on
M4. The SRAM blocks M2 and M4, so those run in the band, which has 83 M2
and 68 M4 tracks, and the M6 over the SRAM and band has 708 tracks before
the power straps and the 12% reserve. About 130 of the 687 nets at SRAM 5
are the history copy for lanes 4 to 7 and about 120 the 128-bit read
word from the history SRAM to both copies, which now sit in the middle;
128 more are the window copy for lanes 4 to 7.

Where the units landed (cell x range and median, um): window registers
118 to 294 (227), history copies 175 to 266 (220), both in the strip's
middle as planned. Each bank controller's median lies over its own
lane, but controllers 0, 2 and 7 reach 20 to 45 um into the next lane's
strip, across its SRAM. The register file spreads over the whole strip
(median 245).

Setup at global route before repair is -192.8 ps, on the register file's
lane fields, whose nets detour around the overflow. The broadcasts have
+161 ps (history into lane 0) and more, the bank ports +385 ps and more.
Top utilization after the tree is 45.9%.

Attempt 2: SRAMs in columns at both ends (variant ol2, lane l40)
----------------------------------------------------------------

With no SRAM above the lanes, the strip can shrink to what the goal
leaves. Lanes of 40.176 × 123.12 um (4,946 um², 58.6% planned) with a
2.16 um trunk channel take 323.57 um of a 422.82 × 140.94 um die (59,592
um²), which leaves a 17.82 um strip and 49.68 um and 49.57 um at the two
ends. Each end holds two columns of SRAMs with their pins facing a 16 um
logic channel between them, stacked from the south: tap SRAMs 0 and 1 and
2 and 3 at the west end, 4 to 6 and then 7 under the history SRAM at the
east end. The ring pins sit on the east edge between tap SRAM 7 and the
history SRAM, and the rs pins under the east logic channel.

The lane variant l40 was built to placement and clock tree from n49's
synthesis with DIE_AREA, CORE_AREA and FOOTPRINT_TCL on the command line
(north pins over the whole edge, build/outline/l40/floorplan.tcl); its
views are in build/canceller_lane/views_l40. It placed at 53% and met
setup after its tree. The macro placer refused the tall lane with its
default halo of 10 um, though every macro is fixed::

   [ERROR MPL-0006] Found macro that does not fit in the core.

so this attempt passes MACRO_PLACE_HALO = 1.08 1.08.

About 690 wires were expected across the cut beside lane 0, against 620
tracks on M4 and M6. The placed design is worse: 602 nets cross the west
end of lane 0, 836 the cut between lanes 0 and 1 and 1,035 the cut
between lanes 6 and 7. A 17.82 um strip has 457 M2, 371 M4 and 278 M6
tracks, 1,106 in all before the power straps, the reserve and the pins
of the cells that sit in it. Global route (judge, 38 minutes)::

   M2              361684        249500           68.98%            24 /  2 / 100096
   M3              457940        411925           89.95%             2 / 14 / 107783
   M4              362871        191066           52.65%            43 /  2 / 45287
   M5              412016        264377           64.17%             3 / 11 / 53799
   M6              421061        168395           39.99%            30 /  1 / 49607
   M7              335909        119035           35.44%             2 /  7 / 21108
   Total          2351481       1404298           59.72%            104 / 37 / 377680
   worst slack max -870.33
   tns max -232562.53

The overflow covers the whole strip and both logic channels, and runs
down over the lanes, where the router had no track left. Window
registers landed at x = 75 to 274 (median 214), history copies at 170
to 343 (274). Controllers 0 to 2 sit in the west channel and 5 to 7 in
the east one, but controller 3 spread from 33 to 207 um and controller 4
went to the middle of the strip (median 271), 100 um from its SRAM. Top
utilization after the tree is 52.2%, over the 52% target, because the
longer buses took more repair buffers.

Attempt 3: band below the tap SRAMs cut to one row (variant ol3)
----------------------------------------------------------------

The lane's north pins start 18.3 um east of its west edge, clear of the
tap SRAM and its halo, so the band below the SRAM carries no pin escape.
With a strip of 43.20 um (band 1.10 um) the die is 421.20 × 140.40 um
(59,136 um²) and the east column 21.60 um.

Its first clock tree run stopped like the placement view's: the tree
builder's root buffers found no row in the 2.16 um channel, and
legalization moved the register tree's root 186 um into the east column
(latest leaf 590 ps against 377 ps in attempt 1), so the balance padded
every branch and hold repair ran out of buffers (4,909, RSZ-0060). The
trunk channel now gets rows over its whole height, with a soft placement
blockage above the pin rows, and the rerun reached the lane pins at 222
ps with the top's registers at 437 ps. Attempt 2 ran with the same
rows. Global route (judge, 25
minutes)::

   M2              373329        148092           39.67%            13 /  1 / 29128
   M3              481424        217640           45.21%             1 / 16 / 17502
   M4              375867        105442           28.05%            11 /  1 / 7852
   M5              431516        127917           29.64%             1 /  7 / 4071
   M6              424391        180980           42.64%            11 /  1 / 17599
   M7              343696         37835           11.01%             1 /  4 / 1649
   Total          2430223        817906           33.66%            38 / 30 / 77801
   worst slack max -482.37
   tns max -29643.63

The same 693 nets cross tap SRAM 5 as in attempt 1, but the band has 28
M2 and 23 M4 tracks in place of 83 and 68, so the overflow grows sixfold.
Most of it now lies in the band itself, from SRAM 4 to SRAM 7, and over
SRAMs 5 to 7 (same map as above)::

                                               .++:     ::+     ::..
                                               .:::     ...     ++::
                                               ::       ++:     +++.
                                               .:::     +::     +++.
                                               ::::     +++     +++.
                               ..              .::.     ++:     +++.
                      ...                ..    ..:.     +++     :++.
                              ....     ....:++##++###++##:##+:::++++.
                               ...        :+##################++#+##:

Window registers landed at x = 131 to 291 (median 224), history copies
at 169 to 235 (199), and controller 7 spread from 298 to 391 um. Setup at global route is -482.4 ps, the broadcasts
+95 ps (history into lane 7) and more. Top utilization after the tree is
50.0%.

Attempt 3 with locality guides, and larger strips (ol4 to ol6)
--------------------------------------------------------------

Two further runs test the cause. Both place the rows as attempt 3 and
take TOP_LOCAL_GUIDES = 1, which holds each bank controller in an 8 um
column beside its SRAM's pins and the history write and read registers
beside the history SRAM during global placement.

Attempt 3 with locality guides (ol4) uses the largest band that the goal
allows: a 43.74 um strip, band 1.63 um, die 422.82 × 140.94 um (59,592
um²). The guides held every controller in its column, but 715
nets still cross tap SRAM 5, because the broadcasts and the read word
make up most of them. The overflow fell only from 77,801 to 71,939, and
setup fell to -841.8 ps: the read word register, now beside the history
SRAM, feeds the copy for lanes 0 to 3 in the middle of the strip through
the overflow (u_history.history_word_west[72]). Top utilization after the
tree is 49.2%. The history guide is therefore not worth keeping.

A strip of 48.60 um (ol5), a band of 6.48 um, gives
a die of 437.40 × 145.80 um (63,773 um², top 40.8%). The judge left 37
gcells over, all over tap SRAMs 5 and 6::

   M2              503000        113090           22.48%             1 /  0 /  2
   M4              499289        120086           24.05%             1 /  0 /  5
   M6              515730        196733           38.15%             1 /  0 / 30
   Total          3117703        724876           23.25%             3 /  0 / 37
   worst slack max -133.14

The flow's own global route of ol5, with its repair, ran 16 minutes and
stopped with 40 gcells over::

   [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 0%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A strip of 49.68 um (ol6, band 7.58 um, 440.64 × 146.88 um, 64,721 um²,
top 39.4%) still left 17 gcells one track over M6 above tap SRAM 6 in the
judge, at a setup WNS of -47.2 ps before repair, with the broadcasts at
+182 ps and more. Its own flow route was not run. The nets across tap
SRAM 5 stay at 709 in every one of these runs, so the band grows the
supply and nothing yet lowers the demand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Attempt (variant)
     - Die (um)
     - Area (um²)
     - Top utilization after the tree
     - Overflow, M2 / M3 / M4 / M5 / M6 / M7
     - Total overflow
     - Setup WNS at global route (ps)
   * - as built, 4.32 um channels (base, top-route-6)
     - 447.12 × 149.04
     - 66,639
     - 39.3%
     - 0
     - 0
     - -73.0 before repair, +20.0 after
   * - 1, abutting lanes, 45.36 um strip (ol1)
     - 427.68 × 142.56
     - 60,970
     - 45.9%
     - 2,869 / 1,472 / 2,993 / 276 / 4,948 / 135
     - 12,693
     - -192.8
   * - 2, SRAM columns, 17.82 um strip (ol2)
     - 422.82 × 140.94
     - 59,592
     - 52.2%
     - 100,096 / 107,783 / 45,287 / 53,799 / 49,607 / 21,108
     - 377,680
     - -870.3
   * - 3, 43.20 um strip (ol3)
     - 421.20 × 140.40
     - 59,136
     - 50.0%
     - 29,128 / 17,502 / 7,852 / 4,071 / 17,599 / 1,649
     - 77,801
     - -482.4
   * - 3 with locality guides, 43.74 um strip (ol4)
     - 422.82 × 140.94
     - 59,592
     - 49.2%
     - 29,567 / 15,789 / 10,940 / 3,351 / 10,741 / 1,551
     - 71,939
     - -841.8
   * - strip of 48.60 um, above the goal (ol5)
     - 437.40 × 145.80
     - 63,773
     - 40.8%
     - 2 / 0 / 5 / 0 / 30 / 0
     - 37
     - -133.1
   * - strip of 49.68 um, above the goal (ol6)
     - 440.64 × 146.88
     - 64,721
     - 39.4%
     - 5 / 0 / 1 / 0 / 11 / 0
     - 17
     - -47.2

The as-built row predates the half-row split of the broadcast registers
and is not comparable on the strip's traffic.

Cause
-----

None of the arrangements within the goal routes. With the tap SRAMs above
the lanes, every east-west wire passes each SRAM on M6 or in the band
below it. The half-row split put both broadcast copies near the middle
of the strip, so the history SRAM's read word runs west to them and the
copy for lanes 4 to 7 runs back east, and about 700 nets cross the SRAMs
of lanes 5 and 6 where about 490 crossed before. The goal leaves a band
of 1.63 um at most, so the SRAMs there offer about 590 tracks. Guides
that keep the bank controllers and the history registers local do not
lower that count. Moving the SRAMs to the ends of the row frees the
strip of SRAMs but makes it 17.82 um tall and adds the bank buses to it,
which is worse by a factor of 30. In the row arrangement the overflow
falls to 37 and 17 gcells only with strips of 48.60 and 49.68 um, that
is at 63,773 and 64,721 um², and neither run ended at zero.

Script changes
--------------

- scripts/floorplan.py writes an attempt's outline and macro and pin
  script to a folder of its own (``--arrangement built|row|columns``,
  ``--strip``, ``--trunk-channel``, ``--lane-outline``, ``--top-out``,
  ``--lane-out``). The top script is a list of macro places that Tcl
  applies by query. The default, ``built``, gives the committed files of
  top-route-6 again for the lane of that run.
- flow/jitter_canceller/pdn.tcl takes the M5 pitch as an eighth of the
  lane pitch and puts a supply pair 1.12 um inside the east side of the
  channel between lanes 3 and 4, from the placed lanes. For the die as
  built that is the former 6.696 um pitch and 5.576 um offset.
- flow/scripts/top_tapcell_post.tcl finds the channels from the placed
  lanes, so abutting lanes have none. A trunk channel whose halo-cut rows
  cannot hold the BUFx24 pin buffer and its two end caps gets rows over
  its whole width and height instead, with end caps and a soft placement
  blockage above the pin rows. The 4.32 um channels of the die as built
  keep their rows. The committed outline with the new 49.68 um lane
  leaves 3.888 um channels, whose 1.728 um rows are too short for the
  pin buffer; those are now replaced as well.
- flow/scripts/top_floorplan_post.tcl, with TOP_LOCAL_GUIDES = 1 only,
  guides each bank controller into a column beside its SRAM. The guide of
  the history write and read registers used in ol4 to ol6 was taken out
  again, since it cost setup and no overflow.

Not checked
-----------

No attempt went past global route, so detailed route, extraction, hold
and sign-off were not run, and no run ended at zero overflow. The flow's
own global route ran to its end on ol5 only; on ol1 to ol3 it was
stopped once the overflow was clear. Setup at global route is before the flow's
repair and on overflowing routes. The lane views are taken after the
lane's clock tree, not from a routed lane, and are estimates.
scripts/check_floorplan.py was not run on the attempts: it needs a channel
wider than 0 between every pair of lanes and each tap SRAM over its lane,
so it fails abutting lanes and attempt 2 by construction. Attempts 1 to
3 ran without the ripple FIFO guide that 0c34f01 added to
top_floorplan_post.tcl, and the runs in the last section with it.
