Floorplan
=========

The block is a rectangle three times as wide as it is high. The four lane partitions stand in a row
along the south edge, where the PHY abuts, with lane 0 at the west. A strip of top rows under them holds
the lane port buffers, and the band above them holds the top's own logic. The four pixel FIFO banks
stand upright in columns 11.664 um wide, one between each pair of partitions and one east of lane 3,
with their tops in the band. The partitions are one hardened master, ``dprx_lane``, placed four times
without rotation.

Every figure below comes from the synthesized netlists of the current RTL, with the bank registers.
``make outline`` derives the outline again from them, and the values that the flow reads are frozen in
``flow/common/outline.tcl``. The floorplan check (``make check-floorplan``, see `Checks`_) fails when a
netlist has drifted so far that a level's starting utilization leaves its target.

Outline
-------

The outline follows from the areas, in the steps below. Cell areas are counted after the scan flop
swap, since each SDFHx\ *n* is 0.27 um wider than the DFFHQNx\ *n* that it replaces, and before any
tap, buffer or resizing that the flow adds.

1. The partition's core is A_p = (cells + 2 macros) / 0.54.
2. The top's area is A_t = (top cells + 4 macros) / 0.52, where the top's cells include the bank
   registers. It is counted over the band, the strip and the four bank columns down to the foot of the
   banks. The plain channels below the banks and the empty rows beside the partitions hold no top
   cells and are not counted.
3. A bank column is c = 11.664 um wide, the widest multiple of 0.432 um within the specification's
   12 um for a plain channel. It holds the bank (8.36 um), a pin gap on the side of its pins and
   0.5 um on the other side. The script stops if the column leaves less than 3 um beside the bank.
4. With W = 3H, the core width is W_c = W - 2 m_x, the partition width w = (W_c - 4c) / 4 and its core
   height A_p over its core width. The top's area is W_c (s + b) + 4c (h_m - b), where s is the strip,
   b the band and h_m = 33.6 um the bank height, so the band height is
   b = (A_t - W_c s - 4c h_m) / (W_c - 4c). H is the sum of the margins, the strip, the two empty rows,
   the partition and the band, and is solved by bisection.
5. Widths are rounded to 0.432 um, on which the site (0.054 um), the M3 tracks (0.036 um) and the M5
   tracks (0.048 um) all fall, so that partition pins stand on the top's M5 tracks in every copy. The
   die width is then 4w + 4c + 2 m_x. Heights are whole rows of 0.27 um. The partition core height is
   rounded up. The band takes a whole number of rows, within three of the count that makes W/H exactly
   3, and of these the one that brings the top nearest 52% while W/H stays within 0.5% of 3.

======================================  ===============  ===============
Measured (synthesized netlist)          Partition        Top
======================================  ===============  ===============
Standard cells                          17,412           11,251
Flip-flops swapped for scan flops       2,302            2,345
Cell area                               2,373.0 um2      1,485.9 um2
Added by the scan swap                  167.8 um2        171.0 um2
Macros (fakeregfile_128x64)             2, 561.8 um2     4, 1,123.6 um2
Target utilization                      54%              52%
A_p, A_t                                5,745.6 um2      5,347.0 um2
======================================  ===============  ===============

===========================================  ===================  ===============================
Dimension                                    Value (um)           Source
===========================================  ===================  ===============================
Die, W x H                                   312.768 x 104.760    W/H = 2.986, 32,766 um2
Top core margin, west and east (m_x)         0.864                two x steps
Top core margin, south and north             0.540                two rows
Strip of top rows under the partitions (s)   1.620                six rows, port buffers only
Empty row either side of the partitions      0.270                keeps top rails off the edges
Partition, w x h                             66.096 x 89.370      5,907 um2
Partition core                               65.232 x 88.290      utilization 53.9%
Partition core margin, x and y               0.432, 0.540
Bank column (c)                              11.664               three channels and the east
                                                                  end column
