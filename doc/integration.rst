Integration notes
=================

The block is placed in the SoC as one hard macro, the top ``dprx``. It contains four copies of the
hardened partition ``dprx_lane`` in a row along its south edge, where the PHY abuts, and the pixel
port on its north edge faces the scaler. The SoC carries two such blocks. Figures below are read from
the hand-off views of run 023, ``make signoff`` from a clean checkout of commit ceec0fb, and from the
locked limits, and each names its source. The top's views come from its routed and repaired top, the
repair stage's database on the top's route.

Views
-----

``make handoff-lane`` writes the partition's views into build/lane/handoff, and
``make LANE_VIEW_SOURCE=routed handoff-top`` writes the top's into build/top/handoff. The top's
rules read the routed and repaired top (``build/top/results/asap7/dprx/repair/6_final.odb`` and its GDS), which
``make LANE_VIEW_SOURCE=routed final-top`` builds, so the top's folder is empty until then.

=======================  ======================================  ===================================
View                     Partition, build/lane/handoff           Top, build/top/handoff
=======================  ======================================  ===================================
GDS                      dprx_lane.gds                           dprx.gds, with the partitions
LEF abstract             dprx_lane.lef                           dprx.lef
Liberty, per corner      dprx_lane_WC.lib, _TC.lib, _BC.lib      dprx_WC.lib, _TC.lib, _BC.lib
netlist                  dprx_lane.v                             dprx.v
SPEF, per corner         dprx_lane_WC.spef, _TC.spef, _BC.spef   dprx_WC.spef, _TC.spef, _BC.spef
SDC, func and shift      dprx_lane.sdc, dprx_lane_shift.sdc      dprx.sdc, dprx_shift.sdc
clock insertion          dprx_lane_insertion.txt
=======================  ======================================  ===================================

WC is SS at 0.63 V and 100 C, TC is TT at 0.70 V and 25 C, and BC is FF at 0.77 V and 0 C. Each
Liberty model is written in a session of its own with one corner loaded, from the routed database,
its SPEF and the SDC without input drivers. With several corners loaded, the fast model would get the
slow corner's clock-to-output, and a driver on the clock port would be added into every arc. The top's
session reads the partitions' model of the same corner. The netlists leave out fill, taps and other
physical-only cells.

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction,
that of the level's finish stage. They are kept under the corner names so that each corner's timing
reads its own file.

The flow SDC sources the sign-off command's helper and places each port budget against the register
whose clock arrival is nearest the mean, which it finds on the routed design. The hand-off SDC has
that resolved. ``flow/common/handoff_sdc.tcl`` reads each mode's flow SDC on the routed database with
propagated clocks and the test pins held as sign-off holds them, and writes it back with OpenSTA's
write_sdc. The file's first line says so. Budgets that count from the mean arrival then carry
``-reference_pin`` on that register's clock pin, which is why the hand-off SDC is read with the
hand-off netlist of the same level. The check in `SDC check`_ passes before the file is copied into
the hand-off folder.

Outline and pins
----------------

The top is 312.768 um wide and 104.760 um high, and the partition 66.096 um by 89.370 um
(dprx.lef and dprx_lane.lef of run 023). The top is placed in R0. A FinFET
block cannot take a quarter turn against the fins of the rest of the die, and a copy mirrored about
the y axis has not been checked for pins on the SoC's tracks.

The SoC routes no signal across the block. M2 to M7 carry the block's own signals (M2 to M6 inside
the partitions), and M8 and M9 its power grid up to the bumps.

=====  =====  ==============================================================================
Edge   Layer  Ports (top, dprx.lef of run 023)
=====  =====  ==============================================================================
south  M5     link_clk\ *i*, link_data\ *i* and link_rst_n\ *i* under partition *i*. link_clk0
              to link_clk3 at x = 33.948, 111.708, 189.468 and 267.228 um, each lane's 20
              data pins within 3.9 um either side of its clock
north  M5     pix_data, pix_flags, pix_valid and pix_ready from x = 183.324 to 195.804 um, with
              pix_valid at 189.468 um. core_rst_n at 299.244 um and core_clk at 299.772 um,
              13.0 um from the northeast corner
