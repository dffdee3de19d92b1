Run 022: make signoff from a clean checkout of the release design, and its release runs
======================================================================================

Run 021 signed off the top on the pacer's line start latency check, but from the steps of
``make signoff`` run one by one on a build whose partition stages were run 020's. This run takes the
whole sign-off as one command from a fresh clone of commit 0ecec5f into an empty build folder
(``make signoff``, at its defaults: the builds at 8 threads, each sign-off run at 4, at most three steps
at a time), and runs ``signoff run --release`` on each of the four configurations of the same build,
each into a folder of its own. The RTL, constraints and flow scripts are those of run 021 (commit
5d8a85b); commit 0ecec5f changes only how ``make signoff`` orders its steps.

make signoff
------------

``make signoff`` ran its steps side by side where one does not need another's result: the partition's
build first; then its sign-off run, its ECO under the kit update and the top's build together; the
top's sign-off run and its ECO after the top's build; the own checks last. No build step reads a
sign-off run's output, so the order changes no result. It ran from 05:52:30 to 09:39:12 (3 hours 47
minutes), against 5 hours 21 minutes for run 020's steps in a row, and ended with::

     lane-build         pass       3671 s
     signoff-lane       pass       1130 s  SIGNOFF PASS dprx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     lane-eco-build     pass       3734 s
     lane-eco-check     pass          5 s  eco-changes dprx_lane: PASS
     signoff-lane-eco   pass        952 s  SIGNOFF PASS dprx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     top-build          pass       4576 s
     signoff-top        pass       3231 s  SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     top-eco-build      pass       1164 s
     top-eco-check      pass          3 s  eco-changes dprx: PASS
     signoff-top-eco    pass       3114 s  SIGNOFF PASS dprx_eco: 31 passed; not applicable: antenna, rebuilt, faults
     own-checks         pass       1077 s  flat_timing fast: PASS
   signoff: every step passed

A CI run (``.ci/run`` on a fresh clone of 0ecec5f, ``CI_CORES=6``) ran beside the partition's build,
which therefore took 61 minutes against 53 in run 020. The three steps after it kept the machine at a
load of 15 to 18 while the top's route (14 threads) and the partition's ECO route (6) overlapped.

Each step, with the lines it printed:

- Partition build: the route fell from 3,327 violations to 316, 198, 1 and 0, and both resolved SDC
  files passed their check (``check_sdc dprx_lane.sdc: PASS, 208 commands, 2 clocks, 5166 figures
  equal to the flow sdc's``); the step also wrote the updated copy of the kit (133 banned cells set
  dont_use).
- ``signoff run signoff/dprx_lane.toml``: setup_slack_ns=0.012783, hold_slack_ns=0.013856,
  cell_area_um2=2866.9, wire_length_um=68004, power_mw=18.059, the record check among the passed;
  static IR 0.38%, coverage 100% of lines and 99.6% of branches.
- Partition ECO under the kit update: the 9 AOI221x1 replaced, the route from 3,376 violations to
  250, 194, 4, 2, 2 and 0::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup            7.0           78.2
     slow   hold            46.4           46.5
     fast   setup          162.9          195.9
     fast   hold            14.3           14.1
     changed           20  0.10% of the start's cells, limit 10%
     eco-changes dprx_lane: PASS

- ``signoff run signoff/dprx_lane_eco.toml``: setup_slack_ns=0.084774, hold_slack_ns=0.014098.
- Top build on the routed partition's views: the route fell from 8,530 violations to 1,577, 1,512,
  127 and 0, and the repair stage's route from 8,242 to 0 in seven passes::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup          -12.9           23.5
     slow   hold            33.5           33.6
     fast   setup          192.9          199.8
     fast   hold             9.1            8.8
     margins: setup 40 ps, hold 10 ps
     nets rerouted: 49, routing violations: 0
     check_sdc dprx.sdc: PASS, 888 commands, 6 clocks, 5846 figures equal to the flow sdc's
     check_sdc dprx_shift.sdc: PASS, 888 commands, 6 clocks, 5846 figures equal to the flow sdc's

- ``signoff run signoff/dprx.toml``::

     PASS  record       18 of 18 items passed, 0 s
     figures: ... synth_cells=11424 die_area_um2=32766 core_area_um2=32249 cell_area_um2=2044.7
     wire_length_um=1.4987e+05 power_mw=105 period_ns=0.9434 setup_slack_ns=0.017902
     hold_slack_ns=0.008788 ...
     SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Static IR 1.1537% on VDD (at u_pixel_bank3) and 1.1183% on VSS (at u_pixel_bank2), against 1.4%;
  worst slew 0.306 ns at u_deskew/_245_/Y at SS; core_clk port-register skew 15.1 ps at SS and 23.5
  ps at FF against 47.2 ps; coverage 99.1% of lines and 98.7% of branches; control mutants 19 of 20
  caught.
- Top ECO under the kit update, on the ECO'd partition's views: the six AOI221x1 replaced, the
  scan_in[29] buffer upsized (``[INFO FLW-0990] slew at input401/Y: input401 BUFx2_ASAP7_75t_L ->
  BUFx3_ASAP7_75t_L``), the route from 8,258 violations to 0 in five passes::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup           14.6           11.0
     slow   hold            34.2           33.5
     fast   setup          194.3          191.4
     fast   hold             8.0           13.7
     margins: setup 25 ps, hold 10 ps
     banned cells replaced: 6, left: 0
     nets rerouted: 32, routing violations: 0
     changed           24  0.17% of the start's cells, limit 10%
     banned left        0
     eco-changes dprx: PASS

