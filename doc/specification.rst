Specification
=============

cheraga-dprx is the DisplayPort 1.4 main-link receiver of a monitor scaler SoC, which carries two of
them. It takes four lanes of 10-bit code groups from the PHY (clock and data recovery and the
deserializer sit outside the block), corrects them with the DisplayPort 1.4 Reed-Solomon FEC, decodes
and descrambles them, removes the transfer-unit framing and delivers pixels to the scaler at the rate set
by the stream's M and N values. The block is built on ASAP7 for 1.06 GHz at the slow corner (SS,
0.63 V, 100 C).

The block has two levels. Four instances of the hardened partition ``dprx_lane`` each receive one lane,
and the top ``dprx`` deskews the lanes, rebuilds the pixels and holds the pixel FIFO, the M/N pacer and
the APB registers.

========  ==============  =============================  ==========  ======  ==============
Level     Module          Instances                      Own cells   Macros  Signal layers
========  ==============  =============================  ==========  ======  ==============
lane      ``dprx_lane``   u_lane0 .. u_lane3 (lane 0 W)  22,000      2       M1 to M6
top       ``dprx``        one                            14,000      4       M1 to M7
========  ==============  =============================  ==========  ======  ==============

Cell counts in this table are the planned sizes. Measured counts are in :doc:`floorplan` and in the runs
table. M8 and M9 carry only power from the bumps.

Data flow
---------

Each partition takes 20 bits per link_clk cycle from its PHY lane and finds the comma boundary. Aligned
symbol pairs cross into core_clk through an elastic FIFO, whose read side the top's deskew controller
releases one symbol at a time, on every active lane in the same cycle. The controller locks when every
active lane holds a marker, the first symbol of a line's BS or SR sequence, and while locked it checks
that the lanes pop their markers in the same release. The FEC framer follows the parity markers and deals
the message symbols alternately to two interleaved RS(254,250) codewords over GF(2^10). Syndromes are
computed as symbols arrive, the key equation is solved for up to two errors, and Chien search with
Forney correction is applied as the codeword buffer is read back in stream order. Corrected symbols are
8b/10b decoded and descrambled, and leave on the sym_* ports.

The top's lane receivers remove blanking, stuffing and control symbols, pass the MSA packet to its
parser, and the unpacker rebuilds pixels in the standard lane order (pixel i from lane i mod L). Two
30-bit pixels and four flags make one pixel FIFO entry. The M/N pacer lets entries leave at the stream's
pixel rate over a valid/ready port, one line every Htotal pixel times, each line started by its own
received line. A line that leaves late against the received lines, as behind a rounded-down Mvid,
shortens the blanking after it by two pixel times, so the lag stays bounded. The FIFO's 512 entries (1,024 pixels) take up the transfer-unit fill and any short stall
of the scaler. Its four banks are registered on both sides, so an entry written into the FIFO in core
cycle w is on pix_* in cycle w + 5 at the earliest (measured in simulation), and one read in cycle t in
cycle t + 3. A three-entry buffer in front of the pix_* flops covers this read latency, so that with
pix_ready held at 1 one entry can leave in every cycle. A stall that fills the FIFO discards the rest of
the frame, and the stream resumes at the next frame start, so the scaler never receives lines or frames
joined together. The link format is
given in :doc:`link_format`, the ports and registers in :doc:`interface`, and the units in :doc:`lane`,
:doc:`fec` and :doc:`top`.

Throughput is one symbol per lane per core cycle (1.06 Gsymbols/s), above the 810 Msymbols/s of HBR3.
With four lanes at 6 bpc this is 1.78 pixels a cycle, below the two pixels that one entry can carry each
cycle.

Clocks, resets and modes
------------------------

==================  =================================  ===========  ===========  ==================================
Clock (SDC name)    Port                               Period       Uncertainty  Drives
==================  =================================  ===========  ===========  ==================================
core_clk            core_clk, northeast corner         943.4 ps     28.3 ps      decode, top pipeline, pixel FIFO,
                                                                                 registers
