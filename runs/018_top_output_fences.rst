Run 018: the output stage under the pixel pins, a routed top and its repair
============================================================================

The fifth attempt at the top's route. Run 017's route stopped at 537 violations, every one over the
third bank column in the band, where 433 nets crossed a column that has only M6 for wires running
east-west. Most of them were there because the placer had put the output stage and the pixel FIFO's
logic east of that column, away from the pixel pins, and the unpacker across it. This run fences both
where the data flow puts them, removes the grid's sliver vias, and adds a repair stage on the routed
database. The partition is run 016's (no partition RTL or script that its build reads has changed).
The top was built by make from the power grid onward on the routed partition's views, from this
commit's scripts.

Placement
---------

Two fences join the strip and register fences while global placement runs
(``flow/top/global_place.tcl``): ``output`` holds the output stage and the pixel FIFO's logic under the
pixel pins (x 173.45 to 205.58 um, between the register blocks of banks 1 and 2), and ``unpack`` holds
the unpacker from one site east of the third column (x 234.20 to 277.13 um).

=====================================  ==============================================================
Fences filled to                       Global placement
=====================================  ==============================================================
40% (x 167.29 to 211.57 and 234.20     ``[ERROR GPL-0305] RePlAce diverged``: the fences took 1,330
to 289.33 um)                          um2 of the band, and the rest of its logic stood at an overflow
                                       of about 0.3 for 2,000 iterations
55%                                    converged in 509 iterations at an overflow of 0.2, HPWL 104.6
                                       mm (run 017: 118.6 mm)
=====================================  ==============================================================

Nets with pins on both sides of each bank column, counted from the placed pins (``3_place.odb``):

===================  ===========  ===========  ===========
Run                  column 1     column 2     column 3
===================  ===========  ===========  ===========
017 (final route)    246          287          438
018 (placement)      247          306          240
===================  ===========  ===========  ===========

Across the third column now run bank 3's read data to the pixel FIFO's multiplexer, the unpacker's
write data to banks 0 to 2, and the deskew's output into the unpacker.

Band fill after the global route's repairs, the share of the band's rows in each 10 um that cells
cover, read from ``5_1_grt.odb``: no 10 um span west of the east column is over 83% (x 80 to 90 um,
bank 0's block and the MSA parser), the output fence's spans are 53% to 77%, and the unpacker's 59% to
69%. In run 017 the span at x 220 to 230 um stood at 72.7% and those beside bank 0 and bank 2's blocks
at 81%.

Power grid
----------

The grid generator ends an M7 strap in each bank's pin gap 32 nm into an M8 strap and leaves a 32 nm
wide M7 strap at the core's east edge; the vias there are shorter or narrower than their cuts (run 017:
14 V7 cuts outside M7 at bank 2). ``flow/top/pdn.tcl`` now removes each V6 or V7 via narrower than its
78 nm cut, and the 32 nm strap with them::

   [INFO FLW-0930] 16 sliver vias and straps removed from the grid

Tree, global route and detailed route
-------------------------------------

==================================  =====================  =====================
                                    run 017                run 018
==================================  =====================  =====================
after the tree, SS setup / FF hold  +24.0 ps / +3.6 ps     +21.4 ps / +11.4 ps
global route, extra iterations      14                     6
global route wire length            211.2 mm               171.8 mm
after the repairs, SS setup         +28.7 ps               +3.7 ps
after the repairs, FF hold          +19.1 ps               +14.7 ps
detailed route                      537 after nine passes  0 after seven passes
==================================  =====================  =====================

The global route overflows nowhere. The detailed route, 14 threads, 27 minutes::

   [INFO DRT-0199]   Number of violations = 7792.
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0199]   Number of violations = 1102.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Repair
------

The finish stage's timing on the routed top::

   corner check   WNS (ps)     TNS (ps)  failing
   slow   setup      -26.4       -112.7       10
   slow   hold        44.1          0.0        0
   fast   setup      212.7          0.0        0
   fast   hold        10.8          0.0        0

