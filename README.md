# cheraga-dprx

cheraga-dprx is a DisplayPort 1.4 four-lane main-link receiver with Reed-Solomon FEC, built on ASAP7 for
1.06 GHz at the slow corner. Each of four hardened lane partitions (`dprx_lane`) aligns one PHY lane,
crosses it into the core clock, corrects RS(254,250) codewords and decodes and descrambles the symbols.
The top (`dprx`) deskews the lanes, rebuilds the pixels, holds them in a pixel FIFO of four SRAM macros
and sends them to the scaler at the stream rate that the M/N values set. APB registers carry the
configuration, error counters and the MSA.

![the repaired top of run 021's build, M7 to M9 hidden: four partitions along the south edge, the band above them with the bank columns in the channels and at the east end, and the top's M6 wires running east-west over the band and the partitions' north edges](runs/img/021_top_final.png)

**Status: the top is rebuilt on a pacer that keeps to the received lines (run 021, RTL of commit
4741673) and signs off on the installed kit and, by ECO, under the kit update: SIGNOFF PASS at dprx
with 29 checks passed (setup +17.9 ps at SS, hold +8.8 ps at FF) and SIGNOFF PASS at dprx_eco with
30 passed under the kit update (setup +8.1 ps at SS, hold +13.7 ps at FF). The partition,
whose inputs did not change, signs off as in run 020. `signoff run --release` gives SIGNOFF PASS at
dprx_lane (29 passed), dprx_lane_eco (30) and dprx (30, the record check among them) on run 021's
 build, and dprx_eco (31, the record check among them). Flat timing over both levels passes at SS and FF on both sets of netlists, and the
project's own checks pass. These verdicts come from the steps of `make signoff` run one by one on that
build, not from one `make signoff` from an empty folder. Tag v1.0 marks the commit that records these
verdicts; it marked run 020's commit c165fef, the design before this pacer, until run 021. Figures below come from run 021 where the row says so,
and from the runs named otherwise.**

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Outline | 3:1, die 32,800 um2 or less, partition 5,950 um2 or less | die 312.768 x 104.760 um (W/H 2.986, 32,766 um2, read by the top's sign-off run), partition 66.096 x 89.370 um (5,907 um2, read by sign-off) | 009, 018 | met at both levels |
| Starting utilization | 54% partition, 52% top | 53.9% partition, 52.9% top over the band, strip and bank columns (floorplan check) | 009, 021; 4741673 | met |
| core_clk at SS, 0.63 V, 100 C | 943.4 ps | partition +12.8 ps; top +17.9 ps (sign-off) | 009, 021; 4741673 | met at both levels |
| Hold at FF, 0.77 V, 0 C | 0 ps or more | partition +13.9 ps; top +8.8 ps (sign-off) | 009, 021; 4741673 | met at both levels |
| core_clk insertion, skew, every flop of both levels | 595 ps, 100 ps | 367.1 to 435.5 ps, skew 68.4 ps at SS; 211.4 to 256.8 ps, 45.4 ps at FF (flat timing) | 021; 4741673 | met |
| Decode latency | 24 cycles or fewer | 15 cycles at FEC_DECODERS = 2 and 1 | lane bench `latency` | met |
| Throughput | 1 symbol per lane per core cycle | 1.0 at both levels | benches `saturate` | met |
| Pixel output rate | one entry a cycle with pix_ready high | 800 entries in 800 cycles | top review case `full_rate` | met |
| Line timing with Mvid rounded down | lines kept to the received lines | lag stops at the pacer's limit: 1,063 cycles after the BE against a bound of 1,105 (run 020's pacer: line 91 at 1,114, past it) | top review case `lag`, run 021 | met |
| Cells (planned, ceiling) | 22,000 / 14,000 (44,000 / 28,000) | 17,412 / 11,424 synthesized; 19,475 placed in the routed partition, 13,980 in the routed top (ECO change count) | 009, 021 | within the ceiling |
| SLVT share per level | 32% or less | 0% partition (routed) | 009 | met at the partition |
| Static IR drop per rail | 0.6% partition, 1.4% top | 0.38% partition; top VDD 1.15%, VSS 1.12% (sign-off) | 009, 021; 4741673 | estimate; met at both levels |
| Coverage, lines and branches | 90% | partition 100% / 99.6%; top 99.1% / 98.7% by the design's own bench (sign-off) | 009, 021 | met |
| DRC, LVS | no class beyond a stock block's | partition clean (DRC on 36 of 63 windows, as the command samples); top clean, LVS clean (sign-off) | 009, 021; 4741673 | met at both levels |
| Slew | 320 ps at every corner | partition met; top met (306 ps worst at SS); top under the kit update met after its ECO upsizes the scan_in[29] buffer (324 ps at one pin without it) | 009, 021; 2e35dcd | met at both levels |
| Kit update (wire capacitance +10% M1 to M3, +6% M4 to M7) | setup margin kept | partition -0.8 ps before its ECO, +84.8 ps after it; top +14.6 ps before its ECO (the ECO's start), +8.1 ps after it (sign-off) | 009, 011, 021; 2e35dcd | met at both levels |
| ECO: banned cells, changed share | none left, 10% or less per level | partition: 9 AOI221x1 before, 0 after, 20 of 19,475 cells changed (0.10%), SIGNOFF PASS on the updated platform; top: 6 AOI221x1 before, 0 after, 24 of 13,980 cells changed (0.17%, make check-eco-top), SIGNOFF PASS (30 passed) | 011, 016, 021; 2e35dcd | met at both levels |

Figures come from the runs in [runs/](runs/index.rst). Run 009 is the partition, built and signed off
from commit ecca15b's scripts on the RTL of 70206ce (no partition RTL or flow script that its build
reads has changed since; the ECO script's changes for the top leave the partition's ECO as it was),
run 011 the partition's ECO under the kit update, run 016 the partition and its ECO rebuilt by make on
a new machine with the same figures, run 018 the top's route, built by make from commit 7b558dc's
scripts on the routed partition's views, and run 019 the top's repair stage with 40 ps of setup margin
on that route and every stage after it, built by make from commit 4ea212c's scripts: hand-off,
sign-off, flat timing, the what-if and the ECO under the kit update. Every timing figure rests on the
pixel FIFO macro's typical-only view, and every power and IR figure is an estimate. Run 020 is the
whole `make signoff` from a clean checkout of commit ce63006, whose build scripts are 4ea212c's, with
the release runs on its build; the picture is its repaired top (`make picture-top`). Run 021 rebuilt the top
on the pacer's line start latency check from commit 4741673's RTL and the scripts of that commit, on
run 020's partition, with the sign-off runs and the release runs of its build (runs/021_pacer_lag.rst);
its picture is the top of that build.

## What is closed and what is open

Closed:

- The pacer keeps to the received lines (run 021): every line start that the pixel FIFO stores while
  it holds no other is timed in released symbol times, and a line that leaves twice the fill length
  plus 64 symbol times or more after it was stored shortens the blanking after it by two pixel times.
  The review case `lag` (Mvid 0.75% low, a core reset after a pix_ready stall, then 120 checked lines)
  fails on run 020's pacer and passes on this one; the 4K24 rounding lag (0.43 pixel times a line)
  is within the correction's two pixel times a line (calculated). The top signs off on it (SIGNOFF
  PASS, 29 passed; release SIGNOFF PASS, 30 passed), and flat timing and the own checks pass.
