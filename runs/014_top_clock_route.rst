Run 014: the top's clock routed by resistance, and the detailed route's load in the band
========================================================================================

The top was taken again from the tree of run 012 (same placement and tree scripts, commit b55d814's
``4_cts.odb``), to keep the routed clock on course and reach a detailed route. Every trial below
started from that database, at 1 to 4 threads, each in a build folder of its own.

Global route: what keeps the clock on course
--------------------------------------------

Run 012's global route took the band's clock leaves 300 to 500 um round the bank columns. The
overflow of the first iterations was at the first column: of 973 overflowing gcells' overflow, 773
were between x 60 and 80 um, where 460 nets cross the column, against about 110 free M6 tracks
over the bank (the only layer that crosses it in the band). The router's negotiation then moved
clock and data nets alike over the partitions.

The global router's options were tried on the same tree, figures on the global route's own
parasitics before repair (SS setup, FF hold):

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 10 16 10

   * - Global route
     - Iterations, runtime
     - Setup (ps)
     - Hold (ps)
     - core_clk sinks at SS (ps)
     - Longest clock detour
   * - run 012 (congestion only)
     - 47
     - -1,259.5
     - -340.8
     - 214.6 to 810.4
     - 440 um
   * - CUGR (``-use_cugr``)
     - 13 s, 16,315 overflow left
     - -1,128.4
     - -300.7
     - 247.2 to 934.7
     - 380 um
   * - 30% critical nets first
     - 39, 23 min
     - -1,583.7
     - -184.4
     - 217.2 to 645.5
     - n/a
   * - clock nets without their double spacing
     - 25, 10 min
     - -1,812.6
     - -331.0
     - 260.8 to 872.6
     - 423 um
   * - resistance-aware
     - 31 min
     - -81.0
     - +2.8
     - 147.1 to 407.9
     - 118 um
   * - resistance-aware, clock without double spacing
     - 11 min
     - -90.5
     - +5.2
     - 166.4 to 419.0
     - 117 um
   * - resistance-aware, 30% critical nets, clock without double spacing (taken)
     - 30, 15 min
     - -157.4
     - +5.2
     - 166.1 to 420.0
     - 114 um

The router's resistance weighting is what keeps the clock on course: every route with it has the top's
registers within 166 to 420 ps, as at the tree, and every route without it has them over 600 ps.
Without the clock's double spacing it converges in 11 to 15 minutes, against 31 with it. The stage
takes the last row's settings (commit 5a1482f); the row without the 30% of critical nets was run
later and came out 67 ps better before repair, which no later stage has used yet.

A route of the clock nets alone, the signal nets held back as special nets, put the registers
between 152 and 424 ps with 10,864 um of clock wire; the incremental route of the signal nets around
it stopped with a segmentation fault in the router (``addDirtyNet``), so that order was dropped.

Repair on the global route
--------------------------

Run 012's repairs stalled and their buffers could not be legalized (DPL-0036). The legalizer had
resized and moved the strip's port buffers, and the strip is one row high and full. The repairs now
hold the strip's cells (dont_touch) and run each round in a new session on the saved route. Run in
the same session as the global route, the first round's incremental route took the clock round the
columns again (registers up to 613 ps, setup -952.1 ps) and the second stopped on an edge usage of
65,535 (GRT-0228).

==============================================================  ========  ========  =====================
Global route (make, 8 threads)                                  Setup SS  Hold FF   Cells
==============================================================  ========  ========  =====================
after the route                                                 -157.4    +5.2      12,998
round 1: slew, setup (300 iterations), hold with 20 ps margin   -143.2    +14.2     301 buffers, 526 hold
                                                                                    buffers added
round 2: slew and setup on the new route                        -6.6      +14.2     6 more buffers
==============================================================  ========  ========  =====================

Hold at SS was +45.5 ps and setup at FF +200.5 ps after round 2.

Detailed route
--------------

The detailed route of the repaired global route (``make LANE_VIEW_SOURCE=routed route-top``, 14
threads) found more violations than run 012's, which had sent much of the band's traffic over the
partitions. With the wires now kept in the band, its M2 to M4 carry them::

   [INFO DRT-0199]   Number of violations = 29789.
   [INFO DRT-0199]   Number of violations = 21481.
   [INFO DRT-0199]   Number of violations = 20201.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2975    174    973     33   2094     19    172      6    417      4     20
   eolKeepOut           0   2370      0   1471      0   3107      0    537      0    319      0     30

Each iteration took 11 to 15 minutes, and the third was slower. At about 1,000 fewer a pass the route
would not have converged within hours, and it was stopped in its fourth iteration (18,560 at
70%). The global route derates M2 to M7 by 0.15 alike, while the partition, whose route converged in
four iterations, derates M2 by 0.6 and M3 by 0.45; the global route so counts on M2 and M3 tracks
that the band's pin access takes. A global route with the partition's derating (same tree,
resistance-aware) had not converged after 45 iterations, at about two minutes an iteration, and was
stopped.

Sign-off run on the first pass
------------------------------

