Partition testbench
===================

The testbench ``tb/lane/dprx_lane_tb.sv`` holds one ``dprx_lane`` as instance ``dut`` with its default
parameters and takes the top's place on the core side. It drives link_data from a stream of code groups
written by the reference model, plays the deskew controller for a single active lane, and compares every
sym_* cycle with the symbol that the rules of :doc:`lane` and :doc:`fec` give for the released stream.
Each run is chosen with ``+test=NAME``, prints what it checked, and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the reason, the core cycle and the time. A watchdog stops every run at 200 us.

Clocks and stimulus
-------------------

core_clk runs at 943.4 ps, or at the period that ``+period_ns`` gives. link_clk runs at 2469.1 ps (HBR3),
except in the saturating run, where it is core_clk divided by two, so that the lane offers exactly one
symbol per core cycle. The link_data word of each link cycle is changed on the falling edge of link_clk.

The streams are written by ``tests/cases/lane_streams.py`` into ``tests/cases/lane/``. It builds the lane
content with the model's stream builder (one lane, 8 bits per component, lines of 80, 256 or 1,000
symbols, six markers 64 symbols apart at the start so that the aligner locks before the first FEC
block), frames it for FEC with the model's framer, injects the errors of each case, and decodes every
codeword with the model's RS decoder. Before it writes a case it checks that the PM code appears only at
PM positions, that no two markers lie closer than 60 symbols, and that the comma aligner locks exactly
once from each start, whether offsets are compared modulo 20 or modulo 10. The same script writes the
8b/10b decode table of the model (``decode_8b10b.hex``, indexed by running disparity and code group) and
the first 32 scrambler key bytes, against which the testbench checks its own LFSR when it starts.

A case file has a header of 16 words and then one 40-bit word per code group:

=========  ================================================================================
Bits       Contents
=========  ================================================================================
9:0        code group sent, errors included
19:10      code group that leaves the RS decoder (the code group sent outside FEC blocks)
28:20      symbol before scrambling, bit 28 for a control symbol
29         PM position
30         parity position
31         first symbol of a codeword that is corrected
32         first symbol of a codeword that is uncorrectable
33         error injected here
34         part of an FEC block
35         message symbol of the lane content
36         the decoder gives another code group than the one the transmitter encoded
=========  ================================================================================

Header word 0 is the number of code groups and word 1 bit 0 says that the content is scrambled. Words 2
to 7 are the release indices at which the FEC switch run flips cfg_fec_en (words 2 to 13 in the FEC resume
case), word 8 is the symbol at which the retrained link starts in the reset run, and words 10 to 12 hold
the slips of the alignment run (symbol index in bits 31:0, slip in bits 39:32). In the marker case words
10 and 11 hold its two slips in the same layout. Word 13 holds the alignment run's slip with FEC on in the
same layout, and word 14 the symbol up to which the aligner must keep its boundary after it.

Deskew and release
------------------

The testbench registers fifo_avail, fifo_marker and fifo_fault as the top does, and drives fifo_release
and cfg_deskewed from its own flops. It locks in the cycle after it registers fifo_marker, releases in
every cycle in which its registered fifo_avail is 1, ignores fifo_fault for four cycles after a lock, and
searches again when it registers a fault. Like the top, it ignores fifo_marker for four cycles after it
drops a lock, because the partition still flags a marker popped just before it registered cfg_deskewed
low. The scoreboard skips the same samples when it looks for a held marker. Some runs replace the release
rule by gaps from a fixed pseudo-random sequence, by no releases, or by single releases.

The testbench follows the released symbols by their index in the stream. A marker is a BS or SR that does
not close a BS BF BF BS or SR BF BF SR sequence of enhanced framing (BF is K28.3). The marker held at a lock
is the first marker at or after the head when the head is known. After a reset, a flush or a relock of the
aligner the head is not known, and the held marker is the last one sent at least three core cycles before
fifo_marker rose, which must be no more than 48 cycles old. From the held marker on, each release pops the
next symbol. The FEC framing, the hunt for PM and the switch of cfg_fec_en at a block boundary are
followed from the popped symbols as :doc:`fec` gives them. cfg_fec_en is driven from a testbench flop
like the release, so the framer takes each released symbol with the value that the testbench set at its
release. A fall of cfg_fec_en during a hunt or its parity skip drops the symbol of that cycle, if any, and
the next symbol starts an FEC-off block.

