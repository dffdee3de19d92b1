Lane link side and output stage
===============================

Each ``dprx_lane`` receives one PHY lane. On link_clk the comma aligner finds the code-group boundary in
the 20-bit words and writes aligned symbol pairs into the elastic FIFO. The FIFO's read side runs on
core_clk and hands one symbol at a time to the FEC path (:doc:`fec`) when the top releases it. After the
FEC path come exactly two register stages, the 8b/10b decoder and the descrambler, whose second stage is
the sym_* and evt_* port flops.

============================  ==========================  ==============================================
Module                        Clock                       Contents
============================  ==========================  ==============================================
``dprx_comma_align``          link_clk                    input word register, comma search, lock state,
                                                          pair extraction, look-ahead pairs and marker
                                                          flags
``dprx_elastic_fifo``         link_clk write,             32 pair entries, Gray pointers, status flags
                              core_clk read               and the sticky fault
``dprx_dec8b10b``             core_clk                    decode stage with running disparity
``dprx_descrambler``          core_clk                    scrambler LFSR and key byte
``dprx_lane``                 both                        reset synchronizers, input flops, port flops
``dprx_sync``                 receiving clock             two-flop synchronizer, no reset
``dprx_reset_sync``           receiving clock             asynchronous assertion, release on the second
                                                          edge, bypassed in test_mode
``dprx_ram_128x64``           core_clk                    codeword buffer wrapper of fakeregfile_128x64
============================  ==========================  ==============================================

Code groups are held as 10-bit values with a in bit 0 and j in bit 9, the order in which they leave the
wire. The first symbol of a pair is the earlier one.

Comma alignment
---------------

link_data is registered first. The aligner looks at the previous word and the first nine bits of the
current one, and checks each of the 20 start positions k of the previous word for a comma, which is
0011111 or 1100000 in the first seven bits (abcdeif) of a code group. Start positions k and k + 10 give
the same symbol boundary b = k mod 10, so a comma at either counts for boundary b. The pairing of symbols
into FIFO entries does not matter downstream, and a stream with an odd number of symbols between commas
would otherwise never see four commas at one position. The pair written at boundary b holds the symbols
that start at b and b + 10 of the previous word.

The lock state is a lock flag, the locked boundary, a candidate boundary and a count of 0 to 3. Every
link cycle applies the first matching rule:

=============================================================  ===============================================
Commas in this word                                            Result
=============================================================  ===============================================
one at the locked boundary (while locked)                      count cleared
one at a boundary that is neither the candidate (while the     that boundary becomes the candidate (the lowest
count is non-zero) nor the locked boundary                     if several), count 1
one at the candidate, count non-zero                           count + 1. The fourth comma locks at the
                                                               candidate and clears the count
=============================================================  ===============================================

Unlocked, the aligner therefore locks after four commas at one boundary with no comma at another boundary
between them. Locked, four commas at one other boundary with none at the locked boundary between them move
the lock to the new boundary at once. This relock is a loss of alignment and sets fifo_fault.

While cfg_fec_en is 1 (passed into link_clk by a ``dprx_sync``) a locked aligner ignores commas at other
boundaries and never moves. FEC parity symbols are raw 10-bit values that contain a false comma about once
per block at a random boundary, and with lines of 1,000 symbols or more the relock rule above would then
move the lock several times a second at 4K rates. A slip while FEC is on shows as code errors and
uncorrectable codewords instead, and the source retrains the link with FEC off. An unlocked aligner uses
the rule above in both modes, so alignment with FEC on is found only where lines are short enough that
four commas come with no false comma between them. Link training, which runs with FEC off, is where the
alignment is normally found. While locked, one pair is written every link cycle, each symbol with a
marker flag, except the one pair that a move to another boundary drops (see Markers). Nothing is
written while unlocked. stat_aligned is the lock flag through a ``dprx_sync`` into core_clk.

Markers
~~~~~~~

A marker is the symbol that opens a line. It is a BS (K28.5) or SR (K28.0), in either running-disparity
form, that is the first symbol of a complete sequence. With default framing the sequence is the BS or SR
alone. With enhanced framing it is BS BF BF BS or SR BF BF SR, where BF is K28.3 in either form. A symbol
gets the marker flag when all three conditions hold:

