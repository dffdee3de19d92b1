Run 019: setup margins that cover the kit update and the route
==============================================================

Run 018's top signed off on the installed kit, but its ECO under the kit update missed setup by 3.1 ps
at SS on 3 endpoints. Run 018 measured two losses that the repair's 10 ps of setup margin did not
cover:

- The kit update costs the repaired top 20.7 ps of setup at SS (``make whatif-top``: +14.4 ps on the
  installed kit, -6.3 ps under the update), so the top kept no setup margin before its ECO.
- The ECO's repair estimated +11.5 ps, and its route from the guides left -3.1 ps: a loss of 14.6 ps.
  The repair times the nets it makes or changes without parasitics (their wires are destroyed before
  the route, and the estimate gives them none), so the routed result is worse than the estimate on
  exactly the nets that the repair touched.

This run raises the two margins, and changes nothing else. ``flow/top/eco_margins.mk`` sets the setup
margin of the top's repair stage to 40 ps (the update's 20.7 ps and the route's 14.6 ps, with room) and
that of the top's ECO under the kit update to 25 ps (the route's loss and 10 ps). Both stages read the
file's content as an input, so make redid the repair stage and every stage after it, on run 018's
route; nothing before the repair changed. The partition is run 016's. The figures below were taken
from the logs and reports of commit 4ea212c's build (``make LANE_VIEW_SOURCE=routed final-top
handoff-top``, then the runs named), on a machine that was replaced before the last runs ended; its
logs are not kept.

Repair stage
------------

On the routed top (setup -26.4 ps at SS on 10 endpoints, as in run 018) the stage repaired slew first:
17 slew violations, 14 buffers on 17 nets. Setup repair with 40 ps of margin then resized 8 cells
(2 to a larger drive, 6 to a faster Vt) and added 1 buffer, for an estimated +48.2 ps. Hold repair with
10 ps of margin found nothing to do. The route from the guides (14 threads) fell from 7,584 violations
in its first pass to 1,290, 978, 81, 22, 22, 4 and 0 in its eighth. The stage's report:

The stage's lines, from the rebuild below, which repeats every figure of the first build::

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 17 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0982] 14116 signal nets routed again from their guides
   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup          -26.4           46.1
   slow   hold            44.1           37.4
   fast   setup          212.7          226.2
   fast   hold            10.8            9.6
   margins: setup 40 ps, hold 10 ps
   banned cells replaced: 0, left: 0
   nets rerouted: 30, routing violations: 0

======  =====  ====================  ==================  ==================
Corner  Check  Routed top, run 018   Run 018's repair    Run 019's repair
======  =====  ====================  ==================  ==================
SS      setup  -26.4 ps              +14.4 ps            +46.1 ps
SS      hold   +44.1 ps              +44.8 ps            +37.4 ps
FF      setup  +212.7 ps             +217.0 ps           +226.2 ps
FF      hold   +10.8 ps              +10.6 ps            +9.6 ps
======  =====  ====================  ==================  ==================

The routed result gave back 2.1 ps of the estimate's 48.2 ps. FF hold ends 0.4 ps under the 10 ps
margin after the route, and met.

Sign-off
--------

``signoff run signoff/dprx.toml --record -j 4`` on the repaired database::

   SIGNOFF PASS dprx: 29 passed

Its figures, as written to runs/signoff.csv: setup_slack_ns=0.046072, hold_slack_ns=0.009552,
cell_area_um2=2008.16, wire_length_um=145646, power_mw=104.743, die_area_um2=32765.6. The worst setup
path runs from bank 0's read data register (``u_pixel_bank0/read_data[63]``) to the pacer's phase
(``u_pacer/phase[2]``); the worst hold path at FF is the scan input of ``u_regs/gen_counter[2]`` from
``u_regs/response_data[9]``. Output hold +39.2 ps, DRC clean on the 71 of 352 windows that the deck
sampled, static IR 1.152% on VDD and 1.118% on VSS (estimates), core_clk port-register skew 10.2 ps at
SS and 19.5 ps at FF, clock slew 55.9 ps at TT.

Flat timing on the sign-off netlists and parasitics (``make LANE_VIEW_SOURCE=routed
check-flat-timing``), PASS at both corners:

==========================  ===================  ===================
Figure                      SS                   FF
==========================  ===================  ===================
setup WNS                   +46.1 ps             +223.2 ps
hold WNS                    +42.3 ps             +8.6 ps
core_clk, every flop        362.3 to 415.0 ps,   206.9 to 241.6 ps,
                            skew 52.6 ps         skew 34.7 ps
top flops                   377.1 to 415.0 ps
partition flops             362.3 to 405.6 ps
pixel FIFO banks            330.3 to 386.1 ps    194.3 to 227.2 ps
==========================  ===================  ===================

Skew over both levels grows from 43.5 to 52.6 ps at SS (run 018), within the 100 ps limit: the
earliest partition flop now arrives at 362.3 ps against 370.9 ps, and the latest top flop at 415.0 ps
against 414.4 ps. The cause of the partition's earlier arrival, after a stage that changed no clock
cell, was not traced.

Kit-update what-if
------------------

``make whatif-top`` on the repaired database:

======  =====  ==================  ==================  =======
Corner  Check  Installed kit       Updated kit         Change
======  =====  ==================  ==================  =======
SS      setup  +46.1 ps            +27.8 ps            -18.3
FF      hold   +9.6 ps             +9.3 ps             -0.3
======  =====  ==================  ==================  =======

The top now keeps 27.8 ps of setup margin before its ECO (run 018: -6.3 ps), and the partition's
what-if still costs 0.8 ps (run 009).

ECO under the kit update
------------------------

