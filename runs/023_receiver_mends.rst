Run 023: both levels rebuilt with the receiver mends, and make signoff
======================================================================

Three defects of release 1.0 were mended in the RTL (commit 0c54afa). The partition's 8b/10b decoder
checked the first symbols after an FEC hunt against the disparity it had before the hunt, and took a
neutral first symbol after a relock as setting the disparity. The register file's acknowledge fell with
a core reset while the request was still high, so the response held for the APB slave was reloaded
while the slave could sample it. Each has a test that fails on the RTL before the mend (runs
``fec_resume`` and ``relock`` of the partition bench, the APB crossing bench, and the top review case
``neutral_lock``). The mends were taken into both levels by a new layout run from the same flow, and the
kit-update ECO was redone on that result. No script or patch of an earlier ECO is left out of the
build: both ECOs are the same scripts, run on the new databases.

Builds
------

The four build steps of ``make signoff`` ran on commit 0c54afa from a fresh clone into an empty build
folder (22:27 to 00:10). Later commits of this run change the tests, the documents, the order of
``make signoff`` and the top's ECO script, so the later ``make signoff`` commands found every stage up
to date except, after the last of them, the top's ECO.

=============================  ===============================================================
Step                           Result
=============================  ===============================================================
partition build (40 min)       route 3,231 violations, then 320, 223, 7 and 0; check_sdc 208
                               commands, 5,173 figures equal to the flow SDC's
partition ECO (39 min)         9 AOI221x1 replaced, route 3,441 to 341, 206, 1 and 0; 19 of
                               19,462 cells changed (0.10%); setup at SS from -2.0 to +75.0 ps
top build (47 min)             route 8,240 violations, then 1,514, 1,058, 77, 10, 6, 6 and 0;
                               repair stage from -6.7 to +33.7 ps at SS, hold +11.2 ps at FF,
                               93 nets rerouted, route 8,309 to 0 in seven passes; check_sdc
                               888 commands, 5,843 figures
=============================  ===============================================================

First make signoff
------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ceec0fb (00:10 to 01:00) failed at both top
runs:

- ``SIGNOFF FAIL dprx (not signed off): 28 passed; failed: levels`` with ``fail dprx_lane: no run of
  its own has judged this GDS``. With every build up to date, signoff-top started 3 s after
  signoff-lane, while the partition's run had emptied its folder and not yet written its report. In
  earlier runs the top's build took longer than the partition's run, which hid the missing order.
  Fix: each top run now waits for the partition's run of the same GDS (commit 558bc3d).
- ``SIGNOFF FAIL dprx_eco (not signed off): 29 passed; failed: frozen`` with ``placement: 1 changes:
  input401 (was 1.944 97.2 R0, is 1.944 96.39 MX)``. The ECO's slew step gave the scan_in[29] input
  buffer the next size (BUFx2 to BUFx3) as in run 022, but on this placement the larger cell did not
  fit at its place, and legalization moved it a row down. Fix: the step now tries the faster threshold
  flavours of the same size first, which keep the footprint (commit 558bc3d). The ECO then made the
  buffer BUFx2_ASAP7_75t_R and, still over the limit by the SPEF, BUFx2_ASAP7_75t_SL.

Every other check of both top runs passed, and the partition's two runs gave SIGNOFF PASS.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 558bc3d in the same clone (01:23 to 02:23) rebuilt
the top's ECO and ran every sign-off run and own check. ``--record`` writes each run's figures to
runs/signoff.csv instead of comparing them, so the record check reads N/A in these four runs; the
release runs below compare with the file that they wrote::

     lane-build         pass          0 s
     signoff-lane       pass        941 s  SIGNOFF PASS dprx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     lane-eco-build     pass          1 s
     lane-eco-check     pass          3 s  eco-changes dprx_lane: PASS
     signoff-lane-eco   pass        941 s  SIGNOFF PASS dprx_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     top-build          pass          1 s
     signoff-top        pass       1828 s  SIGNOFF PASS dprx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     top-eco-build      pass       1224 s
     top-eco-check      pass          2 s  eco-changes dprx: PASS
     signoff-top-eco    pass       1835 s  SIGNOFF PASS dprx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
     own-checks         pass        564 s  flat_timing fast: PASS
   signoff: every step passed

The top's ECO under the kit update, on the ECO'd partition's views::

     [INFO FLW-0990] slew at the load of input401: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
     [INFO FLW-0990] slew at the load of input401: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL
     corner check start WNS (ps)   ECO WNS (ps)
     slow   setup           20.3           18.6
     slow   hold            45.4           45.7
     fast   setup          195.8          193.5
     fast   hold            11.2           11.9
     banned cells replaced: 7, left: 0
     changed           29  0.21% of the start's cells, limit 10%
     moved              0
     eco-changes dprx: PASS

Its route fell from 8,503 violations to 1,402, 1,001, 66, 17, 17 and 0.