=============================================================  ==================================
Condition                                                      Symbols looked at
=============================================================  ==================================
the symbol is BS or SR                                         the symbol itself
the two symbols before it are not both BF                      two before
the next symbol is not BF, or the next two are BF and the      three after
third is the same code (BS after BS, SR after SR)
=============================================================  ==================================

The closing BS or SR of an enhanced sequence is therefore never a marker, and neither is the opening
symbol of an incomplete one (BS BF BF followed by anything but BS). Wherever in a sequence the deskew
search starts, every lane stops on the same symbol of the line. The three symbols after a symbol lie in
the next two pairs, so each pair is held for two link cycles before it is written. The look-back flags
are set while nothing is written, so the first pair after a lock sees two BF before it. The aligner can
lock on the opening BS of a sequence, and the first pair then holds BF BS, whose BS closes that sequence
and must not be marked. A BS or SR that opens the first pair is never marked either, and the search
holds the next marker instead. When a locked aligner moves to another boundary, the last pair taken at
the old boundary is not written, so the first pair at the new boundary also sees two BF before it. Its
look-back would otherwise come from misaligned symbols, and a closing BS in that pair would be marked.

Elastic FIFO
------------

An entry holds 22 bits: the earlier symbol in [9:0] with its marker flag in [10], and the later symbol in
[20:11] with its flag in [21]. The write pointer counts entries (5 bits and a wrap bit). The read pointer
counts symbols (7 bits), and its upper six bits are the entry pointer that goes back to the write side.
Both cross as Gray codes through ``dprx_sync``. The FIFO is full when the write pointer is 32 entries ahead
of the synchronized read pointer. A write while full is dropped and is a fault.

The read side compares its pointer with the synchronized write pointer, counted in symbols. ``held`` is the
difference, and the FIFO is empty when it is zero. The read side never passes the synchronized write
pointer. With the registered cfg_deskewed and fifo_release, each core cycle does one of the following:

==============================================  =================================================================
Condition                                       Action
==============================================  =================================================================
flush (write side in reset, as synchronized)    read pointer set to the synchronized write pointer. No pop,
                                                drop or underflow
deskewed, release, not empty                    pop one symbol. It reaches the FEC path from a register in the
                                                next cycle
deskewed, release, empty                        nothing popped, fault
not deskewed, not empty, head not a marker      drop one symbol
not deskewed, head a marker, release            drop the marker, and the search goes on
not deskewed, head a marker, no release         hold the marker
==============================================  =================================================================

The three status outputs are registered:

===============  ==========================================================================================
Output           Value in the next cycle
===============  ==========================================================================================
fifo_avail       not flushing, and held is at least 5 without a registered release, or at least 6 with one,
                 so at least five symbols are held that no received release has popped
fifo_marker      not flushing, and with the registered cfg_deskewed low, not empty with a marker at the
                 head. With it high, the pop register holds a marker that the FEC path takes as a message
                 symbol (:doc:`fec`), so the flag rises two cycles after the input flop samples the release
fifo_fault       set by the synchronized link reset, a release into an empty FIFO, a write into a full FIFO
                 or a relock. When the input flop samples cfg_deskewed = 1 at core_clk edge n, fifo_fault
                 is 0 from edge n + 1 on, unless a cause arrives in the cycle that ends at edge n + 1. 0
                 after a core reset
===============  ==========================================================================================

Overflow and relock are link_clk events. Each flips a toggle flop on the write side, and the read side
takes every edge of its synchronized copy as one fault cause, so events of any length cross safely. The
toggle is cleared with the write side, and an edge that arrives while the read side flushes is dropped.

Release loop and depth
~~~~~~~~~~~~~~~~~~~~~~

fifo_avail leaves a flop, is registered at the top, becomes a release in the top's release flop and is
registered again at the partition's input. The loop is four cycles long, so four releases can be in flight
when fifo_avail is computed. Five held symbols keep every one of them from finding the FIFO empty, with
one to spare.