Pin gap, bank, far side                      2.804, 8.360, 0.500  across a column
Band height (b)                              12.150               45 rows
Bank below the band                          21.450               of the bank's 33.600
===========================================  ===================  ===============================

The top's counted area is 311.04 x 13.77 um of band and strip plus four columns of 11.664 x 21.45 um
(5,284 um2), which puts the top at 52.6%. The top's rails run along the row edges and stand 9 nm proud
of them. One empty row on either side of the partitions keeps those rails out of the partitions'
abstract obstructions.

Partition
---------

The core is inset 0.432 um from the west and east edges and 0.54 um from the south and north edges.
Symbols flow north, from the link pins on the south edge to the core-side pins on the north edge.

Codeword buffers
   The two macros stand upright at mid height, flush with the west and east core edges. Interleave A
   (``u_buffer_a``) is at the west and is mirrored (MY), and interleave B is at the east in R0, so that
   both face their pins, on the macro's M4 edge, inward to the decoders. ``place_macro`` puts the pins
   on M4 tracks. Rows stop 1.08 um short of each macro, which keeps its pin face clear for the router
   and is the keep-out that the check holds.

Pins
   All signal pins are on M5, on the north and south edges, at least 0.192 um apart. The clock of each
   edge is at its centre, with the other pins 0.384 um apart on either side of it. Each scan chain's
   pair of pins stands over the centre of the strip that the chain covers.

==========  =======================================================================================
Edge        Ports
==========  =======================================================================================
south       link_clk (centre), link_data[9:0] to its west, link_data[19:10] and link_rst_n to its
            east, scan_in[1:0] and scan_out[1:0]
north       core_clk (centre), sym_data, sym_valid, sym_k, sym_err, evt_* and stat_aligned to its
            west, core_rst_n, fifo_*, cfg_*, test_mode and scan_en to its east, scan_in[7:2] and
            scan_out[7:2]
==========  =======================================================================================

Power grid
   The M6 straps are the partition's supply pins, and the top lands its M7 straps on them. The macros'
   supply pins are M4 stripes that run east-west, under the M5 straps, which join them.

=======  ===============  ==========  ========  ===============================================
Layer    Width (um)       Pitch (um)  Offset    Use
=======  ===============  ==========  ========  ===============================================
M1, M2   0.018            0.54        rails     standard cell rails
M5       0.12, 0.072 gap  2.7         0.3       vertical straps over the logic and the macros
M6       0.288, 0.096     5.4         0.5       horizontal straps, the supply pins
=======  ===============  ==========  ========  ===============================================

Signal routing is limited to M2 to M6, and the clock to M4 to M6.

Top
---

The four partitions sit 1.89 um above the south edge of the top's core, in a row from its west edge,
each followed by a bank column of 11.664 um. Three columns are the channels between the partitions and
the fourth lies between lane 3 and the east core edge. No row of the top crosses the partitions'
height or the empty row on either side of it, and a hard placement blockage covers each column over
that height. The rows left form the strip under the partitions and the band above them. The strip holds
only the buffers between the south pins and the partitions' south pins, so it has the six rows that
the floorplan check's least height of 1.5 um calls for, and the rest of the top's area is in the band.

