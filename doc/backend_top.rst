Top back end
============

The placed ``dprx`` is taken through clock tree synthesis, timing repair, global and detailed routing,
fill and extraction to a routed database and a GDS that holds the four partitions. The top's back end
reads the routed partition's hand-off views (``LANE_VIEW_SOURCE = routed``), so its floorplan and
placement are built again from those views before the tree. Each stage is an OpenROAD script in
``flow/top`` that loads the slow and the fast Liberty lists together, each with the bank and
partition views of its corner, and saves its database in ``build/top/results/asap7/dprx/base``.

==================  ===================================  ============================================
Target              Script                               Result
==================  ===================================  ============================================
``cts-top``         ``flow/top/cts.tcl``                 ``4_cts.odb``: tree, balance, banks, repair
``grt-top``         ``flow/top/global_route.tcl``,       ``5_0_grt_routed.odb``: global route;
                    ``flow/top/grt_repair.tcl``          ``5_1_grt.odb``: two repair rounds
``route-top``       ``flow/top/detail_route.tcl``        ``5_2_route.odb``: detailed route
``finish-top``      ``flow/top/finish.tcl``              ``6_final.odb``, DEF, netlist, SPEF, pictures
(repair)            ``flow/common/eco.tcl``              ``repair/6_final.odb``: slew, setup and hold
                                                         repaired on the routed top, routed again
``final-top``       flow's KLayout stream-out            ``build/top/final.odb``, ``final.gds`` from
                                                         the repair
``handoff-top``     ``flow/top/abstract.tcl``,           ``build/top/handoff/``, see
                    ``flow/common/handoff_sdc.tcl``      :doc:`integration`
==================  ===================================  ============================================

The stages run on a fixed thread count (``TOP_BACKEND_THREADS``, 4), the detailed route on 14
(``TOP_ROUTE_THREADS``). ``make signoff`` builds the partition and its hand-off views first, then
the top on those views beside the partition's sign-off run and its ECO, each placement at 8 threads
as in the recorded runs; the top's sign-off run and its ECO follow the top's build. Each top run also
waits for the partition's sign-off run of the same GDS (dprx_lane before dprx, dprx_lane_eco before
dprx_eco), because the top's levels check reads that run's report.

Clock tree
----------

core_clk enters on the north edge just west of the east bank column, about 13 um from the northeast
corner. Before the tree is built, ``cts.tcl`` takes the banks' wclk and rclk and the partitions'
core_clk pins off the clock net, because the builder would hang them together on one macro tree far
from the top's registers. The builder then makes the register tree alone, from the top's registers and
clock gates. Leaf clusters are kept to 20 um and long clock nets are buffered again after the build,
because in the raised band of run 008 the default clusters left leaf buffer inputs at 355 ps of slew.

The builder clusters sinks without regard to the bank columns, and one of its leaves reached from x 160
to 297 um. Across a column a clock net finds only M6, which the data crossings fill, and in run 010 the
global route took such nets around the column's foot at ten times their length, so that the top's
registers arrived between 225 and 792 ps. Each clock net whose loads are registers or clock gates in
more than one band segment therefore keeps the loads in its driver's segment, and a copy of its driver
(buffer or clock gate) in each other segment takes the loads there. The copies hang on the level above,
whose few nets cross the columns. Split down to the root instead, the tree's top net ran 300 um along
the band.

A BUFx24 root buffer (``clk_root``) goes on the port net 3 um west of the pin and 2 um below the north
core edge. Its output net, the trunk, gets double width and spacing on M4 to M7 and drives the register
tree and the partitions' tree.

Partitions' tree
   The four partition pins, at the centres of the partitions' north edges, are driven by three
   buffers that the script places itself, at the foot of the band, 0.6 um above the partitions. The
   midpoint of each pair of pins falls on a bank column, so each buffer stands 6.83 um (half a column
   and 1 um) to one side of it. Their nets take the trunk's double width and spacing.

   ====================  ============  =============  ===========================================
   Buffer                Cell          Placed at x    Drives
   ====================  ============  =============  ===========================================
   clk_lanes_centre      BUFx24        157.38 um      the two branch buffers, from the trunk
   clk_lanes_west        BUFx16f       79.62 um       lanes 0 and 1 (arms of 45.7 and 32.0 um)
   clk_lanes_east        BUFx16f       221.48 um      lanes 2 and 3 (arms of 32.0 and 45.7 um)
   ====================  ============  =============  ===========================================

   The centre buffer's arms to the branch buffers are 77.8 um west and 64.1 um east. The trims below
   match the arms in delay.

