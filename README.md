# cheraga-dprx

cheraga-dprx is a DisplayPort 1.4 four-lane main-link receiver with Reed-Solomon FEC, built on ASAP7 for
1.06 GHz at the slow corner. Each of four hardened lane partitions (`dprx_lane`) aligns one PHY lane,
crosses it into the core clock, corrects RS(254,250) codewords and decodes and descrambles the symbols.
The top (`dprx`) deskews the lanes, rebuilds the pixels, holds them in a pixel FIFO of four SRAM macros
and sends them to the scaler at the stream rate that the M/N values set. APB registers carry the
configuration, error counters and the MSA.

![the top on the 3:1 outline after nine detailed-route passes, M7 to M9 hidden: four partitions along the south edge, the band above them with the bank columns in the channels and at the east end, and the top's M6 wires running east-west over the partitions' north halves](runs/img/017_top_route.png)

**Status: the partition is signed off on the 3:1 outline (SIGNOFF PASS, runs 009 and 016), and its ECO
under the kit update too (runs 011 and 016). The top is not signed off: its detailed route has not
converged after four attempts. In the latest (run 017) every bank's register block is held at 45% in
global placement, and the route fell from 11,167 violations to 537 after nine passes, where the route
stage now stops; every violation left lies over the third bank column in the band, where 433 nets
cross and only M6 runs east-west. The top's whole sign-off run on that route passes 22 checks, among
them the bench, coverage, mutants, gate-level runs, equivalence, crossings, clocks, power and static
IR (VDD and VSS within 1.4%, estimates), and leaves routing, DRC (77 shapes), LVS (3 shorts), setup
(-59.8 ps at SS on 19 endpoints), slew (48 pins at SS) and the record open; hold is met at both
corners. Insertion and skew over every core_clk flop of both levels are within their limits (386.1 to
436.2 ps, 50.1 ps at SS). The top's ECO under the kit update replaces its five banned AOI221x1, changes
31 cells (0.22%) and takes setup at SS from -88.0 to -3.3 ps under the updated capacitance, but its
route, held to the same nine passes, leaves 398 violations over the same column, and its sign-off run
fails with 24 checks passed and setup at -3.3 ps. This is release 1.0
(tag v1.0); the top's figures below
are from run 017 (commit 5cbbbec's scripts and 4608f8d's ECO stage, built by make), and the design is
not signed off.**

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Outline | 3:1, die 32,800 um2 or less, partition 5,950 um2 or less | die 312.768 x 104.760 um (W/H 2.986, 32,766 um2, read by the top's sign-off run), partition 66.096 x 89.370 um (5,907 um2, read by sign-off) | 009, 017; 5cbbbec | met at both levels |
| Starting utilization | 54% partition, 52% top | 53.9% partition, 52.5% top over the band, strip and bank columns (floorplan check) | 009, 010; ef3d546 | met |
| core_clk at SS, 0.63 V, 100 C | 943.4 ps | partition +12.8 ps (sign-off); top +28.7 ps on the repaired global route (flow), -59.8 ps on 19 endpoints on the route stopped after nine passes with 537 violations (sign-off) | 009, 017; 5cbbbec | partition met, top missed |
| Hold at FF, 0.77 V, 0 C | 0 ps or more | partition +13.9 ps (sign-off); top +15.7 ps (sign-off, on the route stopped after nine passes) | 009, 017; 5cbbbec | met at both levels (top on an unconverged route) |
| core_clk insertion, skew, every flop of both levels | 595 ps, 100 ps | 386.1 to 436.2 ps, skew 50.1 ps at SS; 225.5 to 254.1 ps, 28.6 ps at FF (flat timing) | 017; 5cbbbec | met (top on an unconverged route) |
| Decode latency | 24 cycles or fewer | 15 cycles at FEC_DECODERS = 2 and 1 | lane bench `latency` | met |
| Throughput | 1 symbol per lane per core cycle | 1.0 at both levels | benches `saturate` | met |
| Pixel output rate | one entry a cycle with pix_ready high | 800 entries in 800 cycles | top review case `full_rate` | met |
| Cells (planned, ceiling) | 22,000 / 14,000 (44,000 / 28,000) | 17,412 / 11,251 synthesized; 19,475 placed in the routed partition (sign-off count) | 009 | within the ceiling |
| SLVT share per level | 32% or less | 0% partition (routed) | 009 | met at the partition |
| Static IR drop per rail | 0.6% partition, 1.4% top | 0.38% partition; top VDD 1.15%, VSS 1.12% (sign-off) | 009, 017; 5cbbbec | estimate; met at both levels |
| Coverage, lines and branches | 90% | partition 100% / 99.6%; top 99.1% / 98.6% (sign-off) | 009, 017 | met |
| DRC, LVS | no class beyond a stock block's | partition clean (DRC on 36 of 63 windows, as the command samples); top 77 DRC shapes over 9 rules and 3 shorts, over the third bank column and at the end of a bank's M7 strap | 009, 017; 5cbbbec | partition met, top missed |
| Kit update (wire capacitance +10% M1 to M3, +6% M4 to M7) | setup margin kept | partition setup -0.8 ps before the ECO (+7.8 to +7.0 ps in the flow); after it +84.8 ps setup, +14.1 ps hold at sign-off; top -88.0 ps at SS before its ECO and -3.3 ps after it (the ECO stage's timing) | 009, 011, 017; 4608f8d | met at the partition, top missed |
| ECO: banned cells, changed share | none left, 10% or less per level | partition: 9 AOI221x1 before, 0 after; 20 of 19,475 cells changed (0.10%, make check-eco-lane); SIGNOFF PASS on the updated platform, setup +84.8 ps, hold +14.1 ps; top: 5 AOI221x1 before, 0 after; 31 of 13,855 cells changed (0.22%, make check-eco-top); 398 routing violations | 011, 016, 017; 4608f8d | met at the partition; top's banned cells and share met, its route not |

Figures come from the runs in [runs/](runs/index.rst). Run 009 is the partition, built and signed off
from commit ecca15b's scripts on the RTL of 70206ce (no partition RTL or flow script has changed since,
but for the ECO stage's route limit for the top and the order of its banned-cell rules, which leave the
partition's ECO as it was), run 011 the partition's ECO under the kit update (commit 0164aab's ECO
stage), run 016 the partition and its ECO rebuilt by make on a new machine with the same figures, and
run 017 the top, built by make from commit 5cbbbec's scripts on the routed partition's views in a trial
checkout (the same scripts but for comments), finished, handed off and signed off in this checkout,
with flat timing and the ECO under the kit update (commit 4608f8d's ECO stage) on the same database. Every timing figure rests on
the pixel FIFO macro's typical-only view, and every power and IR figure is an estimate.

## What is closed and what is open

Closed:

- The 3:1 outline at the specified utilization, derived by the outline script from the netlists: pixel
  FIFO banks upright and flipped north-south in the three channels and an east column, pins facing the
  pixel port, bank registers on both sides and a three-entry output buffer, pixel pins over the middle of
  the banks, clock pins just west of the east column, each bank with its own M6 and M7 straps. The
  floorplan check passes at both levels.
- The partition's whole sign-off run on the new outline (run 009), its own checks and what-if, and
  the same figures again when the partition and its ECO were rebuilt by make on a new machine (run 016).
- Tests for the surviving mutants and the weaknesses found by reasoning: the review cases `bf_disparity`,
  `pm_hunt`, `slip_relock`, `full_rate` and `rounding`, and a second top bench that checks each bank is
  read only for its own entries. `pm_hunt` and `slip_relock` failed on the RTL and led to two fixes: the
  deskew drops lock when the lanes' sym_valid differ, and a relocking aligner drops its last old-boundary
  pair.
- make redoes a stage when the content of its inputs changes (content stamps under build/stamps).
- The top's clock stays on course: the global router weighs each net's resistance and the tree's clock
  nets route without double spacing, so the longest clock detour fell from 440 to 114 um, and two
  repair rounds, each in a session of its own with the strip's port buffers held, end the global route
  at +12.1 ps setup and +15.3 ps hold at FF on the spread placement (run 015; run 012 ended at
  -1,259.5 and -340.8 ps).
- The top's supply: four rows of bumps on a 24 um pitch, centred, each feeding the M9 straps under its
  whole pad, and M8 and M9 straps of 2.0 um. The top drops 1.15% on VDD and 1.12% on VSS at sign-off,
  within its 1.4% share (runs 016 and 017; 1.68% and 1.30% in run 015, 2.07% and 3.45% in run 014).
- Insertion and skew over every core_clk flop of both levels are within 595 ps and 100 ps at SS and
  FF (flat timing: 386.1 to 436.2 ps and 50.1 ps at SS, 225.5 to 254.1 ps and 28.6 ps at FF), hold is
  met at both corners, and the top's whole sign-off run passes 22 checks: the lock, design, size,
  structure, equivalence, crossing, grid, placement, parasitic, corner, macro, bench, power, clock,
  constraint, exception, SDC, IR, coverage, gate-level, RTL and mutant checks (run 017).
- The band's span east of the first bank column and the blocks beside the bank columns route clean
  once the span is held to 52% and every bank's register block to 45% in global placement (runs 016
  and 017).
- `signoff run --release` gives SIGNOFF PASS on both partition configurations, the stock kit (29
  passed) and the updated one (30 passed); the top's release run fails, since it has no routed
  database (run 013).
- The kit-update script writes the updated platform (capacitance of M1 to M7 in the RC settings and
  the extraction rules, 133 banned cells set dont_use). The partition's ECO on it replaces the 9
  AOI221x1, changes 20 cells and signs off, and its hand-off views are built (run 011,
  doc/kit_update.rst).
- The partition's hand-off views (`make handoff-lane`): GDS, LEF, Liberty and SPEF per corner, netlist,
  and its func and shift SDC resolved so that they read in plain `sta`, checked against the flow SDC.
  `make handoff-top` writes the same set for the top, built from run 017's database (doc/integration.rst).

Open, each listed in signoff/pending with its figure:

- The top's detailed route, after four attempts. The packed placement (run 014) stalled at 20,201
  violations, the spread placement at 1,090 after seven passes (run 015), the span east of the first
  column held to 52% at 2,566 after six (run 016), and every bank block held at 45% at 537 after nine
  (run 017), where the route stage now stops. Every violation left lies over the third bank column in
  the band, where 433 nets cross (241 and 285 at the first two columns) and only M6 runs east-west
  between the bank grid's strap pairs: the placer puts the output stage east of that column, so the
  read data of banks 0 to 2 and the pixel data cross it. Moving the output stage or spreading the
  crossings over the banks' lower parts is the next attempt; derating M6 over the columns with the
  global router's region adjustment raised its M6 capacity instead and was dropped (run 017).
- On that route the top's sign-off run leaves DRC (77 shapes, 14 of them V7 cuts at the north end of
  bank 2's M7 VDD strap, which the grid ends 32 nm into the M8 strap, as at banks 0 and 3), LVS (3 shorts, one of them
  VDD to VSS through bank 1's read data), setup (-59.8 ps at SS on 19 endpoints from the pixel FIFO's
  read bank to the output buffer's flags) and slew (48 pins at SS, worst 378.6 ps) open, and the
  record, since runs/signoff.csv still holds run 008's figures of the old outline.
- With Mvid rounded down at 4K24 on HBR3 the pacer falls behind about 1.5 cycles a line; a whole frame
  would overflow the FIFO near line 2,000. The test passes over the six lines the bench runs, and the
  pacer is not changed.
- The bank read-enable mutant is caught only by the second top bench, which a release run does not count.
- The top's ECO under the kit update (run 017): no banned cell left, 31 of 13,855 cells changed
  (0.22%, make check-eco-top), setup at SS -3.3 ps and hold +15.6 ps at FF by the stage's own timing
  with the updated extraction, and 398 routing violations after its route, on which the stage stops
  (FLW-0981) once it has written its database. `signoff run signoff/dprx_eco.toml` gives SIGNOFF FAIL
  with 24 passed: routing, DRC (57 shapes), LVS (8 shorts), setup (-3.3 ps at SS on 2 endpoints),
  slew (73 pins), the record, and the macros check, since the ECO'd top keeps the partition's start
  abstract while the configuration reads the ECO'd partition's LEF. Flat timing on the ECO'd netlists
  misses setup by 3.3 ps at SS on the same 2 endpoints and meets hold and the insertion and skew
  limits (385.0 to 435.1 ps, 50.1 ps at SS). The top's release runs were not run.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | Verilog of the partition (rtl/lane), the top (rtl/top), the wrappers (rtl/common) and the project's model of the SRAM macro (rtl/macros) |
| tb/, designs/ | self-checking testbenches of both levels and their design descriptions |
| model/ | Python reference model (RS codec, 8b/10b, scrambler, stream builder, expected outputs) with its unit tests |
| tests/cases/ | generated test inputs and their generators |
| flow/ | synthesis script, SDC by level and mode, floorplan, power grid, scan, placement, clock tree, routing and finish stages of both levels |
| signoff/ | sign-off configurations, locked limits, pending list and the project's own checks |
| doc/ | specification and reference manual (reStructuredText, start at doc/index.rst) |
| runs/ | run table and run records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and GNU make. The PDK is never copied into the repository: the
flow makes a run-time copy of the platform under build/.

## Building and testing

    make synth                 # both levels, Yosys through ORFS
    make place-lane views-lane place-top
    make check-floorplan check-reset check-scan check-vt
    make ci                    # what CI runs on every landing
    make final-lane handoff-lane                         # the partition to GDS and its views
    make KIT_UPDATE=1 eco-lane handoff-eco-lane check-eco-lane   # the partition's ECO under the kit update
    make LANE_VIEW_SOURCE=routed final-top handoff-top   # the top on the routed partition, to GDS and its views
    make signoff               # both levels and their ECOs to GDS, every signoff run and own check, at 8 threads

The test command is `make ci` (called by .ci/run). It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow through placement of both levels,
`signoff run --early` on each placed level and the project's own checks, and ends with a line
`ci: N passed, M failed`. `make` rebuilds every result from committed files into build/, which
should be a link to a cache folder.
