Run 021: the pacer keeps to the received lines, and the top rebuilt on it
========================================================================

Run 020 left the pacer's drift open: with Mvid rounded down (12,014 for 12,014.93 at Nvid 32,768,
3840x2160 at 24 Hz on HBR3) the pacer is 7.8 x 10^-5 slower than the source, every line starts about
1.5 cycles later after its BE than the one before, and over a whole frame of 2,160 lines the lag would
pass the pixel FIFO's 1,024 pixels near line 2,000. The rounding case passed only because it runs six
lines. This run fixes the design at that cause, adds a case that fails on the old pacer, rebuilds the
top, its ECO under the kit update and their sign-off, and repeats the release runs.

Cause
-----

The pacer's line period is Htotal pixel times at the credit rate Mvid / Nvid, and a line starts at the
end of BLANK if its first entry waits. A pacer faster than the source falls back to its received lines
by itself, since BLANK then ends on an empty head and the line restarts through FILL. A slower one
never does: nothing in it compares its line starts with the received lines, so the lag grows by the
same fraction of Htotal on every line.

Fix
---

``dprx_pacer`` (:doc:`../doc/top`, line start latency) times every line start that the FIFO stores
while it holds no other: an 11-bit count is loaded with twice the fill length plus 64 and counts
released symbol times down. A line that keeps to the received lines leaves the head at most twice the
fill length after it is stored, and a transfer unit adds up to 64 symbol times; a line whose count has
run out when it leaves is late, and BLANK after it ends two positions early. The FIFO reports each
stored line start (``stored_line_start``) and the output stage the line-start flag of its head
(``head_line_start``); stores and departures reach the check through flops.

The first form stamped the two oldest line starts with a 12-bit count and shortened the blanking
through a second blanking register. It added 561 cells to the top's netlist and put the top at 53.7%
at the floorplan against 52% within a point (the floorplan check failed, and that build was stopped).
The second form, with the count and the early end of BLANK, still read 53.03%. The third registers
stores and departures, so that pix_ready drives one more flop, and keeps one adder for the pending
count: +31.0 um2 of synthesized cells against run 020, 52.877% at the floorplan (2,793.91 um2 of
5,283.79).

Tests
-----

The review run gains the lag case (:doc:`../doc/verification_top`): Mvid 64 at Nvid 128 for 200 pixels
in 397 symbol times, 0.75% slow, FEC off; pix_ready held low and a core reset in a first frame of 24
lines, then 120 checked lines. Bench built by Verilator from the repository, run alone and in the review
run:

============================  ============================================================================
Pacer                         lag case
============================  ============================================================================
run 020's (no correction)     ``BENCH FAIL lag: line 91 starts 1114 cycles after its BE, later than the
                              pacer's limit allows (1108.8)``
this run's                    ``lag: line 0 starts 753 cycles after its BE, later lines at most 1063
                              (limit 1104.8), the last 40 within 1019 to 1063`` and ``review: lag passed``
this run's, reset of the      ``BENCH FAIL lag: line 55 started 681 cycles after line 54, outside the 200
check's flops dropped         pixel times of Htotal (502.5 to 547.4)``
============================  ============================================================================

The last row drops the reset of the whole latency check by hand. The sign-off mutant that this build's
sign-off runs drew in the new logic (survivor 101: ``rtl/top/dprx_pacer.v:127 ... rst_n stuck at 1 in
'if (!rst_n) begin', in the logic of u_pacer.start_left``) drops only the reset of ``start_left``,
which registers a departure; no departure can happen from the second cycle of a core reset, so the flop
is 0 when the reset ends either way, and the mutant changes no port by this reasoning. The lag case
with the sign-off's mutant 101 gives the same figures as without it. The pix_ready stall before the
reset was added for this mutant, before that reasoning, and stays: it makes line starts wait at the
reset whatever the phase of the clocks, which the hand-made mutant needs in the review run.
The model's pacer (``model/receiver.py``) follows
the RTL, and a model test runs 300 lines of the same stream: the latency grows by 3 symbol times a
line without the correction and stays within 8 of 64 with it. Every other bench run and review case
passes unchanged. The rounding case still passes; its six lines stay far below the limit, which its
lag reaches after about 160 lines (calculated, not simulated).

Build
-----

Commit 4741673 holds the RTL, built in /work/clean on the partition of run 020, whose inputs did not
change (its stages were not redone, by their content stamps): ``make THREADS=8 LANE_VIEW_SOURCE=routed
final-top handoff-top`` (00:30 to 01:39). The route fell from 8,530 violations to 1,577, 1,512, 127 and
0, and the repair stage::

   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup          -12.9           23.5
   slow   hold            33.5           33.6
   fast   setup          192.9          199.8
   fast   hold             9.1            8.8
   margins: setup 40 ps, hold 10 ps
   nets rerouted: 49, routing violations: 0
   check_sdc dprx_shift.sdc: PASS, 888 commands, 6 clocks, 5846 figures equal to the flow sdc's