Balance
   Every flop of a partition sits a further tree behind its pin, and the hand-off views give that
   tree's mean insertion (``dprx_lane_insertion.txt``). The script trims the tree with BUFx4 buffers,
   each placed at the pin that it drives and measured after it goes in:

   1. A register group is the registers under one clock gate, or under one leaf buffer with no gate
      above it. A group whose registers arrive on average more than three quarters of a buffer delay
      (20 ps at first) ahead of the 90th percentile of the top's registers gets a buffer ahead of its
      gate's CLK pin (gated) or its leaf's input (ungated), in up to three rounds. A gated group is
      delayed as a whole, because leaves under one gate that were delayed one by one spread apart
      again once legalized.
   2. Each partition pin that arrives more than half a buffer ahead of the latest of the four gets
      buffers in front of it until it does not.
   3. The mean arrival at the top's registers is compared with the mean partition pin arrival plus the
      partition's insertion. The early side gets buffers at its root on the trunk, so that the
      register tree's root is delayed to the partitions' flop arrival, or the partitions' tree to the
      registers.

Banks
   A bank's wclk and rclk pins stand at its foot, about 20 um below the band. After the balance, each
   bank's two clock pins are driven by a BUFx16f of their own (``clk_bank``\ *k*\ ``_buffer``), placed in
   the band beside the column's pin gap, 0.6 um above the partitions, and its net runs down the pin gap.
   The buffer takes the net that clocks the clock gate of the bank's write registers, traced back past
   any trim buffers that delay that gate, so the bank runs a little ahead of its write registers. The
   macro needs 50 ps of hold on its inputs. With the banks on the nearest register leaf they ran up to
   146 ps behind their write registers, and hold repair then put buffers on the read-enable path, which
   is bound by setup.

   The banks are clocked in every cycle, because the buffer's net lies ahead of the gate. A gated leaf,
   taken in the first routed run, lost the banks' writes in the final netlist's simulation.

   ======================  ======  ===========================================================
   Buffer                  Bank    Placed at (before legalization)
   ======================  ======  ===========================================================
   clk_bank0_buffer        0       0.3 um east of the pin gap, x 78.92 um
   clk_bank1_buffer        1       0.3 um east of the pin gap, x 156.68 um
   clk_bank2_buffer        2       1 um west of the pin gap, x 221.48 um
   clk_bank3_buffer        3       1 um west of the pin gap, x 299.24 um
   ======================  ======  ===========================================================

Hold margin
   Setup is repaired with 10 ps of margin and hold with 15 ps, with the HB delay cells freed for the
   hold repair only, as in the partition. Both corners are loaded, so hold is repaired at the fast
   corner while setup holds at the slow one. With 10 ps, the placement estimate's error against
   extraction left two scan inputs 1.6 ps short of hold at sign-off (run 008). With 20 ps the repair
   took 1,900 hold buffers into the full band, and legalizing them cost 225 ps of setup. Even at 15 ps
   the legalized hold buffers push cells on the MSA to pacer paths apart, so the tree stage ends with
   repair_design and a second setup repair. The repair on the global route's parasitics keeps 20 ps,
   to cover that estimate's error against extraction (run 014: +14.2 ps on the global route, +11.1 ps
   at sign-off on the first detailed-route pass). The partition keeps 20 ps at both stages (see
   :doc:`backend_lane`).

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7, with a flat derating of 0.15 and 60 congestion
iterations. On the bank-column floorplan a derating of 0.25 overflowed by 2,906 at the columns, where
only M6 runs east-west, and 0.15 with 30 iterations left 26 overflowing tracks (run 010). Each corner
reads the partition's timing model of that corner. Over a partition the top has only the free M6
tracks and M7, since the abstract holds M1 to M4 and the floorplan reserves M5.

Routed by congestion alone, the band's clock leaves were taken 300 to 500 um round the bank columns
and the top's registers arrived between 215 and 810 ps at SS (runs 010 and 012). The global router now
weighs each net's resistance (``-resistance_aware``) and gives the 30% of nets with the least slack
their way first, and the tree's clock nets lose their non-default rules before it runs: the longest
clock detour is 114 um and the registers arrive between 166 and 420 ps, as at the tree (run 014).
The trunk so routes at default width and spacing, not at the double width of the plan; with the
rules kept, the resistance-aware route converged too, in 31 minutes against 15.