Pixel FIFO banks
   A FinFET memory cannot be turned, because its fins and gates must run the same way as those of the
   rest of the die, so every bank stands upright. An upright bank is 33.6 um high, and the band that
   the top's area gives is 12.15 um, so bank *k* stands in the column east of lane *k* with its top
   at the north core edge. Its upper 12.15 um are in the band and the rest stands beside the
   partitions. The banks are flipped north-south, so that the read data pins, which lie in
   the lowest 9 um of the master, are at the top, inside the band. The clock and enable pins are then at
   the bank's foot, reached down the pin gap.

   The two banks west of the pixel port are in R180 and the two east of it in MX, so that every bank's
   pin face, the west edge of the master, faces the output stage. A column holds a pin gap of 2.804 um
   on the pin side, the bank, and 0.5 um on the far side. ``place_macro`` puts each bank's signal pins
   on M4 tracks, but once a flipped bank's top is flush with the core edge its M4 pins lie off the
   tracks (0.048 um pitch, offset 0.012 um), so each bank steps down 36 nm, to the first position
   that puts them back on.

   The band's rows are cut at the west and east edges of every column, so that no cell enters the pin
   gap. An instance halo cannot serve here, because it is held as a box and so is the same on both
   sides of a bank. The halo tried first covered the far side and left the pin gap open. One tie
   drives all 64 write mask pins of a bank.

   ======  =====================  ===========  ===================  =============
   Bank    Column x (um)          Orient       Bank x (um)          Pins face
   ======  =====================  ===========  ===================  =============
   0       66.960 to 78.624       R180         67.460 to 75.820     east
   1       144.720 to 156.384     R180         145.220 to 153.580   east
   2       222.480 to 234.144     MX           225.284 to 233.644   west
   3       300.240 to 311.904     MX           303.044 to 311.404   west
   ======  =====================  ===========  ===================  =============

   Every bank spans y = 70.584 to 104.184 um, and the band starts at 92.07 um. The outline counts each
   column down to the foot of a flush bank (70.62 um). The banks are about 78 um apart, so each
   ``dprx_pixel_bank`` registers its write enable, address and data ahead of the bank and its read data
   after it. These bank registers are set out beside their bank's pin gap before global placement (see
   `Placement`_).

Routing over the partitions
   The band alone has too few east-west tracks beside the bank columns, so the top also runs east and
   west on M6 over the partitions and crosses them on M7. The partition's abstract obstructs M1 to M4
   whole. On M6 it holds the partition's own wires as obstructions and its straps as its supply pins,
   which the top's wires avoid as they avoid any pin, and leaves the tracks between them to the top. M5
   belongs to the partition: the top's floorplan puts a routing blockage on M5 over each partition,
   short of the rows of its pins on the north and south edges. The abstract carries neither M5 nor the
   M6 straps as obstructions, because the global router halves the M6 capacity over any part of a
   block that obstructs M5, and copies a block's M6 obstructions onto M7, the top's highest routing
   layer. The abstract is written from the placed partition and must be written again from the routed
   one before the top is routed, so that the partition's own M6 wires are in it.

