Run 020: make signoff from a clean checkout, and the release runs of release 1.0
===============================================================================

Run 019 signed off both levels and both ECOs, but from steps run one by one, and the top's release
runs had not ended. This run takes the whole sign-off as one command, ``make signoff``, from a fresh
clone of commit ce63006 into an empty build folder on a new machine (``make signoff
SIGNOFF_THREADS=6``: the builds at the recorded 8 threads, each sign-off run at 6), and runs
``signoff run --release`` on each of the four configurations from the same build, each into a folder
of its own, as soon as ``make signoff`` had finished its own run of that configuration. Nothing in the
design, the constraints or the flow changed from run 019; the commits after ce63006 add the layout
picture's script (``make picture``) and records.

make signoff
------------

``make signoff`` ran from 17:52 to 23:13 (5 hours 21 minutes), every step in order, and ended with::

   signoff: every step passed

Each step, with the lines it printed:

- ``make THREADS=8 final-lane handoff-lane`` (about 60 minutes with a CI run beside it): the
  partition's route fell from 3,327 violations to 316, 198, 1 and 0, as in run 019, and both resolved
  SDC files passed their check (``check_sdc dprx_lane.sdc: PASS, 208 commands, 2 clocks, 5166 figures
  equal to the flow sdc's``).
- ``signoff run signoff/dprx_lane.toml -j 6``::

     SIGNOFF PASS dprx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with the record check among the passed (setup_slack_ns=0.012783, hold_slack_ns=0.013856,
  cell_area_um2=2866.9, wire_length_um=68004, power_mw=18.059, the recorded figures).
- ``make THREADS=8 KIT_UPDATE=1 eco-lane handoff-eco-lane`` and ``check-eco-lane``: 133 banned cells
  set dont_use in the updated copy of the kit; the ECO replaced the 9 AOI221x1 and its route fell
  from 3,376 violations to 0 in seven passes::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup            7.0           78.2
     slow   hold            46.4           46.5
     fast   setup          162.9          195.9
     fast   hold            14.3           14.1
     banned cells replaced: 9, left: 0
     changed           20  0.10% of the start's cells, limit 10%
     eco-changes dprx_lane: PASS

- ``signoff run signoff/dprx_lane_eco.toml -j 6``::

     SIGNOFF PASS dprx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  (setup_slack_ns=0.084774, hold_slack_ns=0.014098 under the kit update).
- ``make THREADS=8 LANE_VIEW_SOURCE=routed final-top handoff-top``: the top's route fell from 7,792
  violations to 0 in seven passes, and the repair stage repeats run 019 line for line (17 slew
  violations, 14 buffers in 17 nets; 14 setup endpoints, 1 buffer, 8 cells resized, 2 up and 6 to a
  faster Vt; its route from 7,584 violations to 0 in eight passes)::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup          -26.4           46.1
     slow   hold            44.1           37.4
     fast   setup          212.7          226.2
     fast   hold            10.8            9.6
     margins: setup 40 ps, hold 10 ps
     nets rerouted: 30, routing violations: 0
     check_sdc dprx.sdc: PASS, 888 commands, 6 clocks, 5794 figures equal to the flow sdc's
     check_sdc dprx_shift.sdc: PASS, 888 commands, 6 clocks, 5794 figures equal to the flow sdc's

- ``signoff run signoff/dprx.toml -j 6`` (about 38 minutes)::

     PASS  record       18 of 18 items passed, 0 s
     figures: ... die_area_um2=32766 core_area_um2=32249 cell_area_um2=2008.2 wire_length_um=1.4565e+05
     power_mw=104.74 period_ns=0.9434 setup_slack_ns=0.046072 hold_slack_ns=0.009552 ...
     SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``make THREADS=8 LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top`` and ``check-eco-top``: the five
  AOI221x1 replaced, the route from 7,691 violations to 0 in seven passes, run 019's figures::

     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup           27.8           24.1
     slow   hold            38.9           36.3
     fast   setup          222.8          224.8
     fast   hold             9.3            9.2
     margins: setup 25 ps, hold 10 ps
     banned cells replaced: 5, left: 0
     nets rerouted: 40, routing violations: 0
     start cells    13724
     ECO cells      13744
     added             20
     removed            0
     resized            6
     moved              0
     changed           26  0.19% of the start's cells, limit 10%
     banned left        0
     eco-changes dprx: PASS

- ``signoff run signoff/dprx_eco.toml -j 6``, under the kit update, now with the record check
  against the figures that run 019's ``--record`` run wrote::

     figures: ... cell_area_um2=2009.5 wire_length_um=1.4524e+05 power_mw=104.87 period_ns=0.9434
     setup_slack_ns=0.024081 hold_slack_ns=0.009223 ...
     SIGNOFF PASS dprx_eco: 31 passed; not applicable: antenna, rebuilt, faults


- ``make THREADS=8 LANE_VIEW_SOURCE=routed check-floorplan check-scan check-reset check-vt
  check-flat-timing``, the project's own checks::

     check_floorplan lane: PASS (0 failed)
     check_floorplan top: PASS (0 failed)
     check-scan dprx_lane final: PASS (8 chains, 2302 flops shifted in 477 cycles, lengths match the chain table)
     check-scan dprx final: PASS (38 chains, 11541 flops shifted in 519 cycles, lengths match the chain table)
     check-reset dprx_lane rtl, synth and final: PASS (12 outputs known after reset, 3263 samples)
     check-reset dprx rtl, synth and final: PASS (6 outputs known after reset, 9185 samples)
     check-vt dprx_lane final: PASS (SLVT 0.0% of 19475 cells, limit 32%; L 9586, R 9889)
     check-vt dprx final: PASS (SLVT 23.5% of 13724 cells, limit 32%; L 3943, R 6560, SL 3221)
     setup  WNS     46.1 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS     42.3 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  362.3 to  415.0 ps, mean  388.8   skew   52.6 ps
     flat_timing slow: PASS
     setup  WNS    223.2 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS      8.6 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  206.9 to  241.6 ps, mean  222.6   skew   34.7 ps
     flat_timing fast: PASS

After ``make signoff``, flat timing on the ECO'd netlists and parasitics of both levels, on the same
build (``make LANE_VIEW_SOURCE=routed check-flat-timing FLAT_TOP_OUT=build/signoff/dprx_eco
FLAT_LANE_OUT=build/signoff/dprx_lane_eco FLAT_DIR=build/checks/flat_eco``), which ``make signoff``
does not run::

     setup  WNS     24.1 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS     36.3 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  369.8 to  421.7 ps, mean  395.6   skew   52.0 ps
     flat_timing slow: PASS
     setup  WNS    218.3 ps   TNS        0.0 ps   failing endpoints 0
     hold   WNS      9.2 ps   TNS        0.0 ps   failing endpoints 0
     core_clk all         8191 flops   insertion  212.1 to  246.2 ps, mean  227.0   skew   34.1 ps
     flat_timing fast: PASS

Every figure of this build equals run 019's: the route passes of both levels, the repair stage's and
both ECOs' reports, the ECO change counts, and every figure of the four sign-off runs. The build is
deterministic at the pinned thread counts.

Release runs
------------

``signoff run signoff/NAME.toml --release --out`` a folder of its own under the cache, on the build
above:

=============  ===============================================  ===========  ============
Configuration  Verdict                                          Threads      Ran
=============  ===============================================  ===========  ============
dprx_lane      SIGNOFF PASS, 29 passed                          4            18:56-19:11
dprx_lane_eco  SIGNOFF PASS, 30 passed                          4            19:56-20:11
dprx           SIGNOFF PASS, 30 passed, the record check among  5            21:36-22:27
               them
dprx_eco       SIGNOFF PASS, 31 passed, the record check among  6            22:04-22:49
               them
=============  ===============================================  ===========  ============

Their last lines::

   SIGNOFF PASS dprx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dprx_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's figures equal those of ``make signoff``'s own run of the same configuration. A release run
does not count the second top bench, so the top's coverage is the design's own bench alone (branches
98.6%, within the bar), and both top release runs list the bank read-enable mutant as a survivor
within the mutants bar::

   PASS  mutants      2 of 2 items passed, 3049 s
           note: survivor 101 (control): rtl/top/dprx_pixel_fifo.v:113: 'read_pointer[1:0] == 2'd3'
           stuck at 1 in 'read & (read_pointer[1:0] == 2'd3)', in the logic of
           u_pixel_fifo.bank_read_enable

The DRC check of the dprx release run took 3,021 s and its mutants 3,049 s, beside the ECO's build and
the other runs. Release 1.0 is tagged v1.0 on the commit that records these verdicts; the design and
flow it holds are commit ce63006's, and the commits after it add the picture's script and records.

Layout picture
--------------

.. image:: img/020_top_final.png

``make picture-top`` (``flow/common/picture.tcl``, new in this run) on the top's final database, the
repaired top of this build, with M7 to M9 hidden: four partitions along the south edge, the band above
them with the bank columns in the three channels and at the east end, and the top's M6 wires running
east-west over the band and the partitions' north edges. The picture in runs/img is a copy of the
built one.

Not run
-------

- ``make signoff`` does not run flat timing on the ECO'd netlists; it was run by hand after it, above.
- The 8.6 ps earlier arrival of the first partition flop after the repair stage (362.3 ps against
  370.9 ps in run 018), a stage that changes no clock cell, is still not traced; the skew stays within
  its limit.
- The pacer's drift with Mvid rounded down and the bank read-enable mutant stay open, as listed in
  signoff/pending.
