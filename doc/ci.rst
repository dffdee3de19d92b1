Continuous integration
======================

Every landing on main is checked by ``.ci/run`` on a clean checkout. The script installs the Debian
packages make, time and python3 and the Python package pytest, removes any build/ folder and calls
``make ci``. The EDA tools (OpenROAD and its flow scripts, Yosys, Icarus Verilog, Verilator and signoff)
are taken from the machine. CI passes when ``make ci`` exits with 0. Its last line counts the steps::

   ci: 21 passed, 0 failed

CI holds the design to its functional benches, to the constraints of both levels and to the floorplan and
scan targets. It builds each level only as far as detailed placement. Clock trees, routing, timing with
parasitics and the layout checks are left to ``make signoff``, which runs outside CI.

Steps
-----

Each step runs one make target or one signoff command. It writes its log to build/ci/logs/STEP.log and
its result with its time in seconds to build/ci/STEP.result, and prints a line such as
``ci step place-lane: pass in 262 s`` when it ends.

==============  ====================================================================  =======================
Step            Runs                                                                  Starts after
==============  ====================================================================  =======================
platform        ``make platform``, the run-time copy of the kit with the macro model  (first)
synth-lane      ``make synth-lane``                                                   platform
synth-top       ``make synth-top``, with dprx_lane as a black box                     platform
place-lane      ``make floorplan-lane place-lane``: floorplan, macros, taps, power    synth-lane
                grid, global placement with scan stitching, repair and detailed
                placement
views-lane      ``make views-lane``: LEF and the slow, typical and fast Liberty       place-lane, synth-top
                views of the placed partition
place-top       ``make floorplan-top place-top``                                      views-lane
early-lane      ``signoff run signoff/dprx_lane.toml --early`` on                     place-lane
                build/lane/3_place.odb
early-top       ``signoff run signoff/dprx.toml --early`` on build/top/3_place.odb,   place-top
                with the three views as lane_lib_slow, lane_lib_typical and
                lane_lib_fast
floorplan-lane  ``make check-floorplan-lane``                                         place-lane
floorplan-top   ``make check-floorplan-top``                                          place-top
scan-lane       ``make check-scan-lane`` on the placed netlist                        place-lane
scan-top        ``make check-scan-top`` on the placed netlists of both levels         place-top, scan-lane
reset-lane      ``make check-reset-lane`` on the RTL and build/lane/synth.v           synth-lane
reset-top       ``make check-reset-top`` on the RTL and both synthesized netlists     synth-lane, synth-top
function-lane   ``signoff run signoff/dprx_lane.toml --only                           (first)
                lock,design,bench,mutants,coverage``
function-top    the same for signoff/dprx.toml                                        (first)
vt-lane         ``make check-vt-lane``, SLVT share of the placed partition            scan-lane
vt-top          ``make check-vt-top``, SLVT share of the placed top                   scan-top
latency-fec1    ``make sim-latency-fec1``, the latency run at FEC_DECODERS = 1        (first)
apb-crossing    ``make sim-apb-crossing``, the APB crossing bench                     (first)
model           ``python3 -m pytest -q model/tests``                                  (first)
==============  ====================================================================  =======================

Each signoff run has its own output folder under build/ci (function_lane, function_top, early_lane and
early_top), which the run empties first.

Order and parallel runs
-----------------------

``make ci`` starts the steps with ``make -k -j``, as many at a time as CI_CORES divided by THREADS.
Every tool in a step uses THREADS cores (NUM_CORES of the flow, ``-j`` of signoff). ``.ci/run`` sets
THREADS to 4 and CI_CORES to 15 (CI_THREADS and CI_CORES in its environment override them), so at
most three steps run side by side on at most 12 cores. The critical path is the flow::

   platform, synth-lane, place-lane, views-lane, place-top, early-top

These steps are listed first, so that make starts them ahead of the others. The benches, coverage and
mutants of both levels and the model's tests fill the other slots.

Three dependencies exist only to keep two sub-makes from building one file at the same time. Both
synthesis steps wait for the platform copy. Synthesis of the top ends before the views are written,
because the top's configuration adds the views to its LEF and Liberty lists once they exist, so that
the top is always synthesized the same way. scan-top waits for scan-lane, since both write the placed
partition netlist build/checks/lane/3_place.v.

A failed step stops only the steps that need its results. The summary at the end lists every step, with
those that never started as "not run", prints the last 20 lines of each failed step's log, and counts a
step that did not pass as failed. ``make ci`` then exits with 2.

What each step fails on
-----------------------

