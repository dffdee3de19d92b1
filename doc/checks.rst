Reset and scan checks
=====================

Two checks that the sign-off command does not make are written by the project and run from
``signoff/scripts/checks.mk``. The four-state reset check simulates each level from reset and requires
every control output to be known. The scan shift check traces every scan chain of a stitched netlist and
shifts a pattern through all of them. Both use Icarus Verilog (``iverilog -g2012`` and ``vvp``). Gate-level
runs read the kit's cell Verilog models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit ships
them for RVT cells only, so each run writes copies for the R, L and SL flavours into its own work folder
under build/checks/. The macro is simulated with the project's model ``rtl/macros/fakeregfile_128x64.v``.

Each script exits with 1 on a failure and prints one summary line, for example::

   check-reset dprx_lane synth: FAIL (1 of 12 outputs unknown after reset: sym_k from 128.384 ns)
   check-scan dprx_lane 3_place: PASS (8 chains, 2255 flops shifted in 454 cycles, lengths match the chain table)

A missing file, a tool that exits with an error, a simulation that ends early, a time-out (600 s per tool)
and any output line that the script does not recognise are failures.

================  ==============================================================================
Target            Runs
================  ==============================================================================
check-reset-lane  reset check of dprx_lane on the RTL, build/lane/synth.v and the routed netlist
check-reset-top   reset check of dprx on the RTL, the synthesized netlists and the routed netlists
check-scan-lane   scan check of the routed dprx_lane netlist, or of the placed one before routing
check-scan-top    scan check of the routed dprx netlist with the partition's, or of the placed ones
================  ==============================================================================

Netlists of a database (build/lane/3_place.odb, build/lane/final.odb and the top's) are written by
``signoff/scripts/write_netlist.tcl`` into build/checks/. The routed netlists are checked once final.odb
exists, and until then the reset targets print that they were not run.

Four-state reset check
----------------------

``check_reset.py TOP FILE...`` compiles the level's testbench (``dprx_lane_reset_tb.sv`` or
``dprx_reset_tb.sv``) with the given RTL or netlist files, adding the cell models with ``--gate``. When two
hierarchical netlists define the same module (the shared wrappers), the later file's copy is renamed in a
run-time copy, so that each level keeps its own synthesized logic.

Nothing is initialized. Memories and every flop without a reset start as X, as four-state simulation
gives them.

Stimulus
^^^^^^^^