Run 020's repair stage reached +46.1 ps; the worst path now runs from pix_ready into the pacer's credit
count, which the repair stage's 40 ps margin did not reach.

``make picture-top``, asked for alone after the build, rebuilt the top's floorplan and placement on the
placed partition's views (the default LANE_VIEW_SOURCE) and stopped at the clock tree, since the
picture's rule had the final database as a prerequisite. The floorplan and placement were rebuilt with
``LANE_VIEW_SOURCE=routed`` (the same figures as the build's, legalized HPWL 114,588.1 um), the later
files' dates were put back in their order without touching their content, and the picture's rule no
longer has the database as a prerequisite.

Sign-off of the top
-------------------

``signoff run signoff/dprx.toml -j 5 --record`` on this build::

   PASS  slack        42 of 42 items passed
   figures: ... synth_cells=11424 die_area_um2=32766 core_area_um2=32249 cell_area_um2=2044.7
   wire_length_um=1.4987e+05 power_mw=105 period_ns=0.9434 setup_slack_ns=0.017902
   hold_slack_ns=0.008788 ...
   SIGNOFF PASS dprx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +17.9 ps at SS (pix_ready to ``u_pacer/credits[8]``), hold +8.8 ps at FF; static IR 1.15% on VDD
and 1.12% on VSS (estimates); port-register skew of core_clk 15.1 ps at SS and 23.5 ps at FF against
47.2 ps; worst slew 306 ps at SS; coverage 99.1% of lines and 98.7% of branches by the design's own
bench. ``--record`` wrote the figures to runs/signoff.csv instead of comparing them. The mutant check
of this run used the lag case without the pix_ready stall and listed survivor 101, within the bar.

The top's ECO under the kit update
---------------------------------

``make THREADS=8 LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top`` and ``check-eco-top``, with
flow/common/eco.tcl as in run 020: six banned AOI221x1 replaced, the route clean::

   corner check start WNS (ps)   ECO WNS (ps)
   slow   setup           14.6           11.1
   slow   hold            34.2           33.6
   fast   setup          194.3          191.5
   fast   hold             8.0           13.6
   changed           23  0.16% of the start's cells, limit 10%
   eco-changes dprx: PASS

``signoff run signoff/dprx_eco.toml -j 5 --record`` on it::

   FAIL  electrical   11 of 13 items passed, 152 s
           fail slew/func/SS: 1 pins over; worst input401/Y 0.324 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst input401/Y 0.324 ns (at most 0.32)
   SIGNOFF FAIL dprx_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna,
   rebuilt, faults, record

(setup +8.2 ps at SS, hold +13.6 ps at FF). input401 is the buffer of scan_in[29] on the west edge;
it drives 216 um of wire to u_lane2's scan_in[7] (47.3 fF). In run 020 its slew was under the 306 ps
of that run's worst pin; the update's capacitance takes it to 324 ps. eco.tcl's design repair ran with
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``: it works on wire-load models,
not on the SPEF that eco.tcl reads for timing, and so it did not see the wire. By the start's SPEF two
pins were over 320 ps before the ECO: u_deskew/_245_/Y (323 ps), which the wire-load repair resized by
chance, and input401/Y (321 ps).

Two fixes were tried, each in ``flow/top/eco_kit_update.tcl`` around eco.tcl, which redoes only this
stage:

1. The design repair on placement parasitics (``estimate_parasitics -placement`` before each
   repair_design call, the SPEF read again after it): it found 4 slew violations, inserted 8 buffers
   in 4 nets, needed nine route passes, and by its own extraction left input401/Y at 325 ps and three
   more pins over 320 ps (u_deskew/_245_/Y 326 ps, u_pixel_fifo/_1136_/A2 322 ps, place1446/A 321
   ps). It was taken back.
2. After the wire-load repair, the driver of every pin still over its limit by the start's SPEF gets
   the next drive strength of its kind (``FLW-0990``); legalization and route treat it as any resized
   cell. On this start that is one cell::

      [INFO FLW-0990] slew at input401/Y: input401 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L

   and the ECO::

      corner check start WNS (ps)   ECO WNS (ps)
      slow   setup           14.6           11.0
      slow   hold            34.2           33.5
      fast   setup          194.3          191.4
      fast   hold             8.0           13.7
      margins: setup 25 ps, hold 10 ps
      banned cells replaced: 6, left: 0
      nets rerouted: 32, routing violations: 0
      changed           24  0.17% of the start's cells, limit 10%
      eco-changes dprx: PASS

   By the ECO's extraction input401/Y is at 215 ps and no pin is over its limit (worst slack +12.3
   ps).

``signoff run signoff/dprx_eco.toml -j 8 --record`` on the second fix::

   PASS  electrical   13 of 13 items passed, 117 s
   figures: ... synth_cells=11424 die_area_um2=32766 core_area_um2=32249 cell_area_um2=2045.5
   wire_length_um=1.4966e+05 power_mw=105.13 period_ns=0.9434 setup_slack_ns=0.008144
   hold_slack_ns=0.013652 ...
   SIGNOFF PASS dprx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +8.1 ps at SS and hold +13.7 ps at FF under the kit update. Its mutant check lists survivor 101,