To measure everything that does not need a clean route, a detailed route held to its first pass (29,512
violations, 14 threads, 14 minutes) was finished and streamed out as a trial, outside make, and given
to ``signoff run signoff/dprx.toml --only logic,layout,timing,gatesim,goals`` (6 cores, 9 minutes).
The first attempt found a naming fault: the tree's script gave the lane branch buffers and their
output nets the same names (``clk_lanes_west``, ``clk_lanes_east``), which a netlist can't hold, so
Yosys refused the final netlist and the two nets carried no parasitics::

   ERROR: Cannot add cell `\clk_lanes_east' because a signal with the same name was already created

The trial database's two buffers were renamed by script for the second attempt, and the tree's
script now names the nets ``clk_lanes_west_net`` and ``clk_lanes_east_net`` (commit 4ce4048). The
second attempt::

   SIGNOFF FAIL dprx (not signed off): 1 passed; failed: gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions;
   open: routing, ir, slack, electrical, goals; not applicable: frozen; not run: lock, design, bench,
   coverage, mutants, drc, lvs, rebuilt, levels, faults, record

Every check listed as failed there failed only on its own pending row (``nothing fails under the
pending row ... remove the row``), so the rows were removed. What is still open:

==========  ==================================================================================
Check       Figure (run 014, first detailed-route pass)
==========  ==================================================================================
routing     29,512 violations (M2 11,610, M4 7,274, M3 5,909); 95% in the band
slack       setup -178.5 ps at SS, 28 of 5,154 endpoints, ``u_msa/nvid[16]`` to
            ``u_pacer/less_two[23]``; hold +11.1 ps at FF, +44.6 ps at SS
ir          VSS 3.45% (24.2 mV) at bank 3 in the east column, VDD 2.07% at lane 3, against 1.4%
electrical  58 pins over the 320 ps slew limit at SS (worst 396 ps), one at TT and at FF
goals       die_area_um2 32,766 um2, within 32,800; the bench figure is read only in a whole run
==========  ==================================================================================

The clocks check passed: core_clk's mean arrival 382.4 ps at SS, skew 50.3 ps, port skew 15.9 ps, the
worst clock slew 55.3 ps. Power is 104.9 mW in all, 101.6 mW of it in the macros, each partition
counted at the 18.06 mW of its own run (an estimate, since the banks' view is typical only).

Flat timing on the same netlists and parasitics (``make check-flat-timing``)::

   flat timing, slow corner, 91748 leaf and partition cells
   setup  WNS   -178.5 ps   TNS    -2201.4 ps   failing endpoints 29
   hold   WNS     43.3 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  379.5 to  433.6 ps, mean  405.7   skew   54.1 ps
   flat_timing slow: FAIL
   flat timing, fast corner, 91748 leaf and partition cells
   setup  WNS    213.8 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS      9.9 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8191 flops   insertion  222.0 to  255.8 ps, mean  234.7   skew   33.9 ps
   flat_timing fast: PASS

The top's own flops now arrive in the window of the partitions' flops (379.5 to 433.6 ps against
382.0 to 426.4 ps at SS), and insertion and skew over every core_clk flop of both levels are within
595 ps and 100 ps at both corners. The slow run fails on setup alone.

.. image:: img/014_top_route_clock.png
   :width: 480

The clock nets and the clock tree's buffers of the trial database: every leaf stays in the band.

The setup miss is on the MSA-to-pacer comparators, whose nets cross the crowded span east of the first
column; at the global route the same endpoints were at -6.6 ps. A route with 29,512 violations on
these layers is no fair measure of their wires, so the figure stands only for this trial.

Placement spread over the band
------------------------------

The first pass's violations follow the cells. The global placement's target density lay half of the
way from the uniform density (0.48) to full, so the placer packed the band east of the first two bank
columns, where the bank registers, the pacer, the MSA parser and the unpacker meet, and left the east
segment about a quarter full. A trial placed with the target 15% of the way (0.558), with the same
tree, global route and repair scripts (two rounds, the second with the strip's port buffers alone
held, which commit 4ce4048 brought in after the second round had stopped on a first-round buffer in
the strip, RSZ-3006), and the first pass of the detailed route on 14 threads:

==============================================  =============  =============
Top, same scripts but the placement density     Half the way   15% of the way
==============================================  =============  =============
global route, runtime                           15 min         3 min
two repair rounds, setup SS / hold FF           -6.6 / +14.2   +6.6 / +14.2
first detailed-route pass, violations           29,789         12,066
first pass, runtime                             14 min         10 min
violations between x 80 and 110 um              9,377          3,161
==============================================  =============  =============

The placement script takes the 15% target (commit 17aa7a1). A whole detailed route of the trial was
started on 10 threads and stopped in its sixth pass, for want of time. Unlike the packed placement's,
its violations kept falling::

   [INFO DRT-0199]   Number of violations = 12066.
   [INFO DRT-0199]   Number of violations = 4451.
   [INFO DRT-0199]   Number of violations = 3753.
   [INFO DRT-0199]   Number of violations = 1876.
   [INFO DRT-0199]   Number of violations = 1486.

The sixth pass stood at 1,471 (at 70%) when it was stopped. Its passes took 6 to 14 minutes. No
sign-off run has read this route, and make has not built it: the next run is ``make LANE_VIEW_SOURCE=routed final-top`` from commit 17aa7a1 or later, then the top's
whole sign-off run, flat timing, the what-if and the ECO under the kit update.

Not checked
-----------

- Whether the spread placement's route reaches zero violations, and its timing, IR drop and slew after
  extraction. The sign-off figures above are the packed placement's first pass.
- The top's IR drop (VSS 3.45% at bank 3 in the east column) was not worked on.
- The global route without the 30% of critical nets came out 67 ps better before repair; the two were
  not compared after repair.