Pins
   The lane pins on the south edge stand exactly under the partition pins that they feed, on M5. The
   west edge pins are on M4, 0.144 um apart from the top of the band down, except the scan pins of
   partition chains that end on a partition's south edge, which enter beside the strip, 0.096 um apart.
   The pixel and clock pins on the north edge are on M5, 0.192 um apart. pix_valid stands over the
   middle of the four banks, at x = 189.468 um (0.61 W from the west edge, over lane 2's centre), with 32
   pixel pins west of it and 33 east of it. The east column fills the northeast corner, so core_rst_n
   and core_clk stand just west of it, at about 299.2 and 299.7 um, 13.5 and 13.0 um from the corner.

==========  =======================================================================================
Edge        Ports
==========  =======================================================================================
south       link_clk\ *i*, link_rst_n\ *i* and link_data\ *i* under lane *i*
west        apb_*, irq, test_mode, scan_en and every scan_in and scan_out; the 16 that reach a
            partition's south edge beside the strip, the others from the band's top down
north       pix_valid over the middle of the four banks, pix_data, pix_flags and pix_ready either
            side of it; core_rst_n and core_clk just west of the east bank column
==========  =======================================================================================

Power grid
   M1 to M6 serve the strip and the band. The first M6 pair is offset into the strip, whose rails would
   otherwise reach no strap. M7 crosses the whole die and lands on the partitions' M6 pins. M8 and M9
   come down from the bumps, and the M9 straps are the block's supply pins. While the grid is drawn,
   obstructions on M5 and M6 over the partitions keep the core grid's straps off them.

   A bank's M4 supply stripes run east-west, under the core grid's vertical M5 straps. The core grid's
   M7 pitch is wider than a bank, and with the M5 straps alone the banks dropped 4.4% on VSS (run 008),
   so each bank has a grid of its own within 0.3 um of its outline. Its horizontal M6 straps are joined
   down to the core grid's M5 straps and the M4 stripes, and its vertical M7 straps of both nets are
   placed by the bank's own position and joined up to the core grid's M8. Over a bank, M6 is the only
   layer for wires running east-west, and the placer's congestion estimate counts its M5 tracks, so
   neither layer's straps are made denser there: with the M6 straps twice as wide the global route had not converged after 56
   extra iterations, and with M5 straps at half the core pitch over the banks the placement came out
   6% longer and its detailed route did not converge (run 015).

============  ============  ==========  ========  ===============================================
Layer         Width (um)    Pitch (um)  Offset    Use
============  ============  ==========  ========  ===============================================
M1, M2        0.018         0.54        rails     standard cell rails in the strip and the band
M5            0.12          2.7         0.3       vertical straps in the strip and the band, over the
                                                  banks joined to their M4 stripes
M6            0.288         5.4         0.7       horizontal straps in the strip and the band
M6 (bank)     0.288         5.4         0.6       horizontal, over each bank, joined to M5
M7            0.544         10.8        2.0       vertical, over everything
M7 (bank)     0.544         4.0         1.0       vertical, over each bank, joined to M6 and M8
M8            2.0           8.0         2.0       horizontal
M9            2.0           8.0         2.0       vertical, the supply pins
============  ============  ==========  ========  ===============================================

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, in the bank grids too, because the default
array breaks the V6 spacing rule. Vias between M8 and M9 use a cut pitch of 0.114 um for the same reason
on V8.

Where the grid generator cuts an M7 strap short in a bank's pin gap, the strap ends 32 nm into an M8
strap, and the via between them is 28 nm high with its cuts outside M7: 14 such V7 cuts at bank 2 broke
``V7 must be inside M7 and M8`` in sign-off's DRC (run 017), and banks 0 and 3 held the same via. At the
core's east edge the generator leaves a 32 nm wide M7 strap with vias of the same kind. After the grid
is built, every V6 or V7 via narrower than its 78 nm cut is removed, and with them the 32 nm strap,
which then joins nothing: 16 shapes in all (run 018). Each strap that remains keeps full vias elsewhere.

Bumps
   The supply bumps have 16 um pads on a 24 um pitch, centred on the die in four rows at one eighth,
   three eighths, five eighths and seven eighths of its height. The rails alternate along each row and
   between the rows. A pad feeds each M9 strap of its rail that lies wholly under it, over the pad's
   whole height, so the power grid stage lists points every 1.6 um along those straps, nine to a strap.
   They are the ``power.sources`` of the top's sign-off. With one point at each pad's centre, the grid
   of run 014 read about 30% more drop (run 015), because each point then stands for a contact of
   1.6 um. On a 25 um pitch in three rows the east column's bank lay 25 um from its nearest VDD pad and
   dropped 1.68% on VDD at sign-off (run 015). On a trial placement the drop estimate falls from
   1.32% to 1.06% on VDD and stays at 1.07% on VSS with the four rows on a 24 um pitch (run 016).

Signal routing is limited to M2 to M7, and the clock to M4 to M7. M8 and M9 carry power only.

Placement
---------

Global placement is timing- and routability-driven and runs with four fences, drawn from the data flow.
Left free, the placer spreads the register file along the whole band.

==========  ==================================================  ===================================
Fence       Area                                                Cells
==========  ==================================================  ===================================
strip       the strip                                           buffers between the south pins and
                                                                the partitions' south pins
registers   the band's west end, under the APB pins and west    APB slave and register file
            of the first bank column, wide enough for its
            cells to fill 60% of its rows
output      the band under the pixel pins, centred on them      output stage and pixel FIFO
            and kept between the register blocks of banks 1
            and 2, wide enough for its cells to fill 55% of
            its rows
unpack      the band from one site east of the third column,    unpacker
            wide enough for its cells to fill 55% of its rows
==========  ==================================================  ===================================

Left free, the placer put the output stage and the pixel FIFO's logic east of the third bank column
and the unpacker across it (run 017). The read data of banks 0 to 2 then crossed that column on their
way east and the pixel data crossed it again on their way back to the pixel pins: 433 nets, counted
from the placed pins, over a column where only M6 runs east-west, and the detailed route did not
converge there. With the output and unpack fences the placed pins give 240 nets across the third
column, mostly bank 3's read data and the unpacker's write data and input, and 247 and 306 across the
first and second (run 018). Filled to 40%, those two fences left the rest of the band's logic too
little room: the placer stood at an overflow of 0.3 for 2,000 iterations and diverged
(``[ERROR GPL-0305] RePlAce diverged``, run 018). The pacer has no fence and is placed by its
connections. A fence over the whole second band segment for the MSA parser and the pacer, with a
target density of 0.7, overflowed the global route (31,368 against 982 after three iterations), with
the routes from the register file to the fenced units crowding M6 and M7 below the band, so it was
dropped (run 012). The detailed placer fails on fences, so they are removed once global placement is
done. While they stand, the column blockages are lifted, because the global placer counts every
placement blockage against a fence's own area, and the columns have no rows over the partitions'
height.

Bank registers
   Left free, the placer spread each bank's write and read registers up to 90 um from their bank, and
   fences of that size stalled the placer. Before global placement the registers of each
   ``dprx_pixel_bank`` are set out in the band beside its column's pin gap and held (FIRM) while
   global placement runs. They are released afterwards and legalized with the rest of the band's
   cells.

   The registers of banks 0 and 1 start one site east of their column, and those of banks 2 and 3 end
   one site west of it. Each register is given its own width over 0.45, in whole sites, and the
   registers fill a block of all 45 band rows in name order, so that block is filled to 45%.

   Held at 60%, the blocks of banks 1 and 2 drew the unpacker and the pixel FIFO's logic in beside
   them, and with the tree's buffers and the scan inputs' hold buffers their rows ended 82% and
   88.5% full after the repairs, where the detailed route stalled (run 016). In the blocks of banks 1
   to 3, decap and filler cells that stand only while global placement runs now take the rows to
   60%, near the placer's target, so that it keeps other logic out; they are removed before
   legalization. Bank 0's block lies in the span below, whose blockage does the same. Partial
   blockages cannot serve here, since the placer counts each one against the register fence's area,
   and three more overfilled that fence (``[ERROR GPL-0301] Utilization 137.148 % exceeds 100%``).
   With the stand-in cells filling the blocks to full, the blocks stood over the placer's target for
   good and it diverged at an overflow of 0.39 (GPL-0305). After the repairs the blocks of banks 1
   and 2 are 58% and 81% full (run 017).

Span east of the first bank column
   The MSA parser and the pacer are drawn west toward the register file and pile up against the first
   bank column, which breaks the band. There the rows ended 82% full after the repairs, and eight in
   ten of the detailed route's last violations lay in those 20 um (run 015). While global placement
   runs, a partial blockage over the band's rows from the column's east edge to 21.6 um east of it
   holds them to 52%. At 45% the cells that it displaced lengthened the global route from 225 to
   269 mm and sent clock nets over the partitions, and at 35% over 26 um the register fence overfilled,
   because the placer counts the blocked share against the fence's area (run 016).

The target density lies 15% of the way from the uniform spread to full. At half of the way the placer
packed the band beside the first two bank columns and left its east end nearly empty, and the detailed
route did not converge (run 014). With a site of padding on either side of each cell the placer could not
bring the overflow under 0.35, so global placement runs without padding and the legalizer adds it.

Without padding the overflow settled at 0.13, and at 0.154 with the bank registers held, and the placer
then diverged, although no 3 um tile of the band was filled beyond 80%. Global placement therefore
stops at an overflow of 0.2 and leaves the rest to the legalizer.

The band's rows and the strip's rows are neighbours in the row list, so a legalizer left free moved
about 130 band cells 90 um down into the strip once the clock tree's buffers had filled the band. Every
legalization at the top after placement is therefore held to 40 um horizontally and 10 um vertically.

Scan
----

After the floorplan, every DFFHQNx\ *n* is replaced in the database by an SDFHx\ *n* with the same
connections, its SE on scan_en and its SI open. The reset synchronizers' DFFASRHQNx1 stay plain, since
no scan flop has an asynchronous reset, and are the only flops left out of the chains. Every clock gate
takes test_mode on SE.

After global placement each clock domain's flops are split into strips of equal count that run away
from the edge of the domain's scan pins, one strip a chain in the order of the pins along the edge. A
chain goes out on one half of its strip and back on the other, row band by row band, and starts and
ends in a port buffer beside its pins. ASAP7's scan flop has only QN, so each stage inverts. A
synchronizer's first stage, found as a flop whose D comes from a flop of another domain, never ends a
chain. The chains and their flops, in order, are written to ``scan_chains.txt`` in the level's report
folder.

=========  ======================  ===============================  ============
Level      Chain (scan_in/out)     Flops                            Pins
=========  ======================  ===============================  ============
partition  0, 1                    link_clk                         south edge
partition  2 to 7                  core_clk                         north edge
top        0                       apb_clk                          west edge
top        1 to 5                  core_clk                         west edge
top        6 + 8 *i* + *k*         partition *i*'s chain *k*        west edge
=========  ======================  ===============================  ============

The chains of one domain hold equal shares of its flops, to within one.

Flow
----

Each stage is an OpenROAD script run in its level's ORFS environment (``make -f $FLOW_HOME/Makefile
run``). It reads the database that the stage before it saved in the level's results folder, reads the
level's SDC afresh, and saves its own database, so a stage restarts from the one before.