A make step fails when any command in it exits with an error. The flow scripts stop on any tool error
(a script error, a failed link, an unplaced pin, a placement that cannot be legalized). A signoff step
passes only when signoff exits with 0 and its last line, the verdict, is SIGNOFF PASS or SIGNOFF PARTIAL.
SIGNOFF OPEN, FAIL and ERROR fail the step.

==============  ============================================================================
Step            Fails on
==============  ============================================================================
function-*      a locked limits file that differs from the copy in signoff/ or is not included,
                an incomplete design.json, a bench run that does not end with BENCH PASS, fewer
                than 26 of 30 drawn mutants (or 14 of 20 in control logic) caught, and line or
                branch coverage under 90%
early-*         an unconstrained endpoint, a port without a delay or a register without a clock
                in any mode and corner (check_setup), a name in the SDC that matches nothing, a
                clock, uncertainty, port delay, driver or load outside the locked limits, an
                exception without a comment or matching no path, and a cell farther than the
                kit's tap distance from a tap
floorplan-*     any item of ``signoff/scripts/check_floorplan.py``, listed below
scan-*          a chain that the shift simulation cannot trace or that does not return its
                pattern, a net of a chain with two drivers, and a flop on no chain
reset-*         a control output that is unknown after reset in the four-state simulation
model           a failed test, or no test collected (pytest exits with 5)
==============  ============================================================================

The flow's own scripts only warn about constraints. ``check_setup`` in the floorplan stage prints, for
example, ``Warning: There are 89 unconstrained endpoints.`` for the flow's SDC, in which test_mode and
scan_en are left free, and ``read_sdc`` reports a name that matches nothing as
``[WARNING STA-0366] port 'no_such_port' not found.`` and goes on. CI therefore relies on the early
signoff runs for both, which read the sign-off modes' SDC with the test pins held by case analysis.

Floorplan check
^^^^^^^^^^^^^^^

``check_floorplan.py --level lane|top --floorplan 2_floorplan.odb --placed 3_place.odb`` reads the
floorplan database for the starting utilization and the placed database for everything else. It prints
one PASS or FAIL line for each item and exits with 1 when any fails or when it cannot run.

================  =================================================================================
Item              Passes when
================  =================================================================================
utilization       the floorplan's utilization is within 1.5 points of 54% (lane) or 52% (top)
outline           the die equals the frozen outline, and the top's aspect ratio is within 1% of 3
routing layers    signals are on M2 to M6 (lane) or M2 to M7 (top)
supply layers     the grid ends on M6 (lane), or reaches M8 and M9 (top), and the supply pins are on
                  M6 (lane) or M9 (top)
macro placement   lane: two codeword buffers flush with the west and east core edges at mid height,
                  the west one MY and both with their pins inward. Top: four partitions in a row on
                  the south strip with channels of 4 to 12 um under hard blockages, and four R90
                  banks against the north core edge with their pins on M5 tracks. No cell within
                  1 um of a macro.
macro legality    every macro and partition is fixed (FIRM, LOCKED or COVER), lies inside the core
                  with its corners on the manufacturing grid, has every signal pin on a routing track
                  of its own layer or of the layer above, and overlaps no other macro or partition
check_placement   OpenROAD's ``check_placement`` reports no violation
VDD, VSS          every power pin of every instance is on VDD and every ground pin on VSS
connections
VDD, VSS net      each supply net is the special net VDD or VSS, with a placed block pin of its own
                  and special wiring, and no other supply net exists
pins              every signal pin is on its edge and layer, and the top's link pins stand under
                  their partition pins
scan              every flop except the reset synchronizers is a scan flop on scan_en, every clock
                  gate takes test_mode, and every chain is closed from its scan_in to its scan_out,
                  within one clock domain, 1,000 flops or fewer, not ending on a synchronizer's
                  first stage. At the top, each partition chain has its own pair of top ports.
================  =================================================================================

The manufacturing grid of the ASAP7 technology LEF is 0.001 um, which is one database unit, so no
database can hold a macro off it. The track rule is the one that a moved macro breaks.

Results
-------

The run below was made on a fresh clone of commit 043477e with the CI files, the scan stitching fix
and the floorplan check added, run as CI runs it (``env -i PATH=$PATH HOME= bash .ci/run``) but on a
share of 4 cores of a shared machine (CI_THREADS=1, CI_CORES=4). Four steps therefore ran side by side
on one core each.

==============  ======  ========
Step            Result  Time (s)
==============  ======  ========
platform        pass           1
synth-lane      pass          47
place-lane      pass         202
views-lane      pass          44
synth-top       pass          65
place-top       pass         189
early-top       pass         151
floorplan-top   fail           4
scan-top        pass         179
function-top    pass        1728
function-lane   pass         476
early-lane      pass         117
floorplan-lane  fail           6
scan-lane       pass          38
reset-lane      pass           7
reset-top       pass         188
model           pass          19
whole run                   1737
==============  ======  ========