=======================  ======================================================================
Input                    Value
=======================  ======================================================================
core_clk                 943.4 ps period
link_clk, link_clk0..3   2469.1 ps period, each lane's clock with its own phase
apb_clk                  10 ns period
link_data                K28.5 in both disparities on every symbol (20'hA0D7C)
APB inputs               idle, every input 0
pix_ready                1
cfg_* and fifo_release   in the partition, FEC off, scrambling on, not deskewed and no release
scan_en, test_mode       0
=======================  ======================================================================

The comma stream locks every aligner. In the partition the FIFO then holds a marker. At the top the
lanes deskew, release symbols and deliver them through the FEC buffers, so the lane receivers run as well.

Every reset is asserted from time zero and released between clock edges, the link resets at 100.07 ns,
the core reset 3.13 ns later and, at the top, the APB reset 4.21 ns after that. Checking starts 25 ns
(partition) or 85 ns (top) after the last release, which gives every domain at least eight clock edges.
It goes on while each reset is pulsed alone, about 1 us apart, in the order core, link (each lane in turn
at the top) and APB. The partition is simulated for 3.2 us and the top for 8.9 us.

Outputs and rules
^^^^^^^^^^^^^^^^^

Outputs are sampled on every falling edge of core_clk, half a cycle after the edge that updates them.

===========  ==============================================================================
Level        Outputs that must be 0 or 1 in every sample
===========  ==============================================================================
dprx_lane    fifo_avail, fifo_marker, fifo_fault, sym_valid, sym_err, sym_k, evt_fec_corrected,
             evt_fec_uncorrectable, evt_disparity_err, evt_code_err, stat_aligned
dprx         pix_valid, pix_flags, apb_pready, apb_pslverr, irq
===========  ==============================================================================

sym_data and pix_data are data and may be X while sym_valid or pix_valid is low, so they are checked only
in samples where their valid is high. apb_prdata is data for the access phase of a read. The bus stays
idle, so apb_prdata is not checked. scan_out is not checked.

The check passes when every listed output is known in every sample and at least 1,000 samples were taken.
A register without a reset that is loaded from known values every cycle becomes known within a cycle or
two and is not reported. The check finds registers that hold their own unknown value, such as state,
sticky flags and registers loaded only under an enable. Note that RTL simulation treats an unknown ``if``
condition as false, so the gate-level runs are the stricter ones.

Scan shift check
----------------

``check_scan.py --top TOP --netlist FILE --chains TABLE [--partition MODULE FILE TABLE]`` reads a stitched
netlist and the chain table that the physical flow writes after global placement
(build/lane/reports/asap7/dprx_lane/base/scan_chains.txt, and the same under build/top/ for dprx).
The table gives, for each chain, a header line ``chain N DOMAIN LENGTH scan_in[N] scan_out[N]`` and its
flops in shift order. The top's table lists only the top's own chains. Chains 6 to 37 of the top pass
through the partitions, and their lengths come from the partition's table.

Structure
^^^^^^^^^

Each chain is traced back from its scan_out bit through buffers and inverters to the QN of a scan flop,
then from that flop's SI, until a scan_in port is reached. A partition instance is crossed from its
scan_out pin to the scan_in pin of the same chain. The check fails in these cases:

- A net on the path has more than one driver, or the path ends at a constant, an undriven net or a cell
  that is neither a buffer, an inverter nor a scan flop.
- A chain starts at another scan_in bit than its own.
- A chain's length, flop order or clock domain differs from the chain table, or a table row matches no
  chain.
- A flop is on two chains, or a flop or latch is on none. The two DFFASRHQN flops of each
  ``dprx_reset_sync`` instance are the only exception, and the instance names are read from rtl/.
- The flops of a chain are clocked from more than one clock port, each CLK pin being traced back through
  buffers, inverters and clock gates.
- A scan flop, or a partition's scan_en pin, does not take the scan_en port.

Shift simulation
^^^^^^^^^^^^^^^^

The level is simulated in shift mode. Every clock port that reaches a flop is driven by one 10 ns clock,
test_mode and scan_en are 1, the reset ports are held inactive at 1 and every other input is 0. Each
scan_in bit receives its own random bit stream (seed 20) for the longest chain's length plus 64 cycles.
scan_in changes on the falling edge and scan_out is sampled 1 ns later. ASAP7's scan flop SDFH has only a
QN output, so each flop inverts, and the expected parity of a chain is the parity of its flops and
inverters in the netlist. A chain of length L with parity p passes when, for every cycle t from L on,
scan_out equals the bit sent at cycle t minus L, inverted when p is 1. A chain that fails, or that could
not be traced, is reported with the delay after which its pattern returns, if it does.

Results
-------

The first runs, on the RTL of commit 63e54c7, found two faults. sym_k and pix_flags were unknown after
reset at every netlist (both were loaded only with data, and pix_flags from the pixel FIFO's head while
pix_valid was low), and the placed partition had two drivers on each scan_out bit (the port buffer that
synthesis inserts was left driven by a tie cell once the chain's last QN took the port)::

   check-reset dprx_lane synth: FAIL (1 of 12 outputs unknown after reset: sym_k from 128.384 ns)
   error: dprx_lane: net scan_out[0] has 2 drivers (_72_.Y, u_fifo/storage[4][0]$_DFF_P_.QN)

sym_k and pix_flags now reset to 0, and pix_flags loads 0 while no entry may leave. The stitching now
drives the existing port buffer from the chain. Run 004 (a clean build of commit e4d4a6b) gives:

================  ==========================  ========  ======================================================
Check             Netlist                     Result    Figure
================  ==========================  ========  ======================================================
reset, dprx_lane  RTL and synth.v             PASS      12 outputs known after reset
reset, dprx       RTL and both synth.v        PASS      6 outputs known after reset
scan, dprx_lane   3_place                     PASS      8 chains, 2,257 flops shifted in 455 cycles
scan, dprx        3_place of both levels      PASS      38 chains, 10,664 flops shifted in 455 cycles
================  ==========================  ========  ======================================================

The routed netlists have not been checked, since no level is routed yet.

Both checks were also run once on copies of the inputs, made outside the repository, to see them pass
and fail.

=====================================================================  ======  =========================================
Input                                                                  Result  Reported
=====================================================================  ======  =========================================
RTL with resets on sym_k and pix_flags, both levels                    PASS    12 and 6 outputs known
the same with the reset of the APB slave's state register removed      FAIL    apb_pready and apb_pslverr unknown
placed partition netlist with the eight scan_out port buffers removed  PASS    8 chains, 2,255 flops, 454 cycles
the same with one flop of chain 3 taken out of the chain               FAIL    245 flops against 246, 1 flop on no chain
the same with the SI of one flop of chain 3 left unconnected           FAIL    chain 3 cut, pattern never returns
the same with two flops exchanged between chains 0 and 2               FAIL    chains 0 and 2 cross clock domains
the same with SE of one flop of chain 6 tied low                       FAIL    SE not on scan_en, pattern never returns
small two-level netlist, partition chains passed to top ports          PASS    10 chains, 2,262 flops
the same with two partition chains crossed at the top ports            FAIL    scan_out[4] reached from scan_in[5]
=====================================================================  ======  =========================================

Run times on one thread are 0.5 s for the partition's RTL and 2 to 8 s for its netlists, 26 s for the
top's RTL and 2 min 24 s for the top's synthesized netlists. The partition's scan check takes 30 s, of
which the shift simulation of 22,000 cells takes 22 s.

Vt mix
------

``signoff/scripts/check_vt.py`` counts the standard cells of one level in a netlist written from its
database, leaving out taps, fill and decap cells, and fails when SLVT cells are more than 32% of them
(targets check-vt-lane and check-vt-top, on the routed netlist once it exists, else the placed one). A
copy of the placed partition's netlist with every LVT cell renamed to its SLVT twin failed with 54.2%.

==============  =========  ============================================
Level           Netlist    Result
==============  =========  ============================================
dprx_lane       3_place    PASS, SLVT 0.0% of 16,567 cells (run 004)
dprx            3_place    PASS, SLVT 24.4% of 9,933 cells (run 004)
==============  =========  ============================================

Flat timing across the hierarchy
--------------------------------

The sign-off command times each level alone, the top with the partition's timing model, so neither
run sees a path or a clock arrival through both levels. ``signoff/scripts/flat_timing.tcl`` reads both
levels' netlists as the sign-off runs wrote them (``build/signoff/dprx/layout/final.v`` and
``build/signoff/dprx_lane/layout/final.v``), links the top with the partition as a module, reads the
top's SPEF and the partition's SPEF once for each of the four instances (``read_spef -path``), and
applies the top's functional SDC with propagated clocks. Each corner is timed in an OpenSTA session of
its own (``make check-flat-timing-slow`` and ``-fast``), with the platform's 15 libraries of the
corner and the banks' typical view. ``make check-flat-timing-eco`` does the same on the ECO'd
netlists and parasitics that the two ECO configurations' sign-off runs wrote
(``build/signoff/dprx_eco`` and ``build/signoff/dprx_lane_eco``), into ``build/checks/flat_eco``, and
``make signoff`` runs both.

Each run reports setup and hold over both levels, and the arrival of core_clk at every flop of both
levels: the late arrival at the slow corner, the early arrival at the fast corner, their spread, and
the banks' clock pins apart. It fails on a negative setup or hold slack, on an insertion over 595 ps at
the slow corner, on a skew over 100 ps, on a missing input or library, or on a link that finds fewer
than four partitions. ``FLAT_INSERTION_LIMIT`` and ``FLAT_SKEW_LIMIT`` (ps) override the limits. The
script was seen to fail on a missing netlist (before the partition's sign-off run existed) and on a
library list with two releases of one view, which it now resolves to the newer one, as the flow does.
For each corner it also lists the five earliest and the five latest clock pins, and it applies the
partitions' own bounds on their crossings and link resets (``set_max_delay -ignore_clock_latency`` and
no hold check, as in the partition's SDC), which the top's SDC does not carry.
