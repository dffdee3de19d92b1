FEC path
========

The FEC path ``dprx_fec`` sits in each lane partition between the elastic FIFO's pop register and the
8b/10b decode stage. It cuts the released symbols into blocks, corrects up to two symbol errors in each
of the two interleaved RS(254,250) codewords of a block, and puts the message symbols out in stream
order, one a cycle at most. With FEC off the blocks take the same buffered path without correction, so
both modes have the same latency. The output timing depends only on the timing of the input symbols and
on the configuration, never on the data or on the number of errors, so lanes released in lock step stay
in lock step.

The code and its two-codeword interleave follow the forward error correction section of the VESA
DisplayPort Standard, Version 1.4. The statements in this section and in :doc:`link_format` are the
project's own, and the block layout with a single PM is the design's.

===============================  ===========================================================================
Module                           Contents
===============================  ===========================================================================
``dprx_fec``                     unit instances, the buffer wrappers u_buffer_a and u_buffer_b, the write
                                 address and the held solver results
``dprx_fec_framer``              PM hunt, block counter and symbol classes
``dprx_fec_syndrome``            the four syndromes of one codeword (two instances)
``dprx_fec_packer``              word register and write enable of one buffer (two instances)
``dprx_fec_solver``              key-equation solver, Forney values and the correctable decision
``dprx_fec_inverse``             pipelined power chain for the field inverse
``dprx_fec_position_check``      table of the 254 locators that lie inside a codeword
``dprx_fec_chien``               position locator of the symbol being read, compared with the error locators
``dprx_fec_scheduler``           output order, buffer reads, correction, output registers and events
``dprx_fec_gf_multiply``,        GF(2^10) multiplier, square and the fourth and sixteenth powers
``dprx_fec_gf_square``,
``dprx_fec_gf_power4``,
``dprx_fec_gf_power16``
===============================  ===========================================================================

Ports
-----

================== ===== ===== ===========================================================================
Port               Dir   Width Meaning
================== ===== ===== ===========================================================================
clk                in    1     core_clk
rst_n              in    1     synchronized core reset, used synchronously
test_mode          in    1     test enable of the inferred clock gates (not read by the RTL)
desk               in    1     registered cfg_deskewed
fec_en             in    1     registered cfg_fec_en
in_valid           in    1     a popped symbol, from the pop register
in_symbol          in    10    the popped code group, a in bit 0
in_marker          in    1     marker flag of the popped code group
message_marker     out   1     in_marker of a symbol that the framer takes as a message symbol or meets
                               while hunting, not registered
out_valid          out   1     a symbol leaves, registered
out_symbol         out   10    corrected code group, registered
out_resumed        out   1     with out_valid, the symbol is the first of a block that follows a hunt,
                               registered
evt_corrected      out   1     with out_valid of a codeword's first symbol, the codeword had 1 or 2 errors
evt_uncorrectable  out   1     with out_valid of a codeword's first symbol, the codeword is uncorrectable
================== ===== ===== ===========================================================================

The parameter FEC_DECODERS (1 or 2, default 2) selects one solver and one Chien unit per codeword, or one
of each shared by both codewords in turn. Throughput, latency and behaviour are the same at both values.

Code
----

The field is GF(2^10) with p(x) = x^10 + x^3 + 1 and alpha = 0x002. Elements are 10-bit vectors in the
polynomial basis, bit k holding the coefficient of alpha^k. The code is RS(254,250) with t = 2 and the
generator g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3). It is systematic, and the highest
coefficient c253 is sent first. The syndromes are S_j = r(alpha^j) for j = 0 to 3. The symbol at
coefficient i has the locator alpha^i, so the first symbol of a codeword has alpha^253 = 0x327. Code
symbols are the 10-bit code groups themselves. The block layout and two worked examples are given in
:doc:`link_format`.

Framer
------

The framer counts the symbols of a block that belong to a codeword, which is every symbol except PM.
Count k goes to codeword A when k is even and to codeword B when k is odd, so A receives M0, M2, ...,
M498, P0, P2, P4, P6 and B the others. Counts 506 and 507 are the last symbols of A and B (P6 and P7 with
FEC on, symbols 506 and 507 with FEC off). Message symbols are counts 0 to 499 with FEC on and every count
with FEC off, and only they are written to the codeword buffers.

Symbols that belong to the stream rather than to the FEC framing, which are every symbol met while
hunting and the message symbols of a block, pass their marker flag to message_marker. PM and parity are
left out, because a parity symbol can take the value of a BS or SR. The partition's fifo_marker reports
this flag while the lane is deskewed (:doc:`lane`).

With FEC on, the flywheel skips the PM position after count 499 by position alone. The symbol that
arrives there is dropped unchecked, so a corrupted PM changes nothing. Blocks follow each other without
a new hunt while FEC stays on.

==========  ==================================================  ===========================================
State       Entered                                             Left
==========  ==================================================  ===========================================
start       desk low or core reset                              desk high; hunting when fec_en is set,
                                                                counting from 0 otherwise
