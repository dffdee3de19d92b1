Kit update and ECO
==================

The partition and the top are signed off on the stock ASAP7 platform. The kit update then raises wire
capacitance and bans some cells, and each routed level is changed once by ECO on the updated platform.
The partition's ECO serves all four instances. The update never touches the installed kit: a script
writes a changed copy of the platform that the flow has built, and only that copy is read by the ECO
stages, the what-if runs and the ECO's sign-off.

Updated platform
----------------

``make platform-update`` runs ``flow/common/kit_update.py`` on ``build/platform/asap7`` and writes
``build/platform/asap7_update``. The copy is made beside the destination and swapped in only when every
change has been made, and the script stops if the destination lies in the installed kit. It prints each
file and value that it changes. Capacitance per unit length rises by 10% on M1 to M3 and by 6% on M4 to
M7. Resistance is left as it is.

=====================================  ==========================================================
File                                   Change
=====================================  ==========================================================
``lef/asap7_tech_1x_201209.lef``       none, since the technology LEF has no CAPACITANCE or
                                       EDGECAPACITANCE entries; the script scales them if present
``setRC.tcl``                          ``set_layer_rc -capacitance`` of M1 to M7, and the
                                       layer-less ``set_wire_rc`` estimates (see below)
``rcx_patterns.rules``                 coupling and fringe columns of every OVER, UNDER, DIAGUNDER
                                       and OVERUNDER table of M1 to M7; RESOVER tables unchanged
