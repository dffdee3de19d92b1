Run 017: bank blocks held at 45%, and a route that stops at its ninth pass
=========================================================================

The fourth attempt at the top's route. Run 016's route stalled beside the third bank column, where
bank 2's held registers, the unpacker and the repair buffers filled the band's rows to 88.5%. This
run holds every bank's register block below the band's density. The partition is run 016's (no
partition RTL or script that its build reads has changed; the ECO stage's changes below leave the
partition's ECO as it was), and the top was built by make from the floorplan onward on
its routed views, in a trial checkout whose scripts are those of this commit but for comments.

Global placement
----------------

Each bank's write and read registers are now set out at 45% of their block's rows, not 60%, and the
placer is kept out of the blocks of banks 1 to 3. Three ways were tried:

================================================  ================================================
Blocks kept clear by                              Global placement
================================================  ================================================
a partial blockage at 52% over each block         ``[ERROR GPL-0301] Utilization 137.148 % exceeds
                                                  100%`` in the register fence: the placer counts
                                                  every partial blockage against a fence's area
stand-in decap and filler cells filling each      ``[ERROR GPL-0305] RePlAce diverged``, the
block to full                                     overflow held at 0.39 for 1,300 iterations,
                                                  since the blocks stood over the target for good
stand-in cells taking each block to 60%           converged at an overflow of 0.19 in 1,223
(2,799 cells, 163.1 um2, removed after            iterations, HPWL 118.6 mm (run 016: 119.0 mm)
global placement)
================================================  ================================================

Two variants of the last were taken to the global route: the target density 8% of the way from the
uniform spread to full instead of 15% (HPWL 123.1 mm, global route 231.4 mm in 18 extra iterations,
-7.7 ps of hold at FF on two endpoints after the repairs), and the blocks held at 38% and filled to
55% (HPWL 116.8 mm, 208.5 mm in 13 extra iterations), whose first repair round stopped on a held
strip buffer (``[ERROR RSZ-3006] Failed to insert buffer before loads for net scan_in[30]``). The
15%, 45% and 60% build went on.

Band fill
---------

``fill`` is the share of the band's rows in each 10 um that cells cover, read from the databases.

===========  ==============================  ==========  =============  ==========  =============
x (um)       holds                           run 016,    run 016,       run 017,    run 017,
                                             placed      repaired GRT   placed      repaired GRT
===========  ==============================  ==========  =============  ==========  =============
80 to 90     bank 0 block, MSA parser        44.4%       63.9%          55.6%       81.0%
150 to 160   bank 1 block                    74.7%       91.8%          54.7%       78.5%
160 to 170   bank 1 block, unpacker          58.1%       81.7%          42.2%       57.7%
210 to 220   bank 2 block                    66.5%       88.5%          57.1%       80.8%
220 to 230   bank 2 block, column edge       71.7%       95.1%          36.8%       72.7%
===========  ==============================  ==========  =============  ==========  =============

Between placement and the repaired global route each block gains about 24 points: 8.7 um2 of the
bank's own clock buffers and 17 to 22 um2 of hold buffers per 10 um, nearly all on the scan inputs
of the bank registers (1,398 hold buffers after the tree, 1,708 hold cells in all after the repairs,
174.3 um2). Bank 0's block lies
in the span east of the first column, whose blockage already kept the placer out, and at 45% it grew
from 64% to 81%.

Tree and global route
---------------------

==================================  =====================  =====================
                                    run 016                run 017
==================================  =====================  =====================
after the tree, SS setup / FF hold  +10.3 ps / +14.2 ps    +24.0 ps / +3.6 ps
global route, extra iterations      16                     14
global route wire length            221 mm                 211.2 mm
after the repairs, SS setup         +21.2 ps               +28.7 ps
after the repairs, FF hold          -4.4 ps (10)           +19.1 ps
cells, cell area                    2,059 um2              13,855 cells, 2,040 um2
==================================  =====================  =====================

Detailed route
--------------

The repaired global route was first routed on 10 threads without a pass limit::

   [INFO DRT-0199]   Number of violations = 11167.
   [INFO DRT-0199]   Number of violations = 3151.
   [INFO DRT-0199]   Number of violations = 2377.
   [INFO DRT-0199]   Number of violations = 805.
   [INFO DRT-0199]   Number of violations = 619.
   [INFO DRT-0199]   Number of violations = 608.
   [INFO DRT-0199]   Number of violations = 606.
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 537.
   [INFO DRT-0199]   Number of violations = 535.

and stopped in its eleventh pass. Run 016 stood at 2,566 after six passes and run 015 at 1,228.
After the fifth pass every one of the 608 violations lay over bank 2's column in the band
(x 221 to 234 um, y 91 to 102 um): 251 shorts (244 on M6), 213 end-of-line keep-outs (132 on M6,
69 on M5), 70 V5 cut spacings and 47 metal spacings, clustered beside the bank grid's M6 strap
pairs at y 92.6 and 98.0 um. The blocks beside the columns are clean.