link_clk0 .. 3      link_clk0 .. 3, south edge         2469.1 ps    74.1 ps      comma alignment and FIFO write of
(link_clk inside)                                                                one lane
apb_clk             apb_clk, west edge                 10 ns        300 ps       APB slave and irq
==================  =================================  ===========  ===========  ==================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The PHY recovers one clock per lane,
so each lane has its own link clock. All clocks are asynchronous to each other. Every crossing goes
through a two-flop synchronizer (single bits and Gray-coded FIFO pointers) or is held data qualified by
such a synchronizer (FIFO words, APB request data).

The block has two modes. In ``func`` the clocks run at the periods above. In ``shift`` every clock
port runs at 10 ns from the tester, with scan_en and test_mode at 1. Clock gates take test_mode on their
test enable.

Resets are core_rst_n, link_rst_n0 to link_rst_n3 and apb_rst_n, all active low. Each level releases
each domain through its own reset synchronizer, which asserts asynchronously and releases on the second
clock edge. Only the synchronizers use an asynchronous reset, because ASAP7's scan flops have none, so
their flops are the only ones that are not scan flops. In test_mode the synchronizers pass the reset port
directly. Control registers reset synchronously and datapath registers have no reset. What each reset
alone does is given in :doc:`interface`.

Decode latency
--------------

The decode latency is counted at the partition's ports, from the core_clk edge that samples the release
of a codeword's last symbol to the edge that samples sym_valid with its first symbol. The requirement is
24 cycles or fewer. Its breakdown for each value of FEC_DECODERS is in :doc:`fec`. The latency is the
same for every codeword, with or without errors, and the FEC-off path has the same latency, so the four
lanes stay in step after deskew and a switch of cfg_fec_en keeps the symbol order.

Timing budgets
--------------

Port budgets at the top are the specification's and are given in :doc:`constraints`. At the partition
boundary the partition keeps 35% of the core period (330 ps) and the top 65% (613 ps), because the top's
side carries the long routes to the band. Every core-side port of the partition meets a register within
one buffer of its pin. Link inputs reach the partition with the top's port buffer and wire added to the
990 ps input delay.

The core clock enters on the north edge about 13 um from the northeast corner, and most of its sinks
are in the partitions, the farthest a full diagonal (about 400 um of route) away.

==============================================  ============  ===========
Budget                                          Insertion     Skew
==============================================  ============  ===========
top trunk to the four partition core_clk pins   310 ps        20 ps
partition internal                              230 ps        40 ps
top's own flops and the FIFO macros             480 to 540    40 ps against the partition flops
every core_clk flop of both levels, planned     480 to 540    60 ps
requirement                                     595 or less   100 or less
==============================================  ============  ===========

The 55 ps between the planned 540 ps and the 595 ps limit covers the 5% late derate on the tree (27 ps
at 540 ps) and the kit update's wire capacitance rise on the trunk, which is mostly on M6 (6%, about
15 ps on a 250 ps wire share).

Floorplan
---------

The outline is a rectangle three times as wide as it is high. The four partitions sit in a row along
the south edge, where the PHY abuts, each followed by a column 11.664 um wide. Three columns are the
channels between the partitions and the fourth lies east of lane 3. A strip of top rows 1.62 um high
under the partitions holds the lane port buffers, and the band above them, 12.15 um high, holds the
top's logic. A FinFET memory cannot be turned, so the four pixel FIFO banks stand upright, one at the
north end of each column, with their upper 12.15 um in the band. Below the banks the columns are plain
channels, blocked for placement. Lane pins and link clocks are on the south edge, each under its
partition's pins. APB, irq and scan are on the west edge. The pixel port is on the north edge over the
middle of the four banks, and core_clk and core_rst_n are on the north edge just west of the east
column, about 13 um from the northeast corner.

The outline follows from the areas. A_p is the partition's core area at 54% utilization (its cells after
scan insertion and its two macros over 0.54). A_t is the top's area at 52% (its cells and four macros
over 0.52), counted over the band, the strip and the four columns down to the foot of the banks. With
W = 3H, the partition width is (W minus the four columns and the edge margins) / 4. The band height is
what is left of A_t after the strip and the four columns, each counted to the bank's full height,
spread over the width beside the columns. The derivation and the figures of the current netlists are
in :doc:`floorplan`.