west   M4     APB and irq from y = 104.076 um (apb_clk) down to 92.124 um (irq), then
              test_mode, scan_en and the 38 scan_in and 38 scan_out bits down to 0.684 um
=====  =====  ==============================================================================

The partition has its signal pins on M5, link_clk, link_data and link_rst_n on its south edge and the
core side on its north edge, and its M6 straps as the VDD and VSS pins (dprx_lane.lef, run 023).

Power
-----

The top's supply pins are its M9 straps, 39 for VDD and 39 for VSS, 2.0 um wide, alternating at a
4 um pitch over the whole height (dprx.lef of run 023). They are fed from bumps with 16 um pads on a
24 um pitch, centred on the die in four rows at one eighth, three eighths, five eighths and seven
eighths of the height, the rails alternating along each row and between the rows. The top's sign-off
takes its supply along the M9 straps under those pads, at the points listed under ``[power]`` in
``signoff/dprx.toml``. The SoC's bump map must put a pad of the same rail over each group of points.

The specification allows 2% of static drop per rail inside the block, counted from those points, so
the drop in the bumps and the package is not part of it. The drops of the two levels add, and the
limits share the 2% out as 0.6% inside a partition (``signoff/dprx_lane.limits.toml``) and 1.4% in
the top's own grid (``signoff/dprx.limits.toml``). Each SRAM macro is counted at 1.5 mW. At sign-off
in run 023 the partition drops 0.38% (2.67 mV) at 18.14 mW, and the top's grid 1.15% on VDD and 1.12%
on VSS, worst at the east bank's and the third bank's macros, with each partition counted at its own
18.14 mW and 105.3 mW for the block. These are estimates, because they rest on that macro power.

Clocks
------

==========  ================  =========  ============================================================
Clock       Pin               Period     Tree
==========  ================  =========  ============================================================
core_clk    north, near NE    943.4 ps   root buffer beside the pin, trunk west along the band, then
                                         the top's registers and the four partition pins
link_clk i  south, lane *i*   2469.1 ps  partition *i*'s own tree, from the centre of its south edge
apb_clk     west              10 ns      the top's APB registers
==========  ================  =========  ============================================================

The three clock families are asynchronous to each other, and the SoC balances no path between them.
The SoC's clock generator should sit at the core_clk pin, because the tree and its insertion limit
count from that pin. The specification limits core_clk insertion to 595 ps to every flop of both
levels, with at most 100 ps of skew across the hierarchy.