The whole run includes the package installs. Its closing line was ``ci: 15 passed, 2 failed``. The
flow's path took 634 s, and function-top, whose mutants ran on one core for 1,726 s, set the length.
With the 15 cores of CI each step gets four cores. At that share the partition took 264 s from
synthesis to detailed placement in a separate run, and the top's mutants took 268 s at three cores,
so the whole run is estimated at about 12 minutes. That configuration was not measured as a whole.

The two failures are in the placed databases, not in the check. The flow adds port buffers, scan port
buffers and repair buffers after the power grid stage, and no later stage connects their supply pins::

   FAIL VDD connections: 389 power pins not on VDD: u_fifo/place911/VDD, u_align/place906/VDD, ...
   FAIL VDD connections: 937 power pins not on VDD: u_unpack/place1983/VDD, u_pacer/place1903/VDD, ...

A ``global_connect`` after repair clears both. Run on copies of the two placed databases with that
command added, the floorplan check passes at both levels.

Each new failure mode was seen to fail once on a bad input made from a copy of a placed database or of
the partition's SDC:

==========================================  ===========================================================
Bad input                                   Result
==========================================  ===========================================================
codeword buffer moved by 13 nm in x and y   macro legality fails, 210 pins off the routing tracks
codeword buffer moved onto the other one    macro legality fails, u_buffer_a overlaps u_buffer_b
pixel bank moved onto partition u_lane1     macro legality fails, u_lane1 overlaps u_pixel_bank1
codeword buffer set PLACED                  macro legality fails, the buffer is not fixed
codeword buffer moved 1 um past the core    macro legality fails, the buffer reaches outside the core
one cell moved 13 nm off its site           check_placement fails with DPL-0033
one cell's VDD pin disconnected             VDD connections fails, 1 power pin not on VDD
SDC naming a port that does not exist       early-lane fails in sdc (port not found) and exceptions
                                            (1 of 13 matches no path), ``ci: 3 passed, 1 failed``
SDC without the output delay of             early-lane fails in constrained (stat_aligned is an
stat_aligned                                unconstrained endpoint), ``ci: 3 passed, 1 failed``
==========================================  ===========================================================

Running it by hand
------------------

``make ci`` can be run in a working tree. It empties build/ci but keeps the rest of build/, so steps
whose results are up to date end at once. On a shared machine the cores are set on the command line,
for example ``make ci THREADS=1 CI_CORES=4``. A subset of steps runs with CI_STEPS, which must hold
every step that the chosen ones wait for::

   make ci CI_STEPS="platform synth-lane place-lane early-lane floorplan-lane"

When a stage reruns
-------------------

Make decides from the content of a stage's inputs, not from their dates. Every rule names its source
files (RTL, SDC, config.mk, Tcl and Python scripts and the frozen outline) through a stamp,
build/stamps/FILE.sha256, which holds the file's SHA-256 checksum. The stamp's rule runs on every call
of make but rewrites the stamp only when the checksum differs, and make reads the stamp's date again
after the rule. A stage therefore reruns when an input's content has changed, and not when a file was
only touched or checked out again. A new stamp takes the date of its file, so that a build folder made
before the stamps existed is not rebuilt. A source file that a rule names but that does not exist stops
make with an error from sha256sum.

Outputs that a later stage or the other level reads are copied only when their content differs. These
are the synthesized netlists (build/lane/synth.v and build/top/synth.v, copies of the flow's
1_2_yosys.v), the placed partition's views in build/lane/views, the hand-off views in build/lane/handoff
and the copies of the floorplan, placement and routed partition databases. The view sessions write into
the results folder first. A stage that reruns to the same result leaves its copy as it was, so the
stages that read the copy do not rerun. Note that Yosys writes each module's source lines into the
netlist, so an RTL edit that moves lines changes the netlist even when the logic is the same. Within a
level each stage reads the database that the stage before it wrote into the results folder, so every
later stage of the level reruns after a stage that reran, even when its database is the same.

The stamps do not cover the Makefile itself, variables set on make's command line, the installed flow
and kit under FLOW_HOME, or the tools. After a change to any of them the build folder is cleaned with
``make clean``. A removed RTL file is seen only through the files edited with it. The top's synthesis
also reads the placed partition's views once they exist, which no stamp covers, so a synthesis of the top
that reruns after ``make views-lane`` can give a different netlist. ``make -n`` cannot tell which stamps
would change, so it lists every stage behind a stamp as if its inputs had changed.