=====================  ==================================  =========================================
Database               Script                              Step
=====================  ==================================  =========================================
2_1_floorplan          ``flow/<level>/floorplan.tcl``      outline, tracks, routing layers, pins,
                                                           ties, scan flop swap (top: partitions,
                                                           M5 blockages over them, rows, column
                                                           blockages)
2_2_floorplan_macro    ``flow/<level>/macro_place.tcl``    macros and their keep-outs (top: banks
                                                           stepped onto the M4 tracks, band rows cut
                                                           at the columns, pixel pins)
2_3_floorplan_tapcell  ``flow/<level>/tapcell.tcl``        taps every 25 um and end caps
2_floorplan            ``flow/<level>/pdn.tcl``            power grid (top: bump list)
3_3_place_gp           ``flow/<level>/global_place.tcl``   port buffers, timing- and
                                                           routability-driven global placement
                                                           (top: within fences, bank registers
                                                           held), scan stitching
3_4_place_resized      ``flow/common/resize.tcl``          repair of slew, capacitance and fanout
3_place                ``flow/common/detail_place.tcl``    legalization, improvement, checks
=====================  ==================================  =========================================

The make targets are ``floorplan-lane``, ``place-lane``, ``views-lane``, ``floorplan-top``,
``place-top``, ``report-place``, ``check-floorplan`` and ``early-lane-placed``. The top reads the
partition's abstract and timing model, written from the placed partition with ideal clocks by
``views-lane``, one corner a session and from the SDC without the clock port's driving cell, since
write_timing_model would otherwise add that cell into every arc. These views stand in for the routed
partition's until those are written.