hunting     start with fec_en set, or the end of an FEC-off     a symbol equal to PM in its RD- form
            block with fec_en set                               (0x33C), or fec_en seen low
skipping    PM found while hunting                              after the eight parity symbols that follow
                                                                it, or fec_en seen low; counting from 0
counting    desk high with fec_en clear, the end of a skip, or  the last symbol of the block (count 507)
            the end of a block unless a hunt follows
==========  ==================================================  ===========================================

A core reset leaves the framer counting from 0 with FEC off, and desk is low after a core reset, so the
start state then takes fec_en as usual. fec_en is taken into use when count 507 is taken, and in every
cycle of the start, hunting and skipping states. At the end of a block the new value decides what
follows. FEC on to on starts the next block at once, on to off starts a 508-symbol block with the next
symbol, off to on starts a hunt, and off to off starts the next 508-symbol block. The parity skip after
a PM counts as part of the hunt, so fec_en falling during it ends the search. The symbol taken in the
cycle in which fec_en is first seen low is dropped with the hunt, and the one after it is count 0 of an
FEC-off block.

A block that starts after the hunting or skipping state is marked, and the scheduler passes the mark to
out_resumed of the block's first output symbol. The decode stage takes the running disparity as unknown
for that symbol (:doc:`lane`), because the symbols dropped in between carried the transmitter's disparity
chain on.

Syndromes and buffers
---------------------

Each syndrome unit applies Horner's rule, S_j = S_j alpha^j + r, on every symbol of its codeword, and the
first symbol of a codeword loads S_j = r. The multiplications by alpha^j are fixed XOR maps. The
syndromes are final in the cycle after the codeword's last symbol and stay until its next block starts,
two symbols later at the earliest, so the solver reads them without a copy.

One ``dprx_ram_128x64`` per codeword (u_buffer_a for A, u_buffer_b for B) holds the message symbols.
Symbol m of a codeword (m = 0 for c253) is stored in word m / 4 at bits 10 (m mod 4) + 9 to
10 (m mod 4), and bits 63 to 40 are written as zero. The address is the block's slot in bit 6 and the word
in bits 5 to 0. An FEC-on codeword fills 63 words (the last one half), and an FEC-off codeword fills 64.

=================  ===========================================================================================
Access             Rule
=================  ===========================================================================================
write              the packer collects four symbols and writes the word in the cycle after the fourth, or after
                   the codeword's last message symbol, with data, address and enable from flops
read               the scheduler reads a word before the first of its four symbols leaves, and read_data goes
                   straight into a 40-bit register per buffer
slot               alternates at each block end and is 0 after desk low
=================  ===========================================================================================

The block being read and the block being written are always in different slots, and a slot is rewritten
only by the block after next. A word is therefore never read and written in the same cycle.

Key-equation solver
-------------------

The solver finds the error locators in closed form, because the correctable decision and the event are
needed before the first symbol of the codeword leaves. With

- det = S1^2 + S0 S2, L1 = S0 S3 + S1 S2 and L2 = S1 S3 + S2^2,
- the normalized locator coefficient Lambda1 = L1 / det,
- c = L2 det / L1^2, the constant of z^2 + z = c, whose roots z give the locators X = Lambda1 z,

the codeword falls in one of four cases:

===============  =============================================  ================  ==============================
Case             Condition                                      Locators          Error values
===============  =============================================  ================  ==============================
no error         S0 = S1 = S2 = S3 = 0                          none              none
one error        det = 0, L1 = 0, X = S1 / S0 inside            X                 S0
two errors       det not 0, Tr(c) = 0, X1 = Lambda1 z and       X1, X2            S0 (z + 1) + S1 / Lambda1 at
                 X2 = Lambda1 (z + 1) both inside                                 X1, S0 z + S1 / Lambda1 at X2
uncorrectable    any other syndromes                            none              none
===============  =============================================  ================  ==============================

A locator is inside when it equals alpha^i for some i from 0 to 253, the positions of the codeword
(parity included). The error values are Forney's formula for the first consecutive root alpha^0,
X Omega(1/X) / Lambda'(1/X), written out for t = 2. The decision is that of a bounded-distance decoder
and agrees with the Berlekamp-Massey decoder of the reference model (model/rs.py). Note that det not 0
with L1 = 0 or L2 = 0 is uncorrectable, because two errors are then implied and the locator has fewer
than two distinct roots.

The arithmetic is arranged for one general multiplier per stage. The inverses use the power chain
x^-1 = (x^511)^2 with x^511 built as x^3, x^15, x^255 and x^511, one multiplier per stage. The second
inverter takes S0 instead of det when det = 0, which gives the single locator S1 / S0 on the same path.
Tr(c) is bit 7 of c in this basis. For Tr(c) = 0 a root is z = M c, where M is a fixed 10 by 10 binary
matrix that picks the root with bit 0 clear. When c = 0, X1 is 0 and never inside. This makes L2 = 0
uncorrectable and, for one error, leaves X2 = S1 / S0 as the only locator, so these cases need no logic
of their own.