The global route is saved before repair, and the repairs run in two sessions of their own
(``grt_repair.tcl``): slew, setup and hold with 20 ps of margin, then slew and setup again on the new
route. The buffers between the south pins and the partitions' south pins are held, since the strip
is narrow and, once resized, they could not be legalized within 10 um (DPL-0036, run 012). Run in the
global route's own session, the first round's incremental route took the clock round the columns
again and the second stopped on GRT-0228; in sessions of their own the rounds end at +12.1 ps setup
and +15.3 ps hold on the spread placement (run 015), and at +21.2 ps setup and -4.4 ps hold on ten
endpoints with the span east of the first column held to 52% (run 016).

The detailed route did not converge on this floorplan in four attempts. On the placement packed east
of the first two columns it stood at 20,201 violations after three passes (run 014). On the placement
spread over the band it fell from 12,798 to 1,090 in seven passes and was stopped, most of those left
lying in 20 um of the band just east of the first bank column, whose rows were 82% full (run 015).
With that span held to 52% the route fell from 14,233 to 2,566 in six passes, now with eight in ten
beside the third bank column, whose rows were 88.5% full (run 016). With every bank block held at 45%
(run 017) it fell from 11,167 to 537 after nine passes, every violation over the third bank column in
the band, where 433 nets crossed a column that has only M6 for wires running east-west. With the
output stage and the pixel FIFO fenced under the pixel pins and the unpacker east of the third
column (see :doc:`floorplan`), 240 nets cross that column, the global route needs 6 extra iterations
and 171.8 mm against 14 and 211.2 mm, and the detailed route falls from 7,792 to 0 in seven passes
(run 018). The route stage stops after nine passes at most.

Repair
------

The routed top missed setup at SS by 26.4 ps on 10 endpoints, from bank 0's read data register
through the pixel FIFO's multiplexer and the output stage into the pacer's credit count, where the
repaired global route had stood at +3.7 ps (run 018). A repair stage runs the ECO script
(``flow/common/eco.tcl``, see :doc:`kit_update`) on the routed database with the installed kit and no
banned cell: it extracts the route with the platform's rules, repairs slew and capacitance with 10% of
margin, then setup with 40 ps of margin and hold with 10 ps, routes every signal net again from its
guides at the route stage's pass limit and thread count, and fills. The setup margin
(``TOP_REPAIR_SETUP_MARGIN`` in ``flow/top/eco_margins.mk``) covers the kit update's cost and the
route's loss against the repair's estimate: on run 018's repair the update cost 20.7 ps at SS, and the
ECO's route came out 14.6 ps worse than its estimate, because the repair gives the nets it makes or
changes no parasitics. At 10 ps of margin the repaired top kept +14.4 ps and read -6.3 ps under the
update (run 018); at 40 ps it keeps +46.1 ps and reads +27.8 ps under the update (run 019). Its
database (``repair/6_final.odb``) is the top's final one: sign-off, the hand-off views, the kit
update's what-if and the kit update's ECO all read it. The slew repair comes first because some of the unpacker's long write data nets to banks 0 and 1 leave the 320 ps slew
limit once routed: 12 pins at SS on the route stage's result (worst 403.3 ps) and 13 after a repair of
setup and hold alone (worst 382.6 ps, run 018). Fill, extraction and
the GDS follow the ECO stage's own steps. The GDS merges the partition's GDS from the hand-off views.

Results
-------

======================================  ======================================================
Routed and repaired top, run 019        Value
======================================  ======================================================
setup slack SS, FF                      +46.1 ps (sign-off), +223.2 ps (flat timing at FF)
hold slack FF (sign-off)                +9.6 ps
core_clk, every flop of both levels     362.3 to 415.0 ps, skew 52.6 ps at SS (flat timing)
cell area (sign-off)                    2,008.2 um2
detailed router violations              0 after seven passes; the repair's route 0 after eight
kit update's what-if, SS setup          +27.8 ps
sign-off                                SIGNOFF PASS, 29 checks passed
======================================  ======================================================

Run 008 was routed in the raised band, with the builder's own tree for the partitions, a 10 ps hold
margin and no bank registers. Its figures below show what the present floorplan and tree replace. Run
010 is the first routed run of the bank columns and the tree described above.

======================================  ======================================================
Routed top, run 008                     Value
======================================  ======================================================
setup slack SS, FF                      +6.4 ps, +244.7 ps
hold slack SS, FF                       +10.4 ps, -1.6 ps (two scan inputs)
partition core_clk pins (SS, late)      192.9 to 195.4 ps
top registers, mean (SS, late)          389.2 ps
placed cells (no taps, no fill)         11,117, of which 1,572 um2 of cells
detailed router violations              0 after four iterations
======================================  ======================================================

The sign-off run and flat timing of this database are in run 008, and its open items in
signoff/pending.