``lib/NLDM/*.lib*``                    ``dont_use : true`` in every banned cell, all corners
``banned_cells.txt``                   new, the banned masters, one a line
``config.mk``                          ``DONT_USE_CELLS`` extended by the banned masters
=====================================  ==========================================================

The estimates in ``setRC.tcl`` change as follows in run 011, in the platform's units (kohm and fF per
um). The ``-signal`` and ``-clock`` estimates are averages over all layers, so they take the larger
rise of 10%. M1's value is the platform's placeholder for a negative fit and stays negligible.

==================  ===============  ===============
Setting             Stock            Updated
==================  ===============  ===============
M1                  1e-10            1.1e-10
M2                  0.184542         0.202996
M3                  0.153955         0.169351
M4                  0.189434         0.2008
M5                  0.171593         0.181889
M6                  0.176146         0.186715
M7                  0.147030         0.155852
``-signal``         0.173323         0.190655
``-clock``          0.144549         0.159004
==================  ===============  ===============

In the extraction rules 2,005 rows are scaled: on M2, for example, the first OVER row at 0.018 um
spacing goes from 9.61991e-05 to 1.05819e-04 (coupling) and from 8.84607e-06 to 9.73068e-06 (fringe).
The script stops if any of M1 to M7 has no capacitance table, or if ``setRC.tcl`` sets no capacitance
for one of them.

Banned cells
------------

The banned masters are read from the platform's Liberty, in all four flavours (L, R, SL and SRAM). Run 011
found 133:

======================================  =======  ==============================================
Kind                                    Masters  Found by
======================================  =======  ==============================================
SLVT flip-flop, latch or clock gate     42       an ``ff`` or ``latch`` group, or
                                                 ``clock_gating_integrated_cell``, in an SL cell
x1 clock gate                           3        ICGx1 in L, R and SRAM (SL is counted above)
AOI or OAI with more than four inputs   88       AOI, OAI and the A2O1A1O1I compound, counted by
                                                 input pins
======================================  =======  ==============================================

An integrated clock gate holds a latch, so the SLVT clock gates are banned with the latches. Liberty's
``dont_use`` keeps every OpenROAD and Yosys step that reads the updated Liberty off these cells. The
project's make sets ``DONT_USE_CELLS`` on the flow's command line, which overrides the platform's
list, so the ECO stage reads ``banned_cells.txt`` and sets the cells dont-use itself. The sign-off
command has no list of banned cells. It reads the updated platform through the corners' ``lib`` and
``rcx`` entries of the ECO's configuration, and the banned count is the project's own check (see
`Change share`_).

ECO stage
---------

``flow/common/eco.tcl`` changes a routed database of either level. It runs through the flow's ``run``
target with both corners loaded, like the back-end stages, and writes into a flow variant of its own
(``eco``, or ``kit_update`` under the kit update), so that the flow's stream-out reads the ECO's DEF
beside that variant's layout files.

====================  ======================================================================
Target                Result
====================  ======================================================================
``eco-lane``          ``build/lane/results/asap7/dprx_lane/VARIANT/6_final.*`` (database,
                      DEF, netlist, SDC, SPEF), GDS, copied to ``build/lane/VARIANT.odb``
                      and ``.gds``
``handoff-eco-lane``  the ECO'd partition's hand-off views in ``build/lane/handoff_VARIANT``,
                      written as ``handoff-lane`` writes the routed partition's
``eco-top``           the same as ``eco-lane`` for ``dprx`` under ``build/top``, on the
                      partition views of ``handoff-eco-lane``
``check-eco-lane``    change share and banned cells of the partition's ECO
``check-eco-top``     the same for the top
``whatif-top``        ``6_whatif_kit_update.rpt`` of the routed top
====================  ======================================================================

======================  =========  ================================================================
Variable                Default    Meaning
======================  =========  ================================================================
``KIT_UPDATE``          empty      1 runs on ``build/platform/asap7_update`` with its banned cells
``ECO_HOLD_MARGIN``     10         hold margin of the repair, in ps
``ECO_SETUP_MARGIN``    10         setup margin of the repair, in ps; the top's stages take theirs
                                   from ``flow/top/eco_margins.mk``
``ECO_BANNED``          empty      file of banned masters, the update's list under ``KIT_UPDATE``
======================  =========  ================================================================

The stage reads the start database (the partition's ``base/6_final.odb``, the top's
``repair/6_final.odb``) and the level's SDC. Parasitics are read
for each corner with ``read_spef -corner``: sign-off's ``parasitics/SS.spef`` and ``FF.spef`` under
``build/signoff/NAME`` when they exist, otherwise the stage extracts the start with the platform's
rules. Under the kit update it always extracts, because sign-off's SPEF predates the capacitance rise.

The top's start database holds the abstract of the partition that the top was built on, whose M6
obstructions differ from the ECO'd partition's, since the partition's ECO moved some of its wires. The
top's ECO therefore reads the ECO'd partition's LEF (``LANE_VIEWS``) into a library of its own, moves
the four instances onto that master, which keeps every pin and connection, and drops the start's
library, so that its route and its database see the partition as it now is. Run 017's ECO kept the
start's abstract, and sign-off's macros check failed on it.

The level's routing layers are set, the fillers are removed and incremental global routing is started.
Every banned instance is replaced, and timing is repaired, setup first and then hold, each with its
margin. At the top, slew and capacitance are repaired before them with 10% of margin
(``DPRX_ECO_REPAIR_DESIGN``), since some of the unpacker's write data to the four banks leave the slew
limit once routed (12 pins at SS in run 018, worst 403 ps); the partition's ECO does not, and is as
it was. Only new and resized cells may move: every other placed cell is set LOCKED for the detailed
placer and PLACED again after it. The wires of each net whose pins changed, or one of whose cells
moved, are destroyed, and incremental global routing is ended, which gives those nets new guides. The
wires of every other signal net are then destroyed too, and the detailed router routes the whole level
from its guides, as the flow's own detailed route does. A router that starts from the old wires of the
untouched nets did not converge in run 011. If the router stops with DRT-1231 (a pin without an access
point), the wires of the nets on the pins that its output names are destroyed and it runs again, at
most three times. The caught error holds only the message number, so the stage reads the router's
output back with ``utl::teeStringBegin``. The router's violations are written to ``6_eco_drc.rpt`` at the end and
beside it every fifth iteration (``6_eco_drc.rpt-5.rpt``). Fill, global_connect, the database, DEF, netlist and SDC follow, then a fresh
extraction with the platform's rules, the stage's summary (``6_eco_summary.rpt``) and ``6_eco.rpt``
with the start's and the ECO's worst slack at each corner. The stage fails if any net is left unrouted,
the router leaves a violation, or a banned cell is left.

Replacements
~~~~~~~~~~~~

Flip-flops and latches of the SLVT flavour take the LVT twin of the same drive (RVT if LVT is not
loaded). A clock gate of x1 drive takes ICGx2, and an SLVT gate the LVT gate of its drive. An AOI or
OAI cell of more than four inputs is rebuilt from allowed cells of its own flavour. The first cell
keeps the instance's name, and new nets are named after it.

=============  ====================================  =============  ===============================
Banned         Replacement                           Banned         Replacement
=============  ====================================  =============  ===============================
AOI221         AO221x1, INVx2                        OAI221         OA221x2, INVx2
AOI222         AO222x2, INVx2                        OAI222         OA222x2, INVx2
AOI311         AND2x2 into AOI211x1                  OAI311         OA31x2 into NAND2x1
AOI321         AO32x1 into NOR2x1                    OAI321         OR3x1, OR2x2 into NAND3x1
AOI322         AO322x2, INVx2                        OAI322         OR3x1, OA22x2 into NAND2x1
AOI32          AO32x1, INVx2                         OAI32          OR3x1, OR2x2 into NAND2x1
AOI33          AO33x2, INVx2                         OAI33          OA33x2, INVx2
AOI331         AO331x1, INVx2                        OAI331         OA331x1, INVx2
AOI332         AO332x1, INVx2                        OAI332         OA332x1, INVx2
AOI333         AO333x1, INVx2                        OAI333         OA333x1, INVx2
A2O1A1O1I      AO21x1 into AOI21x1
=============  ====================================  =============  ===============================

Where the kit has no AO or OA cell of the same shape, the replacement avoids the xp cells that the
flow's own dont-use list bars. The stage stops with an error on a banned master that it has no rule
for. AOI and OAI cells are rebuilt before the SLVT rule applies: the top holds SLVT AOI221x1 cells,
banned for their inputs, which have no allowed twin of another Vt (``FLW-0971``, run 017).

The top's route runs at the route stage's thread count (``DPRX_ECO_ROUTE_THREADS``), and both levels'
at up to 64 passes (``DPRX_ECO_ROUTE_PASSES`` sets another limit). Held to the route stage's nine
passes, the top's repair stood at 13 violations, 12 of them M5 ends that reached 3 nm into the
partition abstract's M5 obstruction at its north edge (run 018).

Change share
------------

``signoff/scripts/eco_changes.py``, run by ``openroad -python``, compares the ECO database with its
start. It counts standard cells (fill, taps and macros aside) added, removed, resized (same name,
other master) and moved (same master, other place or orientation), gives their sum as a share of the
start's standard cells, and counts the banned cells left when a banned list is given. It prints a table
and exits with 1 when more than 10% of the cells changed, when a banned cell is left, or when it cannot
run (a missing file, a start and ECO that are one file, an empty list).

ECO sign-off
------------

``signoff/dprx_lane_eco.toml`` signs off the partition's ECO under the kit update. It includes the
partition's locked limits (``signoff/dprx_lane.limits.toml``) and repeats the modes, crossings, port
budgets and macro model of ``signoff/dprx_lane.toml``. It differs from that file in three ways:

- ``[files]`` names the ECO's database and GDS (``build/lane/kit_update.odb`` and ``.gds``) beside the
  synthesized netlist of the frozen RTL, which the equivalence check compares with the ECO's netlist.
- The SS, TT and FF corners read the LVT and RVT Liberty and the extraction rules of
  ``build/platform/asap7_update``, so sign-off extracts the ECO with the raised capacitance. The
  technology LEF that sign-off reads from the kit equals the updated copy's, since the update leaves
  it unchanged.
- ``[frozen]`` names the routed partition of run 009 (``build/lane/final.odb``) as the start and
  keeps its ports, logic, clock tree, pins, pin order, outline and placement.

The logic comparison numbers each net by the function of the gates before it, so an AOI221 rebuilt as
AO221 and an inverter, a Vt swap and a buffer pass it. The placement comparison flags every start cell
that moved, and the legalizer moves a replaced cell whose new master is wider. Such cells must be listed
by name under ``frozen.except``, with ``frozen.reason``. In the partition's ECO no start cell moved,
since only the new inverters left their first place, so none is listed (run 011).

What-if timing
--------------

``make whatif-lane`` and ``make whatif-top`` time a routed level with the updated extraction rules
against its routed SPEF, before any ECO. The top's run reads the rules of ``build/platform/asap7_update``,
so that it extracts exactly as the ECO under the update will. It keeps the partitions as their views
give them, so only the top's own wires see the update there.

First ECO round on the partition
--------------------------------

The stage was first run on a copy of the routed partition of run 007 with sign-off's SPEF, a hold
margin of 15 ps (raised from 10 so that the round has work) and the AOI221 masters as the banned list,
which are the only banned masters in that partition. Hold repair found 501 endpoints under the margin
and inserted 594 hold buffers, and the 13 AOI221x1 cells became AO221x1 and INVx2. 1,098 nets were
rerouted. The detailed router reached 0 violations in its fifth iteration, after 94 minutes on 4
threads of a loaded machine, and GDS was streamed from the result.

======  =====  ==========  ==========
Corner  Check  Start       ECO
======  =====  ==========  ==========
slow    setup  +55.8 ps    +55.9 ps
slow    hold   +29.4 ps    +38.8 ps
fast    setup  +184.2 ps   +184.3 ps
fast    hold   +6.9 ps     +14.0 ps
======  =====  ==========  ==========

The ECO's slack comes from its own extraction. Its worst hold is 1 ps short of the margin, because the
repair sees no wire on the nets that it creates (EST-0027) until they are routed and extracted.

The change-share check on that pair, with the kit update's full banned list, passed:

=====================  ========
Figure                 Value
=====================  ========
start cells            18,351
ECO cells              18,958
added                  607
removed                0
resized                13
moved                  0
changed                3.38%
banned left            0
=====================  ========

It failed, as it must, on the start database given as both start and ECO, on a missing ECO database,
and on a copy of the start with 2,000 cells moved by one site (10.90% changed, 13 banned cells left).
The top's what-if script was run on the routed partition in its place and gave the same figures as
``make whatif-lane`` (setup at the slow corner from +55.8 to +53.9 ps, hold at the fast corner from
+6.9 to +7.4 ps), so the update's extraction rules and the partition's own scaling agree.

Kit update ECO of the partition
-------------------------------

Run 011 ran ``make eco-lane KIT_UPDATE=1`` on the routed partition of run 009. Extracted with the
updated rules, that partition keeps +7.0 ps of setup at the slow corner and +14.3 ps of hold at the
fast one in the flow. It holds 9 banned instances, all AOI221x1, and no SLVT cell or x1 clock gate.
The stage replaced the nine, replaced the two HB4xp67 delay cells on the scan-input paths by BUFx4 of
the LVT flavour for the 10 ps setup margin, and found no hold endpoint under 10 ps.

While the router started from the old wires of the untouched nets it did not converge. It kept M1 and
M2 spacing violations that it never cleared, and stopped twice with DRT-1231 on scan-enable pins of
flops that the ECO did not touch. With every signal wire destroyed and the guides kept, it routed the
partition clean in seven iterations (3,376, 250, 194, 4, 2, 2, 0) and 68 minutes on 6 threads, against
55 minutes for run 009's route.

==================================  ==================  ==================
Figure                              Start (run 009)     ECO (run 011)
==================================  ==================  ==================
setup, slow corner (flow)           +7.0 ps             +78.2 ps
hold, fast corner (flow)            +14.3 ps            +14.1 ps
standard cells                      19,475              19,484
changed (added, resized, moved)                         20 (9, 11, 0), 0.10%
banned instances                    9                   0
router violations                   0                   0
wire length                         68,003 um           68,008 um
==================================  ==================  ==================

The flow's slack is from the stage's own extraction with the updated rules. ``signoff run
signoff/dprx_lane_eco.toml`` gave SIGNOFF PASS on the ECO (run 011), with +84.8 ps of setup at SS and
+14.1 ps of hold at FF in the worst mode, and ``make handoff-eco-lane KIT_UPDATE=1`` built the views
that the top's ECO reads.

Kit update ECO of the top
-------------------------

Run 017 ran ``make eco-top KIT_UPDATE=1`` on the top's route of that run, which stopped after nine
passes with 537 violations, on the ECO'd partition's views. Extracted with the updated rules, that
route reads -88.0 ps of setup at SS before the ECO, against -59.8 ps at sign-off on the stock kit.

==================================  ==================  ==================
Figure                              Start (run 017)     ECO (run 017)
==================================  ==================  ==================
setup, slow corner (flow)           -88.0 ps            -3.3 ps
hold, fast corner (flow)            +15.7 ps            +15.6 ps
standard cells                      13,855              13,860
changed (added, resized, moved)                         31 (5, 26, 0), 0.22%
banned instances                    5                   0
router violations                   537                 398
==================================  ==================  ==================

The five AOI221x1 (four SLVT, one RVT) became AO221x1 and an inverter each, and 21 cells took a faster
Vt for setup. The route from the guides fell from 11,017 violations to 398 in nine passes, all over
the third bank column as in the route stage, and the stage stopped on them (``FLW-0981``) after
writing its database, from which ``make eco-top`` streamed the GDS.

Run 018 ran it on that run's routed and repaired top, which routes clean. Extracted with the updated
rules, the start reads -6.3 ps of setup at SS (+14.4 ps on the stock kit).

==================================  ==================  ==================
Figure                              Start (run 018)     ECO (run 018)
==================================  ==================  ==================
setup, slow corner (flow)           -6.3 ps             -3.1 ps
hold, fast corner (flow)            +10.4 ps            +7.8 ps
standard cells                      13,724              13,744
changed (added, resized, moved)                         27 (20, 7, 0), 0.20%
banned instances                    5                   0
router violations                   0                   0
==================================  ==================  ==================

The five AOI221x1 became AO221x1 and an inverter each, the slew repair added 15 buffers on 20 nets,
and two cells were resized for setup. The repair's estimate before the route was +11.5 ps; the route
from the guides, 7,799 violations in its first pass and 0 in its ninth, left -3.1 ps. The start's
partition abstract was replaced by the ECO'd partition's (``FLW-0967``).

The top's two stages therefore keep more setup margin than the partition's, set in
``flow/top/eco_margins.mk``, which both stages read as an input: the repair stage on the installed kit
40 ps, so that the top keeps positive slack under the update before its ECO (the update cost 20.7 ps
and the ECO's route lost 14.6 ps against its estimate in run 018), and the ECO under the kit update 25
ps, the route's loss and 10 ps. The repair gives the nets it makes or changes no parasitics, since
their wires are destroyed before the route, so its estimate is best on exactly the nets it touched.
Run 019 ran both on run 018's route. Extracted with the updated rules, the start reads +27.8 ps of
setup at SS (+46.1 ps on the installed kit, a cost of 18.3 ps).

==================================  ==================  ==================
Figure                              Start (run 019)     ECO (run 019)
==================================  ==================  ==================
setup, slow corner (flow)           +27.8 ps            +24.1 ps
hold, fast corner (flow)            +9.3 ps             +9.2 ps
changed (added, resized, moved)                         26 (20, 6, 0), 0.19%
banned instances                    5                   0
router violations                   0                   0
==================================  ==================  ==================

The five AOI221x1 became AO221x1 and an inverter each, the slew repair added 14 buffers and resized one
cell, setup repair found no endpoint under its 25 ps margin, and hold repair added one buffer. The route
from the guides fell from 7,691 violations to 0 in seven passes. The ECO's sign-off run
(``signoff run signoff/dprx_eco.toml --record``) gives SIGNOFF PASS with 30 checks passed, setup
+24.1 ps at SS and hold +9.2 ps at FF (run 019, on a rebuild that repeated the figures above).