Checks
------

Every symbol of a complete block is checked when it leaves:

* Timing. M0 is sampled exactly D cycles after the release of P6 and M1 exactly D cycles after the release
  of P7 (symbols 506 and 507 of a plain block), and the rest of the block follows in consecutive cycles.
  D is taken from the first block of the run and must then hold for every codeword, in both modes.
* Value. The code group from the RS decoder is decoded with the model's table and the running disparity,
  then descrambled with the testbench's LFSR under the registered cfg_scramble_en. sym_data, sym_k,
  sym_err, evt_code_err and evt_disparity_err must match. The disparity is unknown after each lock and
  at the first symbol of every block that follows a hunt, and no disparity error is expected while it is
  unknown. A symbol whose sub-blocks are both neutral (000111, 111000, 0011 and 1100 aside) leaves it
  unknown, and the first other symbol sets it.
* Events. evt_fec_corrected and evt_fec_uncorrectable pulse with M0 for codeword A and with M1 for
  codeword B exactly when the model's decoder corrected the codeword or found it uncorrectable, and at
  no other time. No event pulses without sym_valid.
* Content. While the descrambler is known to be in step (from an SR with no lane content dropped since),
  or in every symbol of an unscrambled case, the symbol must equal the model's symbol before scrambling,
  unless the codeword could not be repaired.
* Port status. fifo_fault must stay 0 except where a run causes a fault, and must be 0 three cycles after
  cfg_deskewed rises. From the third cycle of a lock, fifo_marker may be 1 only three cycles after a
  release that popped a marker, and with FEC off it must be 1 after every such release. Slips and
  flushes are left out, because the symbols then differ from the stream. stat_aligned must be 1 while
  the link is locked.
* Quiet. sym_valid, the event pulses, fifo_fault, fifo_avail and fifo_marker are 0 from the second cycle
  of a core reset to the third cycle after it.

When cfg_deskewed falls, the symbols due in the next cycle must still leave. Symbols of the dropped
blocks may leave for three more cycles in order and are then checked without their disparity flags.
Because the descrambler may have stepped for them, the LFSR is then followed in five copies, from zero to
four symbols ahead, until data symbols leave only one of them. Between a slip and the next lock the
symbols are misaligned, so their values are not checked, and scrambled data bytes are checked again only
from the next SR.

Runs
----

==========  =======================================================  ========================================================  =========================
Run         Drives                                                   Checks                                                    Figure
==========  =======================================================  ========================================================  =========================
workload    HBR3 link, FEC on, 10,180 code groups of scrambled       every symbol, event and timing, content against the       none (power activity)
            video lines                                              model
saturate    the workload stream with link_clk at half the core       as workload, no symbol lost; releases counted over a      lane_symbols_per_cycle
            frequency, release whenever fifo_avail allows            window of 1,200 link cycles (2,400 core cycles) after
                                                                     the first block
fec_errors  FEC on, 156 blocks: each interleave has 127 codewords    corrected symbols and exact event pulses; every one of
            with two errors covering all 254 positions, 10 with      the 254 positions of both interleaves carried a
            one, 5 with three to eight, 8 with four errors that      corrected error; at least four uncorrectable codewords
            point at a locator outside the codeword, and one clean
latency     FEC on, 0 to 3 errors per codeword; four blocks at full  latency of every codeword, which must not vary            fec_latency_cycles
            release rate, then releases gated at 88% and 95% with
            the release of P7 held back six cycles once per block
align       FEC off, 80-symbol lines; link reset at each of the 20   one complete block checked after every lock;
            bit offsets in turn (7 bits a step), then slips of 3,    stat_aligned low in the first cycle after each link
            13 and 7 bits without a reset; cfg_fec_en set and a      reset; relock and fault after each slip; no fault, lock
            3-bit slip; two link resets with comma words around the  held and stat_aligned high through the slip with FEC on;
            release                                                  stat_aligned 0 after the first reset's filler and 1
                                                                     after the second's