The worst path runs from bank 0's read data register (``u_pixel_bank0/read_data[63]``), 95 um west of
the output fence, through the pixel FIFO's multiplexer, the output stage and the pacer into the pacer's
credit count (``u_pacer/credits[7]``), launched 71 ps after its capture on the register tree. The
repaired global route had stood at +3.7 ps; the detailed route's detours on the bank's read data lost
the rest. A repair stage now runs the ECO script (``flow/common/eco.tcl``) on the routed database, on
the installed kit with no banned cell, and its database is the top's final one. It took three runs,
each routing every signal net again from its guides:

=====================  ======================================  ==========================================
Repair                 ECO stage                               Result
=====================  ======================================  ==========================================
setup and hold only    3 Vt swaps, 1 buffer; 7,990 violations  setup +23.5 ps, FF hold +7.1 ps; whole
(10 threads)           in the first pass, 0 after seven        sign-off run: every check passed but slew
                                                               (13 pins over 320 ps at SS, worst 382.6 ps
                                                               on ``u_pixel_bank0/write_data_q[53]``) and
                                                               four pending rows that no longer failed
slew first             17 slew violations, 14 buffers; 7,778   ``[ERROR FLW-0981] the ECO leaves 13
(``repair_design``     in the first pass, 13 after nine        routing violations``: 12 M5 ends 3 nm into
``-slew_margin 10``),  (the route stage's limit)               the partition abstract's M5 obstruction at
nine passes                                                    its north edge, on partition pins
slew first, up to 64   the same nine passes, then 0 in the     setup +14.4 ps, FF hold +10.6 ps
passes                 tenth
=====================  ======================================  ==========================================

The slew misses were the unpacker's write data on their way west to banks 0 and 1, the longest nets of
the band. The failed second run also showed that make kept a database that its stage had written
before failing: the Makefile now deletes the target of a failed recipe (``.DELETE_ON_ERROR``). The
final repair's report::

   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup          -26.4           14.4
   slow   hold            44.1           44.8
   fast   setup          212.7          217.0
   fast   hold            10.8           10.6
   margins: setup 10 ps, hold 10 ps
   banned cells replaced: 0, left: 0
   nets rerouted: 30, routing violations: 0

The repaired database has 13,708 cells (taps, fill and decap aside) and 2,007.4 um2, 1,743 of them hold
buffers (177.9 um2).

.. image:: img/018_top_route.png
   :width: 480

The repaired database without M6 to M9 vias and M7 to M9.

Sign-off
--------

``make LANE_VIEW_SOURCE=routed final-top handoff-top`` copied the repaired database and its GDS and
wrote the hand-off views (both resolved SDC files pass their check with 888 commands, 6 clocks and 5,794
figures). The whole sign-off run (``signoff run signoff/dprx.toml --record``, 4 cores, 55 minutes)::

   SIGNOFF PASS dprx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=32766 core_area_um2=32249 cell_area_um2=2008.1 wire_length_um=1.4562e+05
   power_mw=104.74 period_ns=0.9434 setup_slack_ns=0.014386 hold_slack_ns=0.010583 ...

Setup +14.4 ps at SS and hold +10.6 ps at FF in the worst mode, no router violation, DRC clean on the 71
of 352 windows that the deck sampled, LVS clean, every pin within the slew limit at each corner, clock
skew 38.0 ps, latency 368.0 ps, clock slew 55.6 ps and port-register skew 19.4 ps, static IR 1.15% on
VDD and 1.12% on VSS (estimates), 104.74 mW, 13,724 placed cells, lines 99.1% and branches 98.6%, every
mutant killed, 24 of 24 gate-level runs. The record check is not applicable in a run that writes the
figures; runs/signoff.csv now holds this run's. Two earlier runs of the same configuration on the
first repair's database passed every check but slew and failed on the pending rows of routing, DRC,
LVS, setup and the record, which nothing failed under any more; those rows are removed.

Flat timing on the sign-off run's netlists and parasitics (``make check-flat-timing-slow`` and
``-fast``)::

   flat timing, slow corner, 91640 leaf and partition cells
   setup  WNS     14.4 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     44.8 ps   TNS        0.0 ps   failing endpoints 0
   core_clk top         2275 flops   insertion  374.1 to  414.4 ps, mean  394.1   skew   40.3 ps
   core_clk partition   5916 flops   insertion  370.9 to  409.2 ps, mean  391.7   skew   38.3 ps
   core_clk all         8191 flops   insertion  370.9 to  414.4 ps, mean  392.4   skew   43.5 ps
   flat_timing slow: PASS
   flat timing, fast corner, 91640 leaf and partition cells
   setup  WNS    210.6 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     10.6 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  210.5 to  241.1 ps, mean  225.1   skew   30.6 ps
   flat_timing fast: PASS

