# cheraga-dprx

cheraga-dprx is a DisplayPort 1.4 four-lane main-link receiver with Reed-Solomon FEC, built on ASAP7 for
1.06 GHz at the slow corner. Each of four hardened lane partitions (`dprx_lane`) aligns one PHY lane,
crosses it into the core clock, corrects RS(254,250) codewords and decodes and descrambles the symbols.
The top (`dprx`) deskews the lanes, rebuilds the pixels, holds them in a pixel FIFO of four SRAM macros
and sends them to the scaler at the stream rate that the M/N values set. APB registers carry the
configuration, error counters and the MSA.

![the repaired top of run 022's build, M7 to M9 hidden: four partitions along the south edge, the band above them with the bank columns in the channels and at the east end, and the top's M6 wires running east-west over the band and the partitions' north edges](runs/img/022_top_final.png)

**Status: release 1.0, signed off at every level on the installed kit and, by ECO, under the kit
update.** `make signoff` from a clean checkout of commit 0ecec5f into an empty build folder (run 022)
rebuilt both levels and both ECOs to GDS and gave SIGNOFF PASS at dprx_lane (29 checks passed),
dprx_lane_eco (30), dprx (30) and dprx_eco (31), with the ECO change counts, the floorplan, scan,
reset and VT checks and flat timing on both sets of netlists passing. `signoff run --release` on the
same build gave SIGNOFF PASS at all four configurations. Every figure below comes from run 022 on
commit 0ecec5f unless its row names a bench case; each equals the figure of run 021, the build by
steps that it repeats. Timing figures rest on the pixel FIFO macro's typical-only view, and power and
IR figures are estimates. Tag v1.0 marks the commit that records run 022.

| Target | Specification | Measured (run 022, commit 0ecec5f) | State |
|---|---|---|---|
| Outline | 3:1; die 32,800 um2 or less, partition 5,950 um2 or less | die 312.768 x 104.760 um (W/H 2.986, 32,766 um2), partition 66.096 x 89.370 um (5,907 um2), read by sign-off | met at both levels |
| Starting utilization | 54% partition, 52% top | 54.0% partition; 52.9% top over the band, strip and bank columns (floorplan check) | met |
| core_clk setup at SS, 0.63 V, 100 C | 943.4 ps period | partition +12.8 ps, top +17.9 ps (sign-off) | met at both levels |
| Hold at FF, 0.77 V, 0 C | 0 ps or more | partition +13.9 ps, top +8.8 ps (sign-off) | met at both levels |
| core_clk insertion and skew over every flop of both levels | 595 ps, 100 ps | 367.1 to 435.5 ps, skew 68.4 ps at SS; 211.4 to 256.8 ps, skew 45.4 ps at FF (flat timing); under the kit update after both ECOs 376.6 to 442.7 ps, 66.1 ps at SS | met |
| Decode latency | 24 cycles or fewer | 15 cycles at FEC_DECODERS = 2 and 1 (lane bench `latency`) | met |
| Throughput | 1 symbol per lane per core cycle | 1.0 at both levels (benches `saturate`) | met |
| Pixel output rate | one entry a cycle with pix_ready high | 800 entries in 800 cycles (top review case `full_rate`) | met |
| Line timing with Mvid rounded down | lines kept to the received lines | lag held at the pacer's limit: at most 1,063 cycles after the BE against a bound of 1,105 (top review case `lag`) | met |
| Cells (planned, ceiling) | 22,000 / 14,000 (44,000 / 28,000) | 17,412 / 11,424 synthesized; 19,475 placed in the partition, 13,980 in the top | within the ceiling |
| SLVT share per level | 32% or less | partition 0.0% of 19,475 cells, top 23.6% of 13,980 (VT check) | met |
| Static IR drop per rail | 0.6% partition, 1.4% top | partition 0.38%; top VDD 1.15%, VSS 1.12% (sign-off) | met, estimate |
| Coverage, lines and branches | 90% | partition 100% / 99.6%, top 99.1% / 98.7% by the design's own bench | met |
| DRC, LVS | no class beyond a stock block's | clean at both levels (sign-off) | met |
| Slew | 320 ps at every corner | partition within; top 306 ps worst at SS; top under the kit update within after its ECO | met at both levels |
| Kit update (wire capacitance +10% M1 to M3, +6% M4 to M7) | setup kept | at the ECO's start under the updated kit: partition +7.0 ps, top +14.6 ps; after the ECOs, sign-off: partition +84.8 ps, top +8.1 ps (hold +13.7 ps at FF) | met at both levels |
| ECO: banned cells, changed share | none left, 10% or less per level | partition 9 AOI221x1 replaced, 20 of 19,475 cells changed (0.10%); top 6 AOI221x1 replaced, 24 of 13,980 (0.17%) (make check-eco-lane, check-eco-top) | met at both levels |

Figures come from the runs in [runs/](runs/index.rst); runs/022_clean_signoff.rst holds run 022's
lines, and earlier records give the causes and fixes that led to this build.

## What is closed and what is open

Closed:

- Both levels signed off from one `make signoff` on a clean checkout (run 022): the partition, its
  ECO under the kit update, the top on the routed partition's views and the top's ECO on the ECO'd
  partition's views, each at SIGNOFF PASS, the record checks of dprx and dprx_eco among the passed.
  The steps run side by side where one does not need another's result; the whole command took 3 hours 47
  minutes, against 5 hours 21 minutes for run 020's steps in a row.
- `signoff run --release` on the four configurations of that build: SIGNOFF PASS at dprx_lane (29
  passed), dprx_lane_eco (30), dprx (30) and dprx_eco (31).
- The 3:1 outline at the specified utilization, from the outline script: pixel FIFO banks upright and
  flipped north-south in the three channels and an east column, pins facing the pixel port, bank
  registers on both sides and a three-entry output buffer, pixel pins over the middle of the banks,
  clock pins just west of the east column, each bank with its own M6 and M7 straps (floorplan
  check, run 022).
- The top's route: the output stage and the pixel FIFO fenced under the pixel pins and the unpacker
  east of the third bank column during global placement (run 018); the detailed route falls from
  8,530 violations to 0 in five passes (run 022).
- Setup and hold at both levels: the top's repair stage, the ECO script on the routed top with 40 ps
  of setup margin and 10 ps of hold margin, takes the route's -12.9 ps to +23.5 ps by its own
  extraction, and sign-off reads +17.9 ps (run 022; the causes in runs 018 and 019).
- The top's clock tree: core_clk reaches every flop of both levels within 595 ps and 100 ps of skew
  at SS and FF (flat timing), and every port register within the port skew bar.
- The kit update: the kit-update script writes the updated copy of the platform (capacitance of M1
  to M7 in the RC settings and the extraction rules, 133 banned cells set dont_use; doc/kit_update.rst),
  the partition's ECO replaces its 9 AOI221x1 and the top's ECO its 6, and the top's ECO upsizes the
  driver of every pin that its design repair leaves over the slew limit by the start's SPEF (the
  scan_in[29] buffer, from 324 ps to 215 ps). Flat timing on the ECO'd netlists passes.