The depth is set by the lane that arrives first, which holds the inter-lane skew on top of the symbols that
every lane holds in steady release. The figures below are symbols at one symbol per core cycle, the highest
write rate (the saturating run, link_clk at half the core frequency). At HBR3 the write side is slower and
the FIFO runs nearer empty.

==============================================================================  ========
Contribution                                                                    Symbols
==============================================================================  ========
inter-lane skew allowance                                                       16
fifo_avail threshold                                                            5
releases in flight in the four-cycle loop                                       4
write pointer seen late by the read side (one pair, two flops, one sample)      5
read pointer seen late by the write side (one core flop, two link flops and     7
one link sample, at two symbols per link cycle)
entry freed only when both of its symbols have left                             1
total                                                                           38
==============================================================================  ========

38 symbols are 19 entries. Gray pointers need a power of two, so the FIFO has 32 entries (64 symbols).
The rest covers a marker held during the deskew search while the other lanes' markers arrive. A lane that
waits longer than that for the others overflows and sets its fault. Recovery from an overflow needs
link_clk below half the core clock frequency, because only then does the search drop symbols faster than
they arrive, so that the FIFO drains before the next lock. At half the core frequency a FIFO that
overflowed stays full and faults at every lock, and its lane relocks only after its own link reset. At
the rated 405 MHz every lane recovers by itself.

Resets
------

Three reset synchronizers sit in the partition: link_rst_n on link_clk, core_rst_n on core_clk, and
core_rst_n again on link_clk for the FIFO's write side. Each asserts at once and releases on its second
clock edge. The link reset reaches the core side through a ``dprx_sync``, and so does the write side's
copy of the core reset.

===========  =============================================  ==================================================
Reset        While asserted                                 First cycles after release
===========  =============================================  ==================================================
link_rst_n   aligner unlocked with its count at 0. Write    the first word is searched for commas, and
             side stopped with its pointer and toggle at    nothing is written until four commas at one
             0. Two to three core cycles later the read     boundary. The read side flushes for two or three
             side flushes, fifo_avail and fifo_marker are   more core cycles and then sees an empty FIFO.
             0 and fifo_fault is set. stat_aligned falls    fifo_fault stays set until the cycle after the
             two to three core cycles after the unlock      next rise of cfg_deskewed
core_rst_n   every core-side control register cleared:      the read side flushes until it sees the write
             fifo_avail, fifo_marker, fifo_fault,           side leave reset (two link_clk edges after
             sym_valid, sym_err and the evt_* pulses are    core_rst_n rises, then two core_clk flops). A
             0, releases are ignored, the running           release in those cycles is ignored and sets no
             disparity is negative and the LFSR is 0xFFFF.  fault. The read side then searches for a marker.
             The write side stops and holds its pointer at  Both pointers restart at zero, and fifo_fault
             0. The aligner keeps its lock and              stays 0
             stat_aligned its value
===========  =============================================  ==================================================

8b/10b decoding
---------------

The decode stage takes each symbol from the FEC path, checks it against the running disparity and
registers the byte, the control flag and two error flags. With sub-blocks written in wire order (abcdei
and fghj), a code group is valid for a running disparity when all three rules hold:

============  ================================================================================================
Rule          Condition
============  ================================================================================================
6b column     for negative disparity, four ones except 111100, or three ones except 000111. For positive
              disparity, two ones except 000011, or three ones except 111000
4b column     taken for the disparity after abcdei, which a sub-block of four or two ones inverts. For
              negative disparity, three ones, or two except 0011. For positive disparity, one one, or two
              except 1100
x.7 forms     0111 follows only 100011, 010011, 001011 (D17, D18, D20), 110000 or the positive-disparity
              forms of D23, D27, D29, D30. 1000 follows only 110100, 101100, 011100 (D11, D13, D14), 001111
              or the negative-disparity forms of D23, D27, D29, D30. 1110 never follows D17, D18, D20 or
              110000, and 0001 never follows D11, D13, D14 or 001111
============  ================================================================================================

A code group that is valid for neither disparity is a code error, and sym_data and sym_k are 0 for it.
One that is valid only for the other disparity is a disparity error and decodes normally. sym_err is set for either,
and evt_code_err or evt_disparity_err pulses with it.