Counted from the placed pins, 241 nets cross the first column in the band, 285 the second and 433
the third: the read data of banks 0 to 2 on their way to the output stage, which the placer put
east of the third column (x 230 to 280 um), the pixel data on its way back to the pixel pins over
the middle of the banks, and the unpacker's and the pixel FIFO's nets. Over a bank only M6 runs
east-west, so those nets share its M6 between three strap pairs.

A fifth attempt derated M6 over the four columns in the band to 0.5 with
``set_global_routing_region_adjustment``. The global router's table then gave M6 922,090 derated
resources against 777,873 original (run 017 without it: 601,206), a capacity above the layer's own,
and the first pass of the detailed route found 12,402 violations against 11,167. The command was
dropped.

The route stage now stops at iteration 8, its ninth pass (``flow/top/detail_route.tcl``), and the
ECO's route of the top takes the same limit. The route that the later stages read was routed so on
14 threads (``make route-top``), with the same counts as the run on 10 threads::

   [INFO DRT-0199]   Number of violations = 11167.
   [INFO DRT-0199]   Number of violations = 3151.
   [INFO DRT-0199]   Number of violations = 2377.
   [INFO DRT-0199]   Number of violations = 805.
   [INFO DRT-0199]   Number of violations = 619.
   [INFO DRT-0199]   Number of violations = 608.
   [INFO DRT-0199]   Number of violations = 606.
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 537.

All 537 lie at x 225 to 236 um: 229 shorts (222 on M6), 175 end-of-line keep-outs (121 on M6, 42 on
M5), 71 cut spacings (56 on V5) and 40 metal spacings.

.. image:: img/017_top_route.png
   :width: 480

The final database without M6 to M9 vias and M7 to M9.

Sign-off
--------

``make LANE_VIEW_SOURCE=routed final-top handoff-top`` finished the route, streamed the GDS with the
partitions merged and wrote the hand-off views. The whole sign-off run (``signoff run
signoff/dprx.toml``, 4 cores, 62 minutes)::

   SIGNOFF FAIL dprx (not signed off): 22 passed; failed: levels, goals; open: routing, drc, lvs, slack,
   electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=32766 core_area_um2=32249 cell_area_um2=2039.8 wire_length_um=1.7533e+05
   power_mw=104.95 period_ns=0.9434 setup_slack_ns=-0.059833 hold_slack_ns=0.015658 ...

The levels and goals checks failed only because the pending list still held rows for them, with
nothing failing beneath; both rows are removed. The open checks:

===========  =====================================================================================
Check        Run 017
===========  =====================================================================================
routing      the router's 537 violations
drc          77 shapes over 9 rules in the sampled windows: 63 on M4 to M7 and V4 to V6 over the third
             bank column, and 14 ``V7 must be inside M7 and M8`` at (223.53, 93.54) and beside it
lvs          3 shorts: ``VDD to VSS to bank_read_data1[0] to bank_read_data1[12]``,
             ``pix_data[16] to u_pixel_fifo/net1587``, a clock net of the output buffer to two nets of
             the unpacker
slack        setup -59.8 ps at SS, ``u_pixel_fifo/read_bank[0]`` to ``u_pixel_out/pix_flags[0]``, 19 of
             5,154 endpoints, 363.8 ps in all; hold +15.7 ps
electrical   slew: 48 pins over 320 ps at SS (worst 378.6 ps, ``place1523/A``), 9 at TT, 10 at FF
record       runs/signoff.csv holds run 008's figures of the old outline
===========  =====================================================================================

The 14 V7 cuts sit at the north end of bank 2's M7 VDD strap, which the power grid ends at y 93.57 um,
32 nm into the core grid's M8 VDD strap (y 93.54 to 95.54 um), so the via between them is 32 nm high
(``via7_8_544_28_1_7``) and its cuts stand outside M7. Banks 0 and 3 have the same via (x 76.9 and
301.8 um), bank 1 does not; the power grid script is not yet changed.

Passed: lock, design, size, structure, equivalence, crossings, grid, placement, parasitics, corners,
macros, bench (20 of 20), power (104.95 mW), clocks (skew 47.2 ps, latency 389.3 ps, clock slew 43.4
ps, port-register skew 21.2 ps), constrained, exceptions, SDC, IR (VDD 1.15%, VSS 1.12%, estimates),
coverage (lines 99.1%, branches 98.6%), gate-level runs (24 of 24), RTL and mutants.

Flat timing on the sign-off run's netlists and parasitics (``make check-flat-timing-slow`` and
``-fast``)::

   flat timing, slow corner, 91771 leaf and partition cells
   setup  WNS    -59.8 ps   TNS     -363.8 ps   failing endpoints 19
   hold   WNS     38.6 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  386.1 to  436.2 ps, mean  410.8   skew   50.1 ps
   flat timing, fast corner, 91771 leaf and partition cells
   setup  WNS    214.8 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     12.6 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  225.5 to  254.1 ps, mean  238.5   skew   28.6 ps