- The top's ECO under the kit update on run 021's top (flow/top/eco_kit_update.tcl around the ECO
  script): six AOI221x1 replaced, 24 cells changed (0.17%); after the ECO script's design repair,
  which works on wire-load models, the driver of every pin still over the slew limit by the start's
  SPEF gets the next drive strength, which took the scan_in[29] buffer's 216 um wire from 324 ps at
  sign-off to 215 ps. `signoff run signoff/dprx_eco.toml` gives SIGNOFF
  PASS with 30 checks passed (setup +8.1 ps at SS, hold +13.7 ps at FF), and flat timing on the ECO'd
  netlists passes (setup +21.5 ps, skew 66.1 ps at SS; hold +12.3 ps, skew 40.9 ps at FF).
- The 3:1 outline at the specified utilization, derived by the outline script from the netlists: pixel
  FIFO banks upright and flipped north-south in the three channels and an east column, pins facing the
  pixel port, bank registers on both sides and a three-entry output buffer, pixel pins over the middle of
  the banks, clock pins just west of the east column, each bank with its own M6 and M7 straps. The
  floorplan check passes at both levels.
- The partition's whole sign-off run on the new outline (run 009), its own checks and what-if, and
  the same figures again when the partition and its ECO were rebuilt by make on a new machine (runs
  016 and 019).
- The top's route (run 018). The output stage and the pixel FIFO are fenced under the pixel pins and
  the unpacker east of the third bank column during global placement, which cuts the nets across that
  column from 438 to 240; the global route needs 6 extra iterations and 171.8 mm, and the detailed
  route falls from 7,792 violations to 0 in seven passes. Four earlier attempts (runs 014 to 017)
  stalled between 20,201 and 537 violations, all of them at last over that column.