Kit-update what-if
------------------

``make whatif-top`` extracts the repaired database with the updated rules::

   corner check  routed WNS (ps) updated WNS (ps)     change
   slow   setup             14.4             -6.3      -20.7
   slow   hold              44.8             45.1        0.3
   fast   setup            217.0            213.2       -3.9
   fast   hold              10.6             10.4       -0.2
   updated TNS: setup -24.3 ps at slow, hold 0.0 ps at fast

The update costs the top 20.7 ps at SS, and the repair keeps 10 ps of setup margin, so the top keeps no
setup margin before its ECO (listed in signoff/pending). On the first repair's database (+23.5 ps) the
same what-if read +3.4 ps. Run 017's ECO read -88.0 ps on its unconverged route.

ECO under the kit update
------------------------

``make LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top`` (route on 8 threads) ran the ECO stage on the
repaired top with the ECO'd partition's views. Its start database already held the library that the
repair had read the partition's abstract into, and the first attempt crashed on it::

   [WARNING ODB-0229] Error: library (dprx_lane_eco) already exists
   Signal 11 received

The stage now gives the library a name that the start does not hold. The second attempt::

   [INFO FLW-0967] 4 partitions moved to the abstract in .../build/lane/handoff_kit_update/dprx_lane.lef (73 obstructions)
   [INFO FLW-0975] replaced 4 AOI221x1_ASAP7_75t_SL -> AO221x1 INVx2
   [INFO FLW-0975] replaced 1 AOI221x1_ASAP7_75t_R -> AO221x1 INVx2
   [INFO RSZ-0038] Inserted 15 buffers in 20 nets.

   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup           -6.3           -3.1
   slow   hold            45.1           37.6
   fast   setup          213.2          213.5
   fast   hold            10.4            7.8
   margins: setup 10 ps, hold 10 ps
   banned cells replaced: 5, left: 0
   nets rerouted: 40, routing violations: 0

The repair's estimate before the route was +11.5 ps at SS; the route from the guides (7,799 violations
in the first pass, 0 in the ninth) left -3.1 ps. ``make KIT_UPDATE=1 check-eco-top``::

   start cells    13724
   ECO cells      13744
   added             20
   removed            0
   resized            7
   moved              0
   changed           27  0.20% of the start's cells, limit 10%
   banned left        0
   eco-changes dprx: PASS

``signoff run signoff/dprx_eco.toml --record`` (8 cores, 29 minutes)::

   SIGNOFF FAIL dprx_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
   fail setup/func/SS: -0.003051 ns (at least 0), u_pixel_bank0/read_data[63]$_DFF_P_/QN to
   u_pacer/credits[5]$_SDFF_PP0_/D; 3 of 5154 endpoints miss, by 0.005372 ns in all

Hold +7.8 ps at FF, every pin within the slew limit, DRC clean on 71 of 352 windows, LVS clean, the
frozen comparison and the macros check passed (the ECO'd top now holds the ECO'd partition's abstract),
IR 1.15% and 1.12%, clock skew 37.1 ps. Flat timing on the ECO'd netlists of both levels (``make
check-flat-timing-slow FLAT_TOP_OUT=build/signoff/dprx_eco FLAT_LANE_OUT=build/signoff/dprx_lane_eco``,
and ``-fast``)::

   setup  WNS     -3.1 ps   TNS       -5.4 ps   failing endpoints 3
   hold   WNS     37.6 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  373.3 to  420.9 ps, mean  396.9   skew   47.6 ps
   flat_timing slow: FAIL
   setup  WNS    206.7 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS      7.8 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  214.9 to  247.1 ps, mean  228.1   skew   32.2 ps
   flat_timing fast: PASS

The miss is the path that the repair closed on the stock kit: the update costs it about 20 ps, the
ECO's repair sees it met on the estimated route, and the route takes the rest. A second repair round
on the ECO's routed result, or a larger setup margin in the top's repair, is the next step; neither was
run.

Not run
-------

``signoff run --release`` on the top's two configurations, for lack of time after the sign-off runs.