- ``signoff run signoff/dprx_eco.toml``: setup_slack_ns=0.008144, hold_slack_ns=0.013652,
  cell_area_um2=2045.5, power_mw=105.13, the record check among the passed.
- Own checks::

     check_floorplan lane: PASS (0 failed)          (utilization 54.0% of 5759 um2)
     check_floorplan top: PASS (0 failed)           (utilization 52.9% of 5284 um2)
     check-scan dprx_lane final: PASS (8 chains, 2302 flops shifted in 477 cycles, lengths match the chain table)
     check-scan dprx final: PASS (38 chains, 11566 flops shifted in 524 cycles, lengths match the chain table)
     check-reset dprx_lane rtl, synth and final: PASS (12 outputs known after reset, 3263 samples)
     check-reset dprx rtl, synth and final: PASS (6 outputs known after reset, 9185 samples)
     check-vt dprx_lane final: PASS (SLVT 0.0% of 19475 cells, limit 32%; L 9586, R 9889)
     check-vt dprx final: PASS (SLVT 23.6% of 13980 cells, limit 32%; L 4017, R 6670, SL 3293)

  Flat timing over both levels, on the installed kit and on the ECO'd netlists under the kit update:

  ==========  ==========  =========  =========  ========================  ==========
  Netlists    Corner      Setup WNS  Hold WNS   core_clk insertion        Skew
  ==========  ==========  =========  =========  ========================  ==========
  signed off  SS          +37.6 ps   +32.0 ps   367.1 to 435.5 ps         68.4 ps
  signed off  FF          +202.3 ps  +6.9 ps    211.4 to 256.8 ps         45.4 ps
  ECO'd       SS          +21.5 ps   +33.5 ps   376.6 to 442.7 ps         66.1 ps
  ECO'd       FF          +192.7 ps  +12.3 ps   217.6 to 258.5 ps         40.9 ps
  ==========  ==========  =========  =========  ========================  ==========

  8,216 flops each, every run ``flat_timing ...: PASS``.

Every figure of this build equals run 021's (and, for the partition, run 020's): the route passes of
both levels, the repair stage's and both ECOs' reports, the ECO change counts, every figure of the four
sign-off runs and of the own checks. The layout picture of the top (``make picture-top``) is
byte-identical to run 021's.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out`` a folder of its own under the cache, on the
build above, each started as soon as ``make signoff`` had built its database:

=============  ==================================================  ============
Configuration  Verdict                                             Ran
=============  ==================================================  ============
dprx_lane      SIGNOFF PASS, 29 passed                             07:39-08:04
dprx_lane_eco  SIGNOFF PASS, 30 passed                             08:25-08:44
dprx           SIGNOFF PASS, 30 passed, the record check among them  08:49-09:52
dprx_eco       SIGNOFF PASS, 31 passed, the record check among them  08:49-09:51
=============  ==================================================  ============

Their last lines::

   SIGNOFF PASS dprx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dprx_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's figures equal those of ``make signoff``'s own run of the same configuration. Each lists
two control mutants that survive within the bar. The top's two (both top runs), the bank read-enable
mutant, which only the second top bench catches and a release run does not count, and the lost reset
of the pacer's start_left flop, which by reasoning changes no port (:doc:`../doc/verification_top`)::

   note: survivor 101 (control): rtl/top/dprx_pacer.v:127: u_regs.gen_counter[0].u_counter.rst_n stuck
   at 1 in 'if (!rst_n) begin', in the logic of u_pacer.start_left
   note: survivor 102 (control): rtl/top/dprx_pixel_fifo.v:116: 'read_pointer[1:0] == 2'd3' stuck at 1
   in 'read & (read_pointer[1:0] == 2'd3)', in the logic of u_pixel_fifo.bank_read_enable

The partition's two (both partition runs, 18 of 20 control mutants caught; the partition's sign-off
runs have read 90% of control mutants since run 007), which by reasoning reach no port (:doc:`../doc/verification_lane`, Changes
that no port shows)::

   note: survivor 92 (control): rtl/lane/dprx_fec_solver.v:24: '!rst_n' stuck at 0, in the logic of
   u_fec.g_dual.u_solver_a.valid
   note: survivor 93 (control): rtl/lane/dprx_fec_scheduler.v:150: u_fec.u_scheduler.r1_read_a stuck at 1
   as the condition of 'word_a <= read_data_a[39:0];', in the logic of u_fec.u_scheduler.word_a

signoff/pending lists all four under mutant-survivors; only the top's were listed there before this
run.

Layout picture
--------------

.. image:: img/022_top_final.png

``make picture-top`` on the top's final database of this build, M7 to M9 hidden.

Not run
-------

- The 4K24 rounding lag over a whole frame was not run on the RTL. After this run a model test runs
  the reference model's pacer over the frame's 2,160 active lines back to back (fill length 0): line
  starts leave 5 to 64 cycles after their store and at most 172 entries wait, against 2,521 cycles and
  623 entries without the correction (:doc:`../doc/top`, line start latency). The test reads nothing
  that the build or the sign-off runs read.
- The partition's ECO and the top's repair stage keep the slew repair on wire-load models; their
  sign-off runs pass the slew limit, and changing the ECO script would redo both levels.