Placement results
-----------------

Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC's uncertainty and 5% derates, ideal
clocks and placement parasitics. The macros' views are typical only, so figures that rest on them are
estimates, and the top times the partitions by their placed, ideal-clock model. Congestion is that of
a trial global route of ten congestion iterations with the kit's usual derating of 0.25.
``make report-place`` writes these figures, the worst paths, an IR drop estimate and a picture to each
level's report folder. The partition of this outline is placed in run 009 and the top in run 010.

=============================================  =======================  =======================
Figure                                         Partition, run 009       Top, run 010
=============================================  =======================  =======================
Utilization at the floorplan                   53.9%                    52.6%
WNS, core_clk, after detailed placement        +68.1 ps                 see run 010
Trial global route overflow                    not run                  see run 010
Run time, floorplan to detailed placement      6 min (8 threads)        not recorded
=============================================  =======================  =======================

The top's placement was not judged by ``make report-place`` in run 010. Its global route, on the
tree's database, overflowed at the first and third bank columns, and run 010 gives the figures.

Top routing
   Run 003's trial global route of the top overflowed by 12,463. The partition's abstract obstructed M1
   to M6 whole, so over the partitions, four fifths of the top's area, the only layer was M7, which is
   vertical, and every net that turned east or west there overflowed a gcell of horizontal capacity 0.
   The rest was in the band beside and under the banks, where the register file's counters, the pacer
   and the unpacker, spread along the band by the placer, crossed the banks' rows together with the
   read and write data. The M6 tracks over the partitions and the register fence, described under
   `Top`_ and `Placement`_, remain from the trials of run 006. The bank group and the output fence of
   those trials gave way to the bank columns.