=============  ================  ================  ===============  ===============  =================
Configuration  Setup at SS 022   Setup at SS 023   Hold at FF 022   Hold at FF 023   Power 023 (mW)
=============  ================  ================  ===============  ===============  =================
dprx_lane      +12.8 ps          +6.2 ps           +13.9 ps         +18.1 ps         18.14
dprx_lane_eco  +84.8 ps          +76.9 ps          +14.1 ps         +18.4 ps         18.16
dprx           +17.9 ps          +25.3 ps          +8.8 ps          +11.2 ps         105.3
dprx_eco       +8.1 ps           +12.4 ps          +13.7 ps         +11.9 ps         105.4
=============  ================  ================  ===============  ===============  =================

Synthesized cells went from 17,412 to 17,422 in the partition and from 11,424 to 11,382 at the top;
cell area is 2,865.7 um2 in the partition and 2,038.8 um2 at the top (2,040.5 after its ECO), wire
length 68,083 um and 144,359 um. Static IR: partition 0.38% (2.67 mV), top 1.15%
on VDD and 1.12% on VSS. Worst slew at SS: partition 236 ps, top 302 ps at input401/Y (the scan_in[29]
buffer), top after its ECO 298 ps. Coverage: partition 100% of lines and 99.6% of branches, top 99.1%
and 98.7%. Mutants: partition 30 of 30 and 18 of 20 control, top 30 of 30 and 19 of 20 control.

Own checks::

     check_floorplan lane: PASS (0 failed)          (utilization 54.1% of 5759 um2)
     check_floorplan top: PASS (0 failed)           (utilization 52.9% of 5284 um2)
     check-scan dprx_lane final: PASS (8 chains, 2308 flops shifted in 477 cycles, lengths match the chain table)
     check-scan dprx final: PASS (38 chains, 11590 flops shifted in 524 cycles, lengths match the chain table)
     check-reset dprx_lane rtl, synth and final: PASS (12 outputs known after reset, 3263 samples)
     check-reset dprx rtl, synth and final: PASS (6 outputs known after reset, 9185 samples)
     check-vt dprx_lane final: PASS (SLVT 0.0% of 19453 cells, limit 32%; L 9559, R 9894)
     check-vt dprx final: PASS (SLVT 22.5% of 13900 cells, limit 32%; L 4003, R 6764, SL 3133)

==========  ==========  =========  =========  ========================  ==========
Netlists    Corner      Setup WNS  Hold WNS   core_clk insertion        Skew
==========  ==========  =========  =========  ========================  ==========
signed off  SS          +15.5 ps   +45.2 ps   368.7 to 414.5 ps         45.8 ps
signed off  FF          +187.4 ps  +8.6 ps    209.3 to 244.5 ps         35.2 ps
ECO'd       SS          +3.3 ps    +45.7 ps   372.2 to 421.1 ps         48.9 ps
ECO'd       FF          +178.1 ps  +10.7 ps   211.6 to 248.9 ps         37.3 ps
==========  ==========  =========  =========  ========================  ==========

8,240 flops each, every run ``flat_timing ...: PASS``.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out`` a folder of its own under the cache (-j 4 for
the top's two), on the build above. The partition's two ran between the two ``make signoff`` commands,
on the same partition databases, and compared with the figures that the first wrote, which the second
wrote again unchanged:

=============  ==================================================  ============
Configuration  Verdict                                             Ran
=============  ==================================================  ============
dprx_lane      SIGNOFF PASS, 29 passed, the record check among     00:21-00:35
               them
dprx_lane_eco  SIGNOFF PASS, 30 passed                             00:21-00:35
dprx           SIGNOFF PASS, 30 passed                             01:53-02:20
dprx_eco       SIGNOFF PASS, 31 passed                             02:21-02:55
=============  ==================================================  ============

Each lists two control mutants that survive within the bar, the same as in run 022. The top's, the
bank read-enable mutant, which only the second top bench catches and a release run does not count,
and the lost reset of the pacer's start_left flop, which by reasoning changes no port::

   note: survivor 101 (control): rtl/top/dprx_pacer.v:127: u_regs.gen_counter[0].u_counter.rst_n stuck
   at 1 in 'if (!rst_n) begin', in the logic of u_pacer.start_left
   note: survivor 102 (control): rtl/top/dprx_pixel_fifo.v:116: 'read_pointer[1:0] == 2'd3' stuck at 1
   in 'read & (read_pointer[1:0] == 2'd3)', in the logic of u_pixel_fifo.bank_read_enable

The partition's, which by reasoning reach no port (:doc:`../doc/verification_lane`)::

   note: survivor 92 (control): rtl/lane/dprx_fec_solver.v:24: '!rst_n' stuck at 0, in the logic of
   u_fec.g_dual.u_solver_a.valid
   note: survivor 93 (control): rtl/lane/dprx_fec_scheduler.v:158: u_fec.u_scheduler.r1_read_a stuck at 1
   as the condition of 'word_a <= read_data_a[39:0];', in the logic of u_fec.u_scheduler.word_a

The top decoder mutant that CI's mutants found on commit 6cd7ee0 (sets_disparity stuck at 1 in
u_lane1) is caught by the review case neutral_lock in every run of this record.

Layout picture
--------------

.. image:: img/023_top_final.png

``make picture-top`` on the top's final database of this build, M7 to M9 hidden.

Not run
-------

- The RTL was not simulated over a whole 4K24 frame; the reference model's test of run 022 stands.
- The partition's ECO and the top's repair stage keep the slew repair on wire-load models.