The partition's share counts from its own core_clk pin. In dprx_lane_WC.lib its clock tree arcs run
from 166.0 to 205.6 ps (rising; 106.3 to 131.7 ps in dprx_lane_BC.lib), and
dprx_lane_insertion.txt gives the mean late arrival at its registers, 203.2 ps. Its link_clk tree
runs from 133.3 to 165.0 ps (83.8 to 105.5 ps at BC). The top's core_clk latency, from its pin to
the partitions' pins and to its own registers, is carried by the min_clock_tree_path and
max_clock_tree_path arcs of core_clk: 259.8 and 384.8 ps rising in dprx_WC.lib, 178.9 and 260.8 ps
in dprx_BC.lib (all of run 023's views). The insertion and skew over both levels, read on the two
levels' netlists and SPEF, are reported by ``make check-flat-timing``: on run 023's build every
core_clk flop of both levels is reached 368.7 to 414.5 ps after the pin at SS (45.8 ps of skew) and
209.3 to 244.5 ps at FF (35.2 ps). Under the kit update, after both ECOs, the ranges are 372.2 to
421.1 ps at SS (48.9 ps) and 211.6 to 248.9 ps at FF (37.3 ps). The timing models' arcs read lower
than the flat figures (259.8 ps against 368.7 ps for the earliest flop at SS); the SoC should balance against the flat
figures, which come from both levels' netlists and extracted wires.

Port budgets
------------

Budgets are those of the specification, in func mode. Every input is driven by BUFx4_ASAP7_75t_L and
every output carries 5 fF. Except on link_data, a delay counts from the block's mean clock arrival at
its registers and not from the clock pin, so the SoC must budget its side of each such path against
that arrival. The hand-off SDC names the register that stands for it as a reference pin.

=================================================  ==============  =========  =========  ============
Ports                                              Clock           Max (ps)   Min (ps)   Counted from
=================================================  ==============  =========  =========  ============
link_data0 to link_data3 (in)                      link_clk0..3    990        990        clock pin
pix_ready (in)                                     core_clk        470        0          mean arrival
pix_valid, pix_data, pix_flags (out)               core_clk        470        0          mean arrival
apb_psel, apb_penable, apb_pwrite, apb_paddr,      apb_clk         4500       0          mean arrival
apb_pwdata (in)
apb_prdata, apb_pready, apb_pslverr, irq (out)     apb_clk         4500       0          mean arrival
scan_in, scan_out                                  chain clock     30%        0          mean arrival
=================================================  ==============  =========  =========  ============

The scan ports keep 30% of the period of their chain's clock outside the block in either mode. The
reset ports are bounded from the pin to the reset synchronizers by one period of their domain and have
no hold check, because they are asserted asynchronously.

Resets
------

core_rst_n, link_rst_n0 to link_rst_n3 and apb_rst_n are active low and asynchronous. The block
releases each domain through its own synchronizers, so a reset may come straight from a pin or a reset
controller, and each may be asserted alone at any time and in any order. What each one does at the
ports, and what the first cycle after its release sees, is given in :doc:`interface` (Resets). No port
accepts a transfer while the logic behind it is in reset.

The link clocks must be running whenever their link resets are released. A lane that the application
does not use (lane count 1 or 2) may be held in link reset with its clock stopped.

Configuration sequence
----------------------

1. Release apb_rst_n and core_rst_n. Link resets may be released before or after.
2. Write CTRL with the lane count, fec_en and scramble_en that link training agreed.
3. Write IRQ_MASK.
4. The deskew locks at the next marker on every active lane. STATUS shows alignment and lock, and
   msa_valid once the first MSA has been accepted.
5. With scrambling on, the receivers take content only from the first SR after each lock. Pixels leave
   once a line has arrived after an MSA.

Changing fec_en while the link runs takes effect at the next FEC block boundary on every lane together.
The source must switch its encoding at the same boundary. Symbols around a mismatched switch are lost
and the lanes realign. Changing the lane count drops the deskew lock and realigns.

Scan and test mode
------------------

Scan is full scan with chains inside each clock domain and level. The top's scan_in and scan_out bit 0
is its APB domain chain and bits 1 to 5 its core domain chains. Chain *k* of partition *i* is bit
6 + 8\ *i* + *k*, in the link domain for *k* = 0 and 1 and in the core domain otherwise, 38 chains in
all. The tester holds scan_en and test_mode at 1 during shift and runs every clock at 10 ns.
test_mode bypasses the reset synchronizers and enables every clock gate, and the synchronizer flops are
the only flops outside the chains. ASAP7's scan flop has only an inverted output, so a chain can invert
data between its ends. The chain tables (``scan_chains.txt`` in each level's report folder) give each
chain's flops in order.

SDC check
---------

``flow/common/check_sdc.tcl`` runs in a plain ``sta`` session, without the sign-off command's helper,
on each hand-off SDC as soon as it is written. It fails when any of the following holds:

- The file does not say that it is generated and by what.
- A line is not one of the plain SDC commands, reads a Tcl variable or calls anything other than an
  object query.
- Reading it with the hand-off netlist, both corners' SPEF and the kit's Liberty (with the macro's
  model and, at the top, the partitions' models) stops or gives a warning, such as a name that matches
  nothing.
- Its clocks differ from those of the flow SDC, or the setup or hold slack at any port or timing
  endpoint differs by more than 0.05 ps from the slack that the flow SDC gave in the session that
  wrote the file.

The last point covers the port delays, the uncertainty, the derates, the case analysis and every
exception, since each of them moves some slack. The partition's two files pass with 208 commands
each and the same 5,173 figures as the flow SDC, and the top's two files with 888 commands, 6
clocks and 5,843 figures each equal to the flow SDC's (both on run 023's databases).

Given by hand the partition's flow SDC under a "generated by" first line, and a resolved file whose
fifo_release budget was changed from 613.21 to 600 ps, the check fails::

   check_sdc unresolved.sdc: FAIL, line 'set mode func' is not a plain SDC command
   check_sdc changed_delay.sdc: FAIL, 2 of 5166 figures differ from the flow sdc's