the start_left reset above, within the bar.


Own checks
----------

``make THREADS=8 LANE_VIEW_SOURCE=routed check-floorplan check-scan check-reset check-vt
check-flat-timing``::

   check_floorplan lane: PASS (0 failed)
   check_floorplan top: PASS (0 failed)
   check-scan dprx_lane final: PASS (8 chains, 2302 flops shifted in 477 cycles, lengths match the chain table)
   check-scan dprx final: PASS (38 chains, 11566 flops shifted in 524 cycles, lengths match the chain table)
   check-reset dprx_lane rtl, synth and final: PASS (12 outputs known after reset, 3263 samples)
   check-reset dprx rtl, synth and final: PASS (6 outputs known after reset, 9185 samples)
   check-vt dprx_lane final: PASS (SLVT 0.0% of 19475 cells, limit 32%; L 9586, R 9889)
   check-vt dprx final: PASS (SLVT 23.6% of 13980 cells, limit 32%; L 4017, R 6670, SL 3293)
   setup  WNS     37.6 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     32.0 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8216 flops   insertion  367.1 to  435.5 ps, mean  395.3   skew   68.4 ps
   flat_timing slow: PASS
   setup  WNS    202.3 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS      6.9 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8216 flops   insertion  211.4 to  256.8 ps, mean  226.5   skew   45.4 ps
   flat_timing fast: PASS

The floorplan check reads the top at 52.9% (target 52% within a point). The top's own flops now
arrive at 393.9 to 435.5 ps at SS, the partitions' at 367.1 to 408.3 ps (run 020: 362.3 to 415.0 ps
over both, 52.6 ps of skew); the skew of 68.4 ps stays within 100 ps.

``make THREADS=8 LANE_VIEW_SOURCE=routed check-flat-timing-eco`` (new in this run, and part of
``make signoff`` now) on the ECO'd netlists and parasitics of both levels::

   setup  WNS     21.5 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     33.5 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8216 flops   insertion  376.6 to  442.7 ps, mean  404.6   skew   66.1 ps
   flat_timing slow: PASS
   setup  WNS    192.7 ps   TNS        0.0 ps   failing endpoints 0
   hold   WNS     12.3 ps   TNS        0.0 ps   failing endpoints 0
   core_clk all         8216 flops   insertion  217.6 to  258.5 ps, mean  232.5   skew   40.9 ps
   flat_timing fast: PASS

Release runs
------------

``signoff run signoff/NAME.toml --release --out`` a folder of its own under the cache, on the build
above. The partition's runs read its unchanged build; the top's read the commit of the final lag case
(1ea31fb) and, for the ECO, the commit of the ECO's upsizing (2e35dcd):

=============  ===============================================  ===========  ============
Configuration  Verdict                                          Threads      Ran
=============  ===============================================  ===========  ============
dprx_lane      SIGNOFF PASS, 29 passed                          3            00:37-01:00
dprx_lane_eco  SIGNOFF PASS, 30 passed                          3            01:08-01:28
dprx           SIGNOFF PASS, 30 passed, the record check among  5            02:47-03:27
               them
dprx_eco       SIGNOFF PASS, 31 passed, the record check among  6            04:18-04:57
               them
=============  ===============================================  ===========  ============

Their last lines::

   SIGNOFF PASS dprx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dprx_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's figures equal run 020's. The dprx_eco release run lists the same two survivors. The dprx release run lists two survivors within the mutants
bar: 101, the start_left reset above, and 102, the bank read-enable mutant, which only the second top
bench catches and a release run does not count::

   note: survivor 101 (control): rtl/top/dprx_pacer.v:127: u_regs.gen_counter[0].u_counter.rst_n stuck
   at 1 in 'if (!rst_n) begin', in the logic of u_pacer.start_left
   note: survivor 102 (control): rtl/top/dprx_pixel_fifo.v:116: 'read_pointer[1:0] == 2'd3' stuck at 1
   in 'read & (read_pointer[1:0] == 2'd3)', in the logic of u_pixel_fifo.bank_read_enable

CI (``env -i PATH=$PATH HOME= CI_CORES=6 bash .ci/run`` on a fresh clone of commit 7b4feda, beside
these runs) ended with ``ci: 20 passed, 0 failed``.

Layout picture
--------------

.. image:: img/021_top_final.png

``make picture-top`` on the top's final database of this build, M7 to M9 hidden.

Not run
-------

- ``make signoff`` was not run as one command from an empty build folder for this commit; its steps
  were run one by one on the build above, whose partition stages are run 020's.
- The partition's ECO (``flow/common/eco.tcl``) and the top's repair stage keep the slew repair on
  wire-load models; their sign-off runs pass the slew limit, and changing eco.tcl redoes both.
- The partition's plain sign-off runs were not repeated; its inputs did not change, and its release
  runs above repeat run 020's figures.
- The 4K24 rounding lag over a whole frame is calculated, not simulated.
- Tag v1.0 moves from run 020's commit to the commit that records this run's verdicts.