RTL freeze
----------

The RTL was frozen at commit 2eb434f. Later RTL changes need a reason from a report, a review or a
failing test. Three came after the freeze. The bank registers and the three-entry output buffer came
with the column floorplan (review of the revised floorplan, case F2). The deskew drops lock when the
active lanes' sym_valid differ, and a relocking aligner drops its last pair taken at the old boundary,
each after a directed test failed (review cases ``pm_hunt`` and ``slip_relock`` of the top bench). Two
more came after release 1.0, each with a directed test that failed before it. The decode stage takes the
running disparity as unknown for the first symbol of a block that follows a hunt, and a symbol neutral in
both sub-blocks leaves an unknown disparity unknown, so that an FEC switch or a relock on a clean link
counts no disparity error (runs ``fec_resume`` and ``relock`` of the partition bench). The register
file's acknowledge falls only with the request, a core reset included, so that the response held for
the APB domain never changes while the slave may sample it (the APB crossing bench). The
outline of the column floorplan is frozen in ``flow/common/outline.tcl``. ``signoff/scripts/check_floorplan.py`` holds every level's
floorplan and placed databases to it:

===================================  ===================================
Dimension                            Value
===================================  ===================================
die                                  312.768 x 104.760 um (W/H 2.986)
partition (four, in a row)           66.096 x 89.370 um
band above the partitions            12.150 um high
strip under the partitions           1.620 um high
bank columns                         11.664 um wide, three channels and
                                     one east of lane 3
partition utilization                53.9% at the floorplan
top utilization                      52.6% at the floorplan
===================================  ===================================

Memories
--------

All twelve memories are fakeregfile_128x64 (128 words of 64 bits, one read and one write port, both on
core_clk), each behind the wrapper ``dprx_ram_128x64``. The kit's Verilog model of this macro has the
wrong ports, so the project has its own model with the LEF's pins. The macro's timing view is typical
only, so it carries a 10% derate, and every figure that rests on it is an estimate.

==========  =====  ======================================  ==============================================
Level       Count  Use                                     Orientation
==========  =====  ======================================  ==============================================
dprx_lane   2      codeword buffers, one per interleave    upright at the west and east edges, the west
                                                           one mirrored, pins facing inward
dprx        4      pixel FIFO banks, entry k in bank k     upright in the bank columns, flipped north-south
                   mod 4                                   (R180 west of the pixel port, MX east of it),
                                                           pins facing the pixel port on M4 tracks
==========  =====  ======================================  ==============================================

Each macro counts 1.5 mW for power and IR drop.

Power grid
----------

The partition has M1 and M2 rails, M5 straps over the logic and the macros (whose supply pins are M4
stripes), and M6 straps that are its power pins. The top adds M7 straps over everything, landing on the
partitions' M6 pins, and M8 and M9 from the bumps. The FIFO macros stand upright, so their M4 supply
stripes run east-west under the M5 straps, and the top gives each of them a grid of its own, with M6
straps joined down to the M5 straps and M7 straps joined up to M8. The static drop limit of 2% per rail is shared: 0.6%
inside the partition and 1.4% at the top, because the drops of the two levels add.

Scan and clock gating
---------------------

Every flop is a scan flop except those of the reset synchronizers. Chains never cross a clock domain or
a level boundary, so they need no lockup latch, and each holds about 1,000 flops or fewer. Each chain's
ends are ports of its level, and the top passes each partition chain to its own pair of top ports.
Chains are stitched by placement after global placement. Clock gates are inferred in synthesis on every
register group with a load enable and use ASAP7 ICG cells, with their test enable on test_mode.

Kit update
----------

After the frozen design is signed off, a kit update raises wire capacitance per unit length by 10% on M1
to M3 and 6% on M4 to M7, and bans SLVT flip-flops and latches, x1 clock gates, and AOI and OAI cells
with more than four inputs. The update is applied by a script to a run-time copy of the kit at build
time. The routed partition is then changed once by ECO, which serves all four instances, and the top
once. Every target stays unchanged. The frozen design keeps setup margin for the capacitance rise, and
the banned kinds are counted at the first synthesis so that synthesis avoids them if they pass 5% of a
level's instances.