ECO under the kit update
------------------------

``make LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top`` ran the ECO stage on the routed top with the
ECO'd partition's views. The first attempt stopped on the rule order of the banned cells::

   [ERROR FLW-0971] no allowed master among AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_R for u_deskew/_276_

The top holds SLVT AOI221x1 cells, banned for their five inputs, and the stage looked for an LVT or
RVT twin before it tried the AOI rebuild. The rebuild now comes first (``flow/common/eco.tcl``); the
partition has no SLVT cell, so its ECO is unchanged and was not run again. The second attempt::

   [INFO FLW-0975] replaced 4 AOI221x1_ASAP7_75t_SL -> AO221x1 INVx2
   [INFO FLW-0975] replaced 1 AOI221x1_ASAP7_75t_R -> AO221x1 INVx2
   [INFO FLW-0982] 14261 signal nets routed again from their guides

   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup          -88.0           -3.3
   slow   hold            37.5           35.4
   fast   setup          222.3          228.0
   fast   hold            15.7           15.6
   margins: setup 10 ps, hold 10 ps
   banned cells replaced: 5, left: 0
   nets rerouted: 12, routing violations: 398
   [ERROR FLW-0981] the ECO leaves 398 routing violations and 0 banned cells

The start WNS is the routed top extracted with the updated rules; the repair reached its margin by
resizing 23 cells, 21 of them to a faster Vt. Its route from the guides, held to nine passes, fell
from 11,017 to 398 violations, again over the third bank column. The stage writes its database before
it stops, and ``make eco-top`` then streamed its GDS. ``make KIT_UPDATE=1 check-eco-top``::

   start cells    13855
   ECO cells      13860
   added              5
   removed            0
   resized           26
   moved              0
   changed           31  0.22% of the start's cells, limit 10%
   banned left        0
   eco-changes dprx: PASS

``signoff run signoff/dprx_eco.toml`` (8 cores, 36 minutes) on that database::

   SIGNOFF FAIL dprx_eco (not signed off): 24 passed; failed: macros, routing, drc, lvs, slack,
   electrical, record; not applicable: antenna, rebuilt, faults
   figures: ... cell_area_um2=2039.8 wire_length_um=1.7532e+05 power_mw=105.08 period_ns=0.9434
   setup_slack_ns=-0.003339 hold_slack_ns=0.015555 ...

===========  =====================================================================================
Check        ECO under the kit update, run 017
===========  =====================================================================================
macros       ``lef/dprx_lane: 1 differences from the LEF that the layout was made with: the
             obstructions on M6``: the ECO reads the start database, which keeps the partition's
             start abstract, while the configuration reads the ECO'd partition's LEF
routing      the router's 398 violations
drc          57 shapes over 8 rules: 41 over the third bank column, the 14 V7 cuts at bank 2's M7
             VDD strap, and 2 M6 spacings over lane 3 at (248.05, 49.09) um
lvs          8 shorts, among them VDD and VSS each to the read data of banks 1 and 2
slack        setup -3.3 ps at SS, ``u_pixel_bank0/read_data[63]`` to ``u_pacer/phase[2]``, 2
             endpoints; hold +15.6 ps
electrical   slew: 73 pins over 320 ps at SS (worst 423.8 ps), 13 at TT, 16 at FF
record       no recorded figures of the top's ECO
===========  =====================================================================================

The pending list had no rows for this configuration, so its misses read as failed rather than open;
they are now listed. The frozen, bench, coverage, mutants, gate-level, power, IR, clock and SDC checks
passed among the 24.

Flat timing on the ECO'd netlists and the ECO sign-off runs' parasitics of both levels (``make
check-flat-timing-slow FLAT_TOP_OUT=build/signoff/dprx_eco FLAT_LANE_OUT=build/signoff/dprx_lane_eco``,
and ``-fast``)::

   flat timing, slow corner, 91812 leaf and partition cells
   setup  WNS     -3.3 ps   TNS       -5.8 ps   failing endpoints 2
   hold   WNS     35.4 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  385.0 to  435.1 ps, mean  412.6   skew   50.1 ps
   flat timing, fast corner, 91812 leaf and partition cells
   setup  WNS    216.1 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     14.0 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  227.0 to  252.5 ps, mean  239.1   skew   25.5 ps


Not checked
-----------

- ``signoff run --release`` on the top's configurations: the top's route has not converged.
- ``make whatif-top`` on this route; the ECO stage's start timing above stands in for it.
- An ECO that replaces the partition's master with the ECO'd partition's abstract.
- A route with the output stage west of the third column, or with the crossings spread over the
  banks' lower parts, the next attempt at the route.
- The power grid fix for the V7 cuts at the ends of three banks' M7 VDD straps.
- ``make signoff`` from a clean checkout: the partition's figures are those of runs 009 and 016 from
  the build cache, and the top was built from the floorplan onward.
