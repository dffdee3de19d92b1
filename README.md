# cheraga-dprx

cheraga-dprx is a DisplayPort 1.4 four-lane main-link receiver with Reed-Solomon FEC, built on ASAP7 for
1.06 GHz at the slow corner. Each of four hardened lane partitions (`dprx_lane`) aligns one PHY lane,
crosses it into the core clock, corrects RS(254,250) codewords and decodes and descrambles the symbols.
The top (`dprx`) deskews the lanes, rebuilds the pixels, holds them in a pixel FIFO of four SRAM macros
and sends them to the scaler at the stream rate that the M/N values set. APB registers carry the
configuration, error counters and the MSA.

![the repaired top of run 023's build, M7 to M9 hidden: four partitions along the south edge, the band above them with the bank columns in the channels and at the east end, and the top's M6 wires running east-west over the band and the partitions' north edges](runs/img/023_top_final.png)

**Status: release 1.0 with three RTL mends, signed off at every level on the installed kit and, by
ECO, under the kit update.** The 8b/10b decoder keeps the running disparity unknown after an FEC hunt
and through neutral symbols, and the register file keeps the response held for the APB slave through a
core reset (doc/specification.rst, RTL freeze). Both levels were laid out again with these mends
(run 023): `make signoff SIGNOFF_FLAGS=--record` on commit 558bc3d, in a clone whose builds were made
from a clean checkout of the same RTL and flow (the top's ECO rebuilt with that commit's script), gave
SIGNOFF PASS at dprx_lane (28 checks passed), dprx_lane_eco (29), dprx (29) and dprx_eco (30), the
record check writing runs/signoff.csv, with the ECO change counts and the floorplan, scan, reset and VT
checks and flat timing passing. `signoff run --release` on the same build, comparing with that record,
gave SIGNOFF PASS at dprx_lane (29 passed), dprx_lane_eco (30), dprx (30) and dprx_eco (31). Every
figure below comes from
run 023 unless its row names a bench case. Timing figures rest on the pixel FIFO macro's typical-only
view, and power and IR figures are estimates. Tag v1.0 marks release 1.0 before the mends (run 022).

| Target | Specification | Measured (run 023, commit 558bc3d) | State |
|---|---|---|---|
| Outline | 3:1; die 32,800 um2 or less, partition 5,950 um2 or less | die 312.768 x 104.760 um (W/H 2.986, 32,766 um2), partition 66.096 x 89.370 um (5,907 um2), read by sign-off | met at both levels |
| Starting utilization | 54% partition, 52% top | 54.1% partition; 52.9% top over the band, strip and bank columns (floorplan check) | met |
| core_clk setup at SS, 0.63 V, 100 C | 943.4 ps period | partition +6.2 ps, top +25.3 ps (sign-off) | met at both levels |
| Hold at FF, 0.77 V, 0 C | 0 ps or more | partition +18.1 ps, top +11.2 ps (sign-off) | met at both levels |
| core_clk insertion and skew over every flop of both levels | 595 ps, 100 ps | 368.7 to 414.5 ps, skew 45.8 ps at SS; 209.3 to 244.5 ps, skew 35.2 ps at FF (flat timing); under the kit update after both ECOs 372.2 to 421.1 ps, 48.9 ps at SS | met |
| Decode latency | 24 cycles or fewer | 15 cycles at FEC_DECODERS = 2 and 1 (lane bench `latency`) | met |
| Throughput | 1 symbol per lane per core cycle | 1.0 at both levels (benches `saturate`) | met |
| Pixel output rate | one entry a cycle with pix_ready high | 800 entries in 800 cycles (top review case `full_rate`) | met |
| Line timing with Mvid rounded down | lines kept to the received lines | lag held at the pacer's limit: at most 1,063 cycles after the BE against a bound of 1,105 (top review case `lag`) | met |
| Disparity errors on a clean link | none after a relock or an FEC switch | none in 33 locks (17 led by neutral symbols) and 6 blocks after a hunt (5 across a disparity change) (lane bench runs `relock`, `fec_resume`; top review case `neutral_lock`) | met |
| APB read data through a core reset | the answered value, or apb_pslverr = 1 with apb_prdata = 0 | response held from the acknowledge until the request falls over 1,751 core resets swept through transfers, 768 of them while a response was held (APB crossing bench) | met |
| Cells (planned, ceiling) | 22,000 / 14,000 (44,000 / 28,000) | 17,422 / 11,382 synthesized; 19,453 placed in the partition, 13,900 in the top | within the ceiling |
| SLVT share per level | 32% or less | partition 0.0% of 19,453 cells, top 22.5% of 13,900 (VT check) | met |
| Static IR drop per rail | 0.6% partition, 1.4% top | partition 0.38%; top VDD 1.15%, VSS 1.12% (sign-off) | met, estimate |
| Coverage, lines and branches | 90% | partition 100% / 99.6%, top 99.1% / 98.7% by the design's own bench | met |
| DRC, LVS | no class beyond a stock block's | clean at both levels (sign-off) | met |
| Slew | 320 ps at every corner | partition 236 ps worst; top 302 ps worst (the scan_in[29] buffer) at SS, 298 ps under the kit update after its ECO | met at both levels |
| Kit update (wire capacitance +10% M1 to M3, +6% M4 to M7) | setup kept | at the ECO's start under the updated kit: partition -2.0 ps, top +20.3 ps; after the ECOs, sign-off: partition +76.9 ps, top +12.4 ps (hold +11.9 ps at FF) | met at both levels |
| ECO: banned cells, changed share | none left, 10% or less per level | partition 9 AOI221x1 replaced, 19 of 19,462 cells changed (0.10%); top 7 AOI221x1 replaced, 29 of 13,921 (0.21%) (make check-eco-lane, check-eco-top) | met at both levels |

Figures come from the runs in [runs/](runs/index.rst); runs/023_receiver_mends.rst holds run 023's
lines, and earlier records give the causes and fixes that led to this build.

## What is closed and what is open

Closed:

- The three defects found after release 1.0, each with a test that fails on the RTL before the mend:
  the disparity after an FEC hunt (lane bench run `fec_resume`), after a relock led by neutral symbols
  (run `relock`, top review case `neutral_lock`), and the APB response through a core reset (APB
  crossing bench, `make sim-apb-crossing`, in CI). The reference model follows the mended rule.
- Both levels laid out again with the mends and signed off from `make signoff` (run 023): the
  partition, its ECO under the kit update, the top on the routed partition's views and the top's ECO
  on the ECO'd partition's views, each at SIGNOFF PASS. The first `make signoff` of run 023 failed
  at both top runs and led to two fixes: each top run now waits for the partition's run of the same
  GDS, which its levels check reads, and the top ECO's slew step tries a faster threshold flavour of
  the same size before a larger size, so that the cell keeps its place.
- The 3:1 outline at the specified utilization, from the outline script: pixel FIFO banks upright and
  flipped north-south in the three channels and an east column, pins facing the pixel port, bank
  registers on both sides and a three-entry output buffer, pixel pins over the middle of the banks,
  clock pins just west of the east column, each bank with its own M6 and M7 straps (floorplan
  check, run 023).
- The top's route: the output stage and the pixel FIFO fenced under the pixel pins and the unpacker
  east of the third bank column during global placement (run 018); the detailed route falls from
  8,240 violations to 0 in eight passes (run 023).
- Setup and hold at both levels: the top's repair stage, the ECO script on the routed top with 40 ps
  of setup margin and 10 ps of hold margin, takes the route's -6.7 ps to +33.7 ps by its own
  extraction, and sign-off reads +25.3 ps (run 023; the causes in runs 018 and 019).
- The top's clock tree: core_clk reaches every flop of both levels within 595 ps and 100 ps of skew
  at SS and FF (flat timing), and every port register within the port skew bar.
- The kit update: the kit-update script writes the updated copy of the platform (capacitance of M1
  to M7 in the RC settings and the extraction rules, 133 banned cells set dont_use; doc/kit_update.rst),
  the partition's ECO replaces its 9 AOI221x1 and the top's ECO its 7, and the top's ECO makes the
  driver of every pin that its design repair leaves over the slew limit by the start's SPEF stronger
  (the scan_in[29] buffer, BUFx2 from L to SL, 298 ps worst slew at SS after the ECO). Flat timing on
  the ECO'd netlists passes. No script or patch of an earlier ECO is left out of the build.
- The pacer keeps to the received lines (run 021): a line that leaves twice the fill length plus 64
  symbol times or more after it was stored shortens the blanking after it by two pixel times; the
  review case `lag` fails on the earlier pacer and passes on this one.
- Tests for the surviving mutants and the weaknesses found by reasoning: the review cases
  `bf_disparity`, `pm_hunt`, `slip_relock`, `full_rate`, `rounding`, `lag` and `neutral_lock`, and a
  second top bench that checks that each bank is read only for its own entries. `pm_hunt` and
  `slip_relock` failed on the RTL and led to two fixes.
- Mvid and Nvid near the top of their 24-bit range: the top review case `wide_mn` paces two frames
  with bit 23 of both set and reads MSA_MVID as 0xFFFFFF; it fails when the MSA receiver drops bit 23
  of Mvid.
- make redoes a stage when the content of its inputs changes (content stamps under build/stamps), and
  the build is deterministic at its pinned thread counts (run 022 repeated run 021's figures).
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
- A core_rst_n pulse shorter than two apb_clk periods is outside the specified refusal: the slave may
  miss it and serve the transfer, or see it a cycle late and refuse a write that the registers already
  took (10 such writes under a 2.83 ns pulse in the APB crossing bench). An APB master that keeps its
  transfer through an APB reset of the block alone has its write performed twice.
- The partition's ECO and the top's repair stage repair slew on wire-load models; their sign-off runs
  pass the slew limit, and the top's kit-update ECO strengthens what the SPEF still finds over it.
- The 4K24 rounding lag (0.43 pixel times a line, within the correction's two) over a whole frame is
  simulated on the reference model's pacer only (2,160 lines back to back: line starts 5 to 64 cycles
  after their store, at most 172 of 512 entries waiting; without the correction 2,521 cycles and 623
  entries); the RTL review cases run 6 and 144 lines.
- The scan_in[29] pin lies 216 um from its load; its input buffer is the worst slew of the top at SS
  (302 ps against 320 ps).
- Some MSA register bits are never 1 in a register check of the top bench (in MSA_NVID, MSA_HTOTAL,
  MSA_VTOTAL, MSA_HSTART, MSA_VSTART, MSA_HSYNC, MSA_VSYNC, MSA_HWIDTH, MSA_VHEIGHT and MISC0 of
  MSA_MISC; the bits are listed in Top-level verification, Disturbances), so a fault that holds one of
  them at 0 on its way to the register is not caught by a register check.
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
                               # steps side by side (SIGNOFF_JOBS=3), logs in build/signoff_steps/logs;
                               # SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves figures
    make picture               # layout pictures of the final databases, M7 to M9 hidden; builds nothing

The test command is `make ci` (called by .ci/run). It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the APB crossing bench, the flow through placement
of both levels, `signoff run --early` on each placed level and the project's own checks, and ends with a line
`ci: N passed, M failed`. `make` rebuilds every result from committed files into build/, which
should be a link to a cache folder.