The running disparity follows the received sub-blocks whether or not the symbol is in error. After abcdei
it is positive for more than three ones or 000111, negative for fewer than three ones or 111000, and
unchanged otherwise. fghj acts the same way with two ones as neutral, 0011 as positive and 1100 as
negative. The running disparity is unknown after a core reset and while the registered cfg_deskewed is
low. It is unknown again for the first symbol of a block that follows a hunt, because the transmitter's
disparity chain runs on through the symbols that the hunt drops (out_resumed of the FEC path marks that
symbol). A symbol is checked for disparity only while the disparity is known. A symbol whose sub-blocks
are both neutral (other than 000111, 111000, 0011 and 1100) leaves an unknown disparity unknown, and the
first symbol with a sub-block that sets the disparity makes it known. So a relock or an FEC switch never
counts a disparity error whatever the transmitter's disparity.

sym_k is 1 for 001111 or 110000 (K28) and for the D23, D27, D29 and D30 sub-blocks followed by 0111 or
1000 (K23.7, K27.7, K29.7, K30.7). The byte is HGF and EDCBA from the standard tables. After 110000 the
fghj bits are inverted before the 3b/4b lookup.

Descrambling
------------

The descrambler is the 16-bit Galois LFSR of G(x) = x^16 + x^5 + x^4 + x^3 + 1. For every decoded symbol
other than SR (K28.0), key bit i (i = 0 to 7) is bit 15 of the register before its i-th step, and one step
is a left shift with 0x0039 added when bit 15 was set. Data bytes are XORed with the key byte when the
registered cfg_scramble_en is 1. Control symbols and code errors pass unchanged, but the register still
steps eight times. SR loads 0xFFFF and does not step. The register is 0xFFFF after a core reset and is
not reset at a relock, so descrambled data is valid again from the first SR after it.

Output timing
-------------

The partition adds four registers of its own to the decode latency given in :doc:`fec`:

=====================================  ================================================================
Register                               Contents
=====================================  ================================================================
input flop                             fifo_release, cfg_deskewed, cfg_fec_en, cfg_scramble_en
pop register                           popped symbol, its marker flag and its valid, into the FEC
                                       path
decode stage                           byte, control flag, error flags, the FEC events of that symbol
port flops                             sym_valid, sym_data, sym_k, sym_err, evt_*
=====================================  ================================================================

sym_valid, sym_err and evt_* are 0 when no symbol leaves. sym_data and sym_k hold the last symbol. The
FEC events leave the FEC path with the codeword's first symbol and are delayed with it, so they pulse in
the same cycle as its sym_valid. Both stages clear their valid when the registered cfg_deskewed is low.
After cfg_deskewed is sampled low, sym_valid is therefore 0 from the second cycle on.

Flops and crossings
-------------------

The link domain holds 827 flops: 704 FIFO entry bits, 40 for the input word and the previous word, 40 for
the two pairs held for the marker look-ahead, 4 for their valid flags and the look-back flags, 11 for
the lock state, 11 for the write pointer in binary and Gray (whose top bits are one flop), 12 in the read
pointer synchronizer, the event toggle, and 4 in the two link_clk reset synchronizers. The 823 scan flops
fill the two link-domain chains with about 412 flops each.

=====================================  ====================================  =================================
From                                   To                                    Scheme
=====================================  ====================================  =================================
``u_fifo.write_gray`` (link_clk)       ``u_fifo.u_write_gray_sync``          Gray-coded pointer, two flops
``u_fifo.read_gray`` (core_clk)        ``u_fifo.u_read_gray_sync``           Gray-coded pointer, two flops
``u_link_reset`` output                ``u_fifo.u_link_reset_sync``          single bit, two flops
``u_core_link_reset`` output           ``u_fifo.u_writer_reset_sync``        single bit, two flops
``u_fifo.event_toggle``                ``u_fifo.u_event_sync``               toggle, two flops
``u_align.aligned``                    ``u_aligned_sync``                    single bit, two flops
``u_fifo.storage``                     read symbol, read pointer, status     FIFO words, read only behind the
                                                                             synchronized write pointer
core_rst_n                             ``u_core_link_reset``                 reset synchronizer
=====================================  ====================================  =================================