- The top's repair stage: the ECO script on the routed top, on the installed kit, repairs slew, then
  setup with 40 ps of margin and hold with 10 ps, and routes again (setup -26.4 to +46.1 ps at SS by
  the stage's timing, run 019); its database is the final one. The margin covers the kit update's cost
  (18.3 ps) and the route's loss against the repair's estimate (14.6 ps in run 018's ECO). make
  deletes the target of a failed stage.
- The top's whole sign-off run on the repaired database: SIGNOFF PASS with 29 checks passed (run
  019): setup +46.1 ps at SS, hold +9.6 ps at FF, no router or DRC violation, LVS clean, every pin
  within the slew limit, port-register skew 10.2 ps at SS and 19.5 ps at FF, static IR 1.15% on VDD
  and 1.12% on VSS (estimates), 104.74 mW; runs/signoff.csv holds its figures.
- Insertion and skew over every core_clk flop of both levels: 367.1 to 435.5 ps with 68.4 ps of skew
  at SS and 211.4 to 256.8 ps with 45.4 ps at FF, within 595 ps and 100 ps, and setup and hold met at
  both corners (flat timing, run 021; run 019: 52.6 ps and 34.7 ps).
- The kit update's what-if on the repaired top: +27.8 ps of setup at SS under the updated capacitance
  (+46.1 ps on the installed kit), +9.3 ps of hold at FF (run 019).
- Tests for the surviving mutants and the weaknesses found by reasoning: the review cases `bf_disparity`,
  `pm_hunt`, `slip_relock`, `full_rate`, `rounding` and `lag`, and a second top bench that checks each bank is
  read only for its own entries. `pm_hunt` and `slip_relock` failed on the RTL and led to two fixes: the
  deskew drops lock when the lanes' sym_valid differ, and a relocking aligner drops its last old-boundary
  pair.
- make redoes a stage when the content of its inputs changes (content stamps under build/stamps).
- The top's supply: four rows of bumps on a 24 um pitch, centred, each feeding the M9 straps under its
  whole pad, and M8 and M9 straps of 2.0 um; the grid's sliver vias at the banks' pin gaps are removed
  (run 018).
- The kit-update script writes the updated platform (capacitance of M1 to M7 in the RC settings and
  the extraction rules, 133 banned cells set dont_use). The partition's ECO on it replaces the 9
  AOI221x1, changes 20 cells and signs off, and its hand-off views are built (run 011,
  doc/kit_update.rst).
- On run 020's design, the top's ECO under the kit update (run 019, 25 ps of setup margin): it replaces the five banned
  AOI221x1, changes 26 cells (0.19%, make check-eco-top), routes clean, and `signoff run
  signoff/dprx_eco.toml` gives SIGNOFF PASS with 30 checks passed (setup +24.1 ps at SS, hold +9.2 ps
  at FF). Flat timing on the ECO'd netlists of both levels passes: setup +24.1 ps, hold +36.3 ps,
  369.8 to 421.7 ps with 52.0 ps of skew at SS; +218.3 ps, +9.2 ps, 212.1 to 246.2 ps with 34.1 ps at
  FF. Run 018's ECO, at 10 ps of margin, had missed setup by 3.1 ps.
- On run 020's design, `make signoff` from a clean checkout (commit ce63006, an empty build folder, run 020): every level
  rebuilt to GDS, the ECOs included, SIGNOFF PASS at dprx_lane (29 passed), dprx_lane_eco (30), dprx
  (30, the record check among them) and dprx_eco (31, the record check among them), the ECO change
  counts passing (0.10% and 0.19%), and the floorplan, scan, reset, VT and flat timing checks passing;
  every figure equals run 019's.
- `signoff run --release` on the four configurations, on that build: SIGNOFF PASS at dprx_lane (29
  passed), dprx_lane_eco (30), dprx (30) and dprx_eco (31) (run 020). Release 1.0 is tagged v1.0. On run 021's
  build: SIGNOFF PASS at dprx_lane (29), dprx_lane_eco (30) and dprx (30, the record check among
  them) and dprx_eco (31, the record check among them); v1.0 now marks the commit that records them.
- The hand-off views of both levels (`make handoff-lane`, `make LANE_VIEW_SOURCE=routed handoff-top`):
  GDS, LEF, Liberty and SPEF per corner, netlist, and the func and shift SDC resolved so that they read
  in plain `sta`, checked against the flow SDC (doc/integration.rst).

Open, each listed in signoff/pending with its figure unless said otherwise:

- Two sign-off mutants survive the release run of dprx (run 021), within the mutants bar: the bank
  read-enable mutant, caught only by the second top bench, which a release run does not count, and
  the lost reset of the pacer's start_left flop, which by reasoning changes no port (the flop is 0
  from the second cycle of any core reset).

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
    make picture               # layout pictures of the final databases, M7 to M9 hidden; builds nothing

The test command is `make ci` (called by .ci/run). It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow through placement of both levels,
`signoff run --early` on each placed level and the project's own checks, and ends with a line
`ci: N passed, M failed`. `make` rebuilds every result from committed files into build/, which
should be a link to a cache folder.