resets      FEC on; core reset in mid-block, then link reset in      quiet outputs during and after the core reset, a release
            mid-traffic where the source retrains                    with cfg_deskewed in the first cycle after it ignored,
                                                                     no fault; flush, fault and quiet outputs in the first
                                                                     cycle after the link reset; recovery after each
fifo        FEC off, 256-symbol lines; releases stopped until        overflow fault and search to the next marker; marker
            overflow; a search in which the held marker is dropped   dropped and the next one held; fifo_avail falls with
            by a release; link_clk stopped and single releases       exactly four symbols held, four more releases pass and
            until the FIFO is empty                                  the fifth faults; fault cleared at each relock
fec_switch  cfg_fec_en switched off, on, off and on, mid-block,      every block of both modes in order, the 37 symbols of
            with 37 symbols dropped by the second hunt               the hunt dropped, the same latency in both modes
disparity   FEC off, 24 code errors and 24 disparity errors on data  sym_err and the event pulses of each error, sym_data and
            and control symbols, SR in place of every fourth BS      sym_k 0 on a code error; descrambler bypassed for three
                                                                     blocks and back on; content after every SR
marker      FEC off, enhanced framing (BS BF BF BS, every fourth SR  the held marker is the next sequence start, never the
            BF BF SR) on 256-symbol lines; eight searches, each      closing BS or SR; the symbols after each lock; at least
            opened with the head just before, inside or after a      three searches opened inside a sequence; after each link
            sequence; eight link resets released in 2-symbol steps   reset the same, also when the aligner locks on the
            from 10 symbols before a BS sequence to 4 after it; two  opening BS and the first pair written holds BF BS; after
            1-bit slips inside a BS sequence, after which the        each slip the same, where the first pair written at the
            locked aligner moves on a later opening BS that is       new boundary holds BF and the closing BS
            first in its pair
fec_resume  FEC on, no scrambling. Four times cfg_fec_en falls in    no disparity or code error, every symbol as sent, the
            an FEC block and rises in the last of 3 to 6 plain       blocks of both modes in order; six blocks after a hunt,
            blocks, and the hunt drops the next FEC block whole.     with the disparity changed across the dropped symbols
            Then cfg_fec_en falls 101 symbols into a hunt, before    before at least four of them
            any PM
relock      FEC on, no scrambling, 256-symbol lines; 32 searches,    no disparity error after any lock, every symbol as sent;
            each once eight symbols of the first block after the     at least 12 of the 33 locks led by neutral symbols and
            last lock have left; M0 of every block that the source   then a symbol of positive disparity
            starts at positive disparity made a data symbol with
            two neutral sub-blocks (M1 as well in every third)
==========  =======================================================  ========================================================  =========================

The FIGURE lines become the figures bench_min_lane_symbols_per_cycle (at least 1.0) and
bench_max_fec_latency_cycles (24 or fewer) of the sign-off run.

Outside locators
~~~~~~~~~~~~~~~~

A codeword whose syndromes are those of two errors, one of them at a locator alpha^i with i from 254 to
1022, is uncorrectable, and only the solver's table of inside locators tells it from a correctable one.
The generator sends such codewords as four errors inside the codeword, with values solved from the four
syndrome equations, so that no codeword lies within distance 2 of the received word. It uses the locators
alpha^254, alpha^408, alpha^640 and alpha^1022, each as root 1 and as root 2 of the solver (the root z
with bit 0 clear gives X1, see :doc:`fec`) and in both interleaves. It checks that the model's decoder
finds every one uncorrectable and that the closed-form roots give the intended locator in the intended
slot.

Slip with FEC on
~~~~~~~~~~~~~~~~

After the three slips the testbench sets cfg_fec_en in the middle of a block, so that the framer hunts for
PM from the end of that block and nothing more leaves. It then slips the stream by 3 bits. The generator
finds the point where an aligner that ignored cfg_fec_en would move to the new boundary (four commas there
with none at another boundary between them) and ends the watch 200 symbols later. It checks that no
misaligned code group from the slip to 200 symbols past the watch equals PM, so that the hunt finds
nothing. Until the watch ends cfg_deskewed must stay high, stat_aligned must stay 1 and fifo_fault must
stay 0. cfg_fec_en is then cleared, and the link is reset.