- The pacer keeps to the received lines (run 021): a line that leaves twice the fill length plus 64
  symbol times or more after it was stored shortens the blanking after it by two pixel times; the
  review case `lag` fails on the earlier pacer and passes on this one.
- Tests for the surviving mutants and the weaknesses found by reasoning: the review cases
  `bf_disparity`, `pm_hunt`, `slip_relock`, `full_rate`, `rounding` and `lag`, and a second top bench
  that checks that each bank is read only for its own entries. `pm_hunt` and `slip_relock` failed on
  the RTL and led to two fixes.
- make redoes a stage when the content of its inputs changes (content stamps under build/stamps), and
  run 022 repeats run 021's figures from an empty build folder: the build is deterministic at its
  pinned thread counts.
- The hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist, and the func and
  shift SDC resolved so that they read in plain `sta`, checked against the flow SDC
  (doc/integration.rst).

Open:

- Sign-off mutants survive the release runs, each level within the mutants bar (signoff/pending). At
  the top: the bank read-enable mutant, caught only by the second top bench, which a release run does
  not count, and the lost reset of the pacer's start_left flop, which by reasoning changes no port
  (the flop is 0 from the second cycle of any core reset). In the partition: the FEC solver's stage
  valids losing the core reset and codeword A's read word loading in every cycle, which by reasoning
  reach no port (doc/verification_lane.rst).
- The partition's ECO and the top's repair stage repair slew on wire-load models; their sign-off runs
  pass the slew limit, and the top's kit-update ECO upsizes what the SPEF still finds over it.
- The 4K24 rounding lag (0.43 pixel times a line, within the correction's two) over a whole frame is
  simulated on the reference model's pacer only (2,160 lines back to back: line starts 5 to 64 cycles
  after their store, at most 172 of 512 entries waiting; without the correction 2,521 cycles and 623
  entries); the RTL review cases run 6 and 144 lines.
- The scan_in[29] pin lies 216 um from its load; the kit-update ECO upsizes its input buffer.
- Timing rests on the pixel FIFO macro's typical-only view, and power and IR are estimates.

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
    make signoff               # both levels and their ECOs to GDS, every signoff run and own check, at 8 threads,
                               # steps side by side (SIGNOFF_JOBS=3), logs in build/signoff_steps/logs
    make picture               # layout pictures of the final databases, M7 to M9 hidden; builds nothing

The test command is `make ci` (called by .ci/run). It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow through placement of both levels,
`signoff run --early` on each placed level and the project's own checks, and ends with a line
`ci: N passed, M failed`. `make` rebuilds every result from committed files into build/, which
should be a link to a cache folder.