Checks
------

``signoff/scripts/check_floorplan.py`` holds each level's floorplan and placed databases to the rules
below, and fails on any miss or on any fault that keeps it from running.

=====================  ======================================================================
Rule                   Limit
=====================  ======================================================================
utilization            54% (partition) or 52% (top) within 1 point, at the floorplan; the
                       top's counted over the band, the strip and the four bank columns down
                       to the banks' foot
outline                die equal to the frozen outline; top W/H 3 within 0.5%
routing layers         signals M2 to M6 (partition) or M2 to M7 (top)
supply layers          partition grid up to M6 with its pins on M6; top grid up to M9 with its
                       pins on M9; VDD and VSS special nets with placed pins, every supply pin
                       on its net
partition macros       west MY and east R0, flush with the core edge, at mid height within
                       1 um, pins inward, no cell within 1 um
partitions             four in a row in R0, lane 0 at the west, within 1 um of the west core
                       edge, the strip 1.5 to 3 um high
bank columns           three channels and an east end column, each 12 um wide at most, a hard
                       blockage under the banks' foot, no cell in a column or a partition
pixel port             pix_valid within 2 um of the middle of the four banks
banks                  four; R180 west of the pixel port and MX east of it, pins on one face,
                       facing the pixel port and on M4 tracks; inside its column, its top
                       within 0.05 um of the north core edge
macro legality         every macro fixed, inside the core, on the manufacturing grid, its
                       pins on tracks, none overlapping; ``check_placement`` clean
pins                   every port on its edge (pixel, core_clk and core_rst_n north) and
                       layer; top link pins under their partition pins; core_clk and
                       core_rst_n within 14 um of the east edge
scan                   every flop a scan flop but the reset synchronizers'; SE on scan_en and
                       clock gates' SE on test_mode, traced back through buffers (at the top
                       scan_en crosses the band through a chain of about 40); each chain
                       closed from its scan_in to its scan_out, in its own domain, 1,000
                       flops at most, not ending on a synchronizer's first stage; every scan
                       flop on one chain; each partition chain on its own pair of top ports
=====================  ======================================================================