Hunts in the FEC resume and relock runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both cases are unscrambled, so every symbol is compared with the model's. In the FEC resume case one
disparity chain runs through every message and plain symbol, and PM and parity take no part in it. A
hunt that drops message symbols can therefore leave the transmitter at the other disparity than the last
symbol that left. The generator picks the number of plain blocks so that this happens in the first, third
and fourth of the four returns to FEC and not in the second. The hunt that cfg_fec_en ends is cut where
the disparity before the cut symbol and before the next one both differ from that at the start of the
hunt, because the symbol of the cycle in which the fall is registered may be dropped or may start the
FEC-off block, depending on the releases. No parity symbol takes a marker's code group, because the
parity of the block in which cfg_fec_en falls is popped with cfg_fec_en low, where every marker must be
flagged.

In the relock case the generator makes M0 a data symbol with two neutral sub-blocks (D11.2, D5.6, D19.1
and D26.5 in turn, each valid at either disparity) wherever the transmitter's disparity before M0 is
positive, and M1 as well in every third such block. The first symbol that sets the disparity then comes
from the positive column, while the decode stage starts from negative after a lock. Which block follows a
relock depends on the release timing, so only some of the relocks meet such a block.

Slips in the marker run
~~~~~~~~~~~~~~~~~~~~~~~

The testbench repeats the slip's bits at the first link word end after the symbol that follows an opening
BS, so the slip falls between the two BS of a sequence. The generator follows the aligner's rules over the
bits that the testbench then sends and picks slips after which the locked aligner moves on an opening BS
that starts at a word bit below 10, the first symbol of its pair. The pair written next holds BF and the
closing BS. Its look-back must read as two BF, as after a first lock, so that the closing BS is not marked.
With the closing BS held, the symbols after the lock differ from those that the testbench expects from the
last marker sent, and the value check fails.

Link reset release
~~~~~~~~~~~~~~~~~~

The link reset synchronizer releases on its second link_clk edge, so the aligner acts first on the
third edge after link_rst_n rises, on the words sampled at the first and second. The testbench sends
comma words (K28.5 of both disparities at the boundary of the stream that follows) during the reset and
for two or for four words after the release, then 40 words of D21.5, and then the stream. Released with
two comma words after it, the aligner has seen two commas when the filler ends and must not be locked. With
four it must be locked by then. The stream's own commas, at the same boundary, complete the lock in the
first case.

FEC_DECODERS = 1
----------------

The sign-off runs use the default FEC_DECODERS = 2. ``tb/lane/run_latency_fec1.sh`` builds the same
testbench against a copy of ``rtl/lane/dprx_lane.v`` whose FEC_DECODERS default is 1, because Verilator's
``-G`` option reaches only the testbench and the testbench may not override a parameter of the design. It
runs ``+test=latency`` and fails unless the run ends with ``BENCH PASS`` and prints a decode latency of 24
cycles or fewer. Its build and log are in ``build/tb_lane_fec1/``.

Changes that no port shows
--------------------------

The sign-off mutant check draws a fixed set of changes. Two of them in ``dprx_fec`` change nothing that
reaches a port, so no test can catch them:

* The solver's stage valids losing the core reset (``dprx_fec_solver``, valid). The valids are cleared by
  the reset or by the registered cfg_deskewed being low. The reset clears that register on its first core
  edge, and the synchronized reset lasts at least two edges, so from the second edge on the flush clears
  the valids in either case. The only difference is one extra shift on the first edge. The scheduler is
  held in reset at the second edge and ignores the start it may see, and the held solver results that the
  last valid may load are loaded again one cycle after every later start, before the Chien unit uses them.
* The read word register of codeword A loading in every cycle instead of after a read
  (``dprx_fec_scheduler``, word_a). The buffer macro holds its read data until the next read of that
  buffer, so reloading it changes nothing, and each use of word_a follows a read of its word two cycles
  before. The only difference is after a flush that cancels a read in flight, and the next block reads
  the word again before it uses it.