========  ================================================================================================
Stage     Result
========  ================================================================================================
1         det, L1, L2, det = 0 (one error at most), all syndromes zero
2         x^3 of both inverters (inputs L1, and det or S0), L2 det, S1 det, the Lambda1 numerator
3 to 5    x^15, x^255 and x^511 of both inverters
6         c, S1 / Lambda1 (or S0 for one error), Lambda1 (or S1 / S0)
7         z and Tr(c), X1, X2 and S0 z
========  ================================================================================================

The results (both locators, both values, correctable and clean) are held in one register set per codeword
while the block is read out. For an FEC-on block the next block replaces the set at least nine cycles
after its last use.

Chien search and correction
---------------------------

The Chien unit steps one codeword position per cycle in stream order, in step with the buffer reads. It
holds the locator of the next symbol, loads alpha^253 for the first symbol and multiplies by alpha^-1
after each symbol. Where the locator equals X1 or X2, and the codeword is correctable and FEC is on, the
error value of that locator is added to the symbol read from the buffer. Since the roots are already
known, this comparison takes the place of evaluating Lambda at alpha^-i and gives the same positions.
Errors in parity positions are counted in the event but not corrected, because parity does not leave
the path.

With FEC_DECODERS = 2 each codeword has its own Chien unit. With FEC_DECODERS = 1 one unit serves both:
it loads alpha^253 at M0, keeps it for M1 and steps after each symbol of B, and the held results are
selected by codeword. The shared solver is fully pipelined and accepts a codeword in any cycle, so B is
never held back by A.

Cycle schedule and latency
--------------------------

Edges are counted from the edge that samples fifo_release = 1 for the last symbol of codeword A (P6). The
same schedule applies to codeword B from the release of P7.

======  ================================================================================================
Edge    Register loaded
======  ================================================================================================
0       partition input flop, fifo_release
1       pop register (in_valid, in_symbol)
2       framer takes P6, syndromes of A final
3 to 9  solver stages 1 to 7; at edge 9 the scheduler registers the read request for M0
10      held results; the buffer samples the read
11      read word and the correction from the Chien unit
12      out_valid and out_symbol of M0
13      8b/10b decode stage
14      sym_* port flops
15      sym_valid = 1 with M0 is sampled
======  ================================================================================================

The decode latency at the partition ports is D = 15 cycles at both FEC_DECODERS values, against the
targets of 20 (two decoders) and 24 (one decoder). ``dprx_fec`` itself accounts for 11 register stages,
from the edge that takes the codeword's last symbol (edge 2) to the edge that loads out_valid with its
first symbol (edge 12), both counted. The partition's input flop, pop register, decode stage and port
flops make up the rest.

M0 leaves D cycles after the release of P6. M1 leaves D cycles after the release of P7, or in the cycle
after M0 if that is later, and the remaining symbols of the block follow in consecutive cycles, 500
symbols in all with FEC on and 508 with FEC off. A block ends its output before the next block starts,
because the next block's P6 is released at least 507 cycles after this block's P7.

Events
------

evt_corrected pulses once for a codeword of an FEC-on block that had one or two symbol errors, parity
positions included, and evt_uncorrectable once for one that is uncorrectable, whose symbols then pass
unchanged. The pulse of A comes with out_valid of M0 and that of B with out_valid of M1. A codeword with
no error, and every FEC-off block, gives no event. The counters at the top count these pulses through the
lane's decode and port stages.

Mode switch, deskew loss and reset
----------------------------------

A change of fec_en takes effect at the next block boundary (see Framer), so every lane released in the
same cycles switches on the same symbol. Symbols dropped by a hunt are not output, and the FEC-off path
has the same latency as the FEC-on path, so no symbol is reordered.

When desk is low the framer returns to its start state, and every block that has not been fully output is
dropped. The solver valids, the scheduler, the read and output stages and the buffer write enables are
cleared at the edge that samples desk low, so out_valid is 0 from that edge until a new block
completes. A core reset has the same effect. Held results, buffer contents and datapath registers keep
stale values, which no later block reads before writing them.

With FEC off, lanes released in lock step therefore always hold the same block count. The releases that
drop markers during the search pop nothing, and every framer stays at count 0
until the registered cfg_deskewed rises in the same cycle on every lane, so all lanes start their first
block with the first release after a lock. With FEC on, each lane finds its own PM, so the blocks line up
only if the source sends them at the same symbol positions on every lane. A PM damaged during the hunt on
one lane makes that lane hunt to the next PM, so it drops one block that the other lanes output and starts
its own output one block later. The partition does not detect this. The top's deskew sees the lanes'
sym_valid differ and realigns them (:doc:`top`).

Registers
---------

Control registers reset synchronously from rst_n, and datapath registers have no reset and load only
with their enable, so synthesis can infer clock gates for them.

====================================  =================  =================
Unit                                  FEC_DECODERS = 2   FEC_DECODERS = 1
====================================  =================  =================
framer                                18                 18
syndrome units                        80                 80
packers and write address             89                 89
solvers                               938                469
codeword marker of the shared solver  0                  8
held results                          84                 84
scheduler, Chien units, output        167                157
total                                 1,376              905
====================================  =================  =================