``make LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top`` with 25 ps of setup margin: the five AOI221x1
(four SLVT, one RVT) became AO221x1 and INVx2 each, the slew repair added 14 buffers and resized 1
cell, setup repair found no endpoint under the margin, and hold repair added 1 buffer. The route from
the guides fell from 7,691 violations to 1,293, 1,011, 47, 21, 21 and 0 in its seventh pass. The
stage's report, with the updated extraction:

======  =====  ==================  ==================
Corner  Check  Start (updated)     ECO
======  =====  ==================  ==================
SS      setup  +27.8 ps            +24.1 ps
SS      hold                       +36.3 ps
FF      setup                      +224.8 ps
FF      hold   +9.3 ps             +9.2 ps
======  =====  ==================  ==================

No banned cell is left and the route has no violation. ``make KIT_UPDATE=1 check-eco-top``: PASS, 26
cells changed (20 added, 6 resized, 0 moved), 0.19% of the start's cells against the 10% limit, 0
banned left.

Partition runs
--------------

On the same machine, ``signoff run --release`` gave SIGNOFF PASS on ``signoff/dprx_lane.toml`` (29
passed) and ``signoff/dprx_lane_eco.toml`` (30 passed), each with its own ``--out``. A ``make signoff``
from a fresh clone of commit 4ea212c gave SIGNOFF PASS at dprx_lane (29 passed, every figure equal to
the recorded ones) and at dprx_lane_eco (30 passed), and SIGNOFF FAIL at dprx on the record check alone
(29 others passed): that clone's runs/signoff.csv did not yet hold the figures that the ``--record``
run above had written. Its later steps did not run before the machine was replaced.

Rebuild on a new machine
------------------------

After the machine was replaced, make rebuilt everything from the scripts of commit 4ea212c (the
commits after it change only records and documents) into an empty build folder, in the order that
``make signoff`` takes, with the stages and runs that do not depend on each other side by side:

- ``make THREADS=8 final-lane handoff-lane``: the partition's route fell from 3,327 violations to 316,
  198, 1 and 0, from the same 3,327 as run 009, and both resolved SDC files passed their check with 208 commands and
  5,166 figures.
- ``signoff run signoff/dprx_lane.toml -j 4``: SIGNOFF PASS dprx_lane, 29 passed, the record check
  among them (setup_slack_ns=0.012783, hold_slack_ns=0.013856, cell_area_um2=2866.9,
  wire_length_um=68004, power_mw=18.059, as recorded).
- ``make THREADS=8 LANE_VIEW_SOURCE=routed final-top handoff-top``: the top's detailed route fell
  from 7,792 violations to 0 in seven passes, run 018's figures pass for pass; the repair stage's
  route fell from 7,584 to 0 in eight passes and its report is the one above, figure for figure; both
  resolved SDC files passed their check with 888 commands, 6 clocks and 5,794 figures.
- ``make THREADS=8 KIT_UPDATE=1 eco-lane handoff-eco-lane``: the partition's ECO route began with
  3,376 violations, run 011's figure, and ended at 0.
- ``make THREADS=8 KIT_UPDATE=1 check-eco-lane`` and ``signoff run signoff/dprx_lane_eco.toml -j 2``:
  SIGNOFF PASS dprx_lane_eco, 30 passed.
- ``signoff run signoff/dprx.toml -j 6`` on the rebuilt top: SIGNOFF PASS dprx, 30 passed, the record
  check among them (setup_slack_ns=0.046072, hold_slack_ns=0.009552, cell_area_um2=2008.2,
  wire_length_um=1.4565e+05, power_mw=104.74), which the first build's ``make signoff`` had failed
  before runs/signoff.csv held run 019's figures.
- ``make THREADS=8 LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top check-eco-top``: the ECO's report
  repeats the figures above (setup +27.8 to +24.1 ps at SS, hold +9.3 to +9.2 ps at FF), and::

     start cells    13724
     ECO cells      13744
     added             20
     removed            0
     resized            6
     moved              0
     changed           26  0.19% of the start's cells, limit 10%
     banned left        0
     eco-changes dprx: PASS

- ``signoff run signoff/dprx_eco.toml --record -j 10`` on the top's ECO'd database, under the kit
  update, 12 minutes::

     SIGNOFF PASS dprx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
     figures: ... cell_area_um2=2009.5 wire_length_um=1.4524e+05 power_mw=104.87 period_ns=0.9434
     setup_slack_ns=0.024081 hold_slack_ns=0.009223 ...

  Setup +24.1 ps at SS and hold +9.2 ps at FF, slew, DRC, LVS, IR, the frozen comparison and the macros
  check among the passed checks; runs/signoff.csv now holds these figures for dprx_eco.
- Flat timing on the ECO'd netlists and parasitics of both levels (``make LANE_VIEW_SOURCE=routed
  check-flat-timing FLAT_TOP_OUT=build/signoff/dprx_eco FLAT_LANE_OUT=build/signoff/dprx_lane_eco
  FLAT_DIR=build/checks/flat_eco``)::

     setup  WNS     24.1 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS     36.3 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  369.8 to  421.7 ps, mean  395.6   skew   52.0 ps
     flat_timing slow: PASS
     setup  WNS    218.3 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS      9.2 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  212.1 to  246.2 ps, mean  227.0   skew   34.1 ps
     flat_timing fast: PASS

Not run
-------

- ``signoff run --release`` on ``signoff/dprx.toml`` and ``signoff/dprx_eco.toml``: the first build's
  runs did not end before that machine was replaced, and the rebuild left no time for them.
- ``make signoff`` as one command from a clean checkout: its steps were run one by one on the rebuild
  above, the project's own checks on the ECO'd netlists aside from flat timing not among them.

The layout picture is run 018's: this run added 15 cells to that database and rerouted its signal
nets, and no new picture was taken.
