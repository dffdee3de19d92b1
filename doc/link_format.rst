Link format
===========

Each lane of the main link carries a serial stream of ANSI 8b/10b code groups. The transmitter builds
the stream in three layers: a symbol layer of data bytes and control codes, a scrambler over the data
bytes, and the 8b/10b code with an optional Reed-Solomon FEC framing of the code groups. This document
states the format as the design and its reference model (``model/``) implement it. The layering, the
lane mapping, the transfer units and the M/N stream clock follow the VESA DisplayPort Standard,
Version 1.4 (the main link chapter and its link layer), and the DisplayPort technical overview (its
main link section). Where this document fixes a choice the standard leaves open, or uses its own
framing, that is stated.

Wire order and code groups
--------------------------

The PHY delivers 20 bits per link_clk cycle, bit 0 first on the wire. A code group is written abcdei
fghj, with a first on the wire. Everywhere downstream of the aligner a code group is a 10-bit value v
with v[0] = a, v[5] = i, v[6] = f and v[9] = j. Of two symbols in one word, the one in the low bits was
sent first.

Code groups follow the 8b/10b code of Widmer and Franaszek ("A DC-Balanced, Partitioned-Block, 8B/10B
Transmission Code", IBM Journal of Research and Development, 1983). A symbol is a byte with a K flag.
The model writes a symbol as an integer, the byte in bits 7:0 and 0x100 for a control code, so K28.5
is 0x1BC.

The control codes used in this design:

====  ======  =====  ===========  ===========  =============================================
Name  Code    Byte   RD-          RD+          Use
====  ======  =====  ===========  ===========  =============================================
BS    K28.5   0xBC   001111 1010  110000 0101  blanking start, deskew marker
SR    K28.0   0x1C   001111 0100  110000 1011  scrambler reset in place of BS, deskew marker
BE    K27.7   0xFB   110110 1000  001001 0111  blanking end, pixel data follows
FS    K30.7   0xFE   011110 1000  100001 0111  fill start
FE    K23.7   0xF7   111010 1000  000101 0111  fill end
SS    K28.2   0x5C   001111 0101  110000 1010  secondary packet start
SE    K29.7   0xFD   101110 1000  010001 0111  secondary packet end
PM    K28.3   0x7C   001111 0011  not sent     FEC parity marker
BF    K28.3   0x7C   001111 0011  110000 1100  enhanced framing, in BS BF BF BS and SR BF BF SR
====  ======  =====  ===========  ===========  =============================================

The RD- and RD+ columns give the code group as abcdei fghj for negative and positive running
disparity. As 10-bit values the two forms of BS are 0x17C and 0x283, those of SR 0x0BC and 0x343, and PM is
0x33C, which is also the RD- form of BF. A comma is 0011111 or 1100000 in bits a to g of a code group.
Of the codes above only BS contains one, and a stream of valid code groups shows a comma at no other bit
position, which a test of the model checks over 20,000 random symbols.

A BS can start in either symbol of a 20-bit word, because a line may have an odd length in symbols.
An aligner must therefore compare comma positions modulo 10. One that counts the 20 word offsets
apart never sees four commas in a row at one offset on a line of odd length. The model's aligner
(``receiver.comma_lock``) compares by symbol phase.

The decoder reports two kinds of error. A code error is a 10-bit value that is no valid code group in
either running-disparity column. It decodes to byte 0 with the K flag clear. A disparity error is a
valid code group from the column of the other running disparity. It decodes to its byte and K flag as
usual. After every code group, error or not, the running disparity is taken from the received
sub-blocks: positive after a sub-block with more ones than zeros or equal to 000111 or 0011, negative
after one with more zeros or equal to 111000 or 1100, and unchanged otherwise.

Scrambler
---------

The scrambler is a 16-bit Galois LFSR with G(x) = x^16 + x^5 + x^4 + x^3 + 1. One step is
lfsr = ((lfsr << 1) & 0xFFFF) ^ (lfsr[15] ? 0x0039 : 0). Key bit i (i = 0 to 7) of a symbol is
lfsr[15] before step i, and key bit i is XORed into data bit i. SR loads 0xFFFF and does not step.
Every other symbol steps the LFSR eight times, data and control alike, but only data bytes are XORed.
With scrambling disabled nothing is XORed and the LFSR still runs. The LFSR holds 0xFFFF after reset.

The key bytes after SR, with the LFSR state before each symbol:

=======  ======  ====  =======  ======  ====
Symbol   State   Key   Symbol   State   Key
=======  ======  ====  =======  ======  ====
0        0xFFFF  0xFF  8        0x4E79  0x72
1        0xE817  0x17  9        0x761E  0x6E
2        0x0328  0xC0  10       0x1466  0x28
3        0x284B  0x14  11       0x6574  0xA6
4        0x4DE8  0xB2  12       0x7DBD  0xBE
5        0xE755  0xE7  13       0xB6E5  0x6D
6        0x404F  0x02  14       0xFDA6  0xBF
7        0x4140  0x82  15       0xB165  0x8D
=======  ======  ====  =======  ======  ====

The first 32 key bytes are in ``tests/cases/scrambler_keys.hex``.

Lines and transfer units
------------------------

Every active lane carries the same line structure in lock step, so a control code sits at the same
symbol position on all lanes. Every line has the same length in symbols.

========================  ===================================================================
Position                  Symbol
========================  ===================================================================
0                         BS, or SR in place of every 512th BS
1                         VB-ID: bit 0 vertical blanking, bit 1 field, bit 3 no video stream
2                         Mvid[7:0]
3                         Maud[7:0]
4 to BE                   blanking fill, data 0x00 before scrambling
BE                        on active lines only
after BE                  the line's pixel data in transfer units, up to the next BS
========================  ===================================================================

With enhanced framing, an option of the model, the BS or SR at position 0 is sent as the sequence BS
BF BF BS or SR BF BF SR, and every later position of the line moves three symbols on. The deskew marker
is the first symbol of the sequence (:doc:`lane`). Enhanced framing is never sent with FEC on, because
one of the two BF of each sequence is the PM code group that the FEC hunt looks for.

A transfer unit is 64 symbols: N data symbols, the same N on every lane, then the stuffing. For N
below 62 the stuffing is FS, 62 - N fill symbols (0x00 before scrambling) and FE. For N = 63 it is FE
alone, for N = 62 it is FS FE, and for N = 64 there is none. The last unit of a line holds the
remaining r data symbols and 64 - r stuffing symbols, or is cut short by the next BS right after its
data. The model places BE so that the last unit ends exactly where the next line starts.

A frame is a run of vertical blanking lines (VB-ID bit 0 set, no BE) followed by Vheight active lines.
One vertical blanking line of each frame carries the MSA packet in its fill, starting at position 6
in the model. The SR positions are counted over the whole stream: the model puts the first SR on a
chosen BS (by default the first line of the first frame, after the lead-in lines used for alignment)
and then every 512th.

The idle pattern, sent while no stream is active, repeats every 8192 symbols: BS (or SR), VB-ID 0x09,
Mvid 0x00, Maud 0x00, then fill.

Pixel mapping
-------------

Pixel i of a line goes to lane (i mod L) for L = 1, 2 or 4 lanes. A pixel is 3 x bpc bits, red then
green then blue, each component MSB first. A lane's bits are the concatenation of its own pixels, cut
into bytes MSB first, and the last byte is padded with zero bits. Every lane is then padded with zero
bytes to the byte count of lane 0, so the next BS lands in the same position on all lanes.

=====  =============  ==========================
bpc    Bits a pixel   Whole bytes on one lane
=====  =============  ==========================
6      18             every 4 pixels, 9 bytes
8      24             every pixel, 3 bytes
10     30             every 4 pixels, 15 bytes
=====  =============  ==========================

As a worked example take two pixels at 10 bpc, P0 = (0x3FF, 0x000, 0x155) and
P1 = (0x001, 0x2AA, 0x3FF). Their bits are 1111111111 0000000000 0101010101 and 0000000001 1010101010
1111111111.

=====  ======  ===========================================
Lanes  Lane    Bytes
=====  ======  ===========================================
1      0       0xFF 0xC0 0x05 0x54 0x01 0xAA 0xBF 0xF0
2      0       0xFF 0xC0 0x05 0x54
2      1       0x00 0x6A 0xAF 0xFC
=====  ======  ===========================================

On one lane the fourth byte holds the last six bits of P0 and the first two of P1, and the last byte
ends in four padding bits. On two lanes each pixel ends its lane's bytes, so each lane pads its last
byte with two zero bits.

The receiver's pixel word is 30 bits with red in [29:20], green in [19:10] and blue in [9:0], each
component MSB-aligned in its field (the low bits are 0 for 6 and 8 bpc). P0 above is 0x3FF00155.

Main stream attributes
----------------------

The MSA packet is SS, SS, 24 data bytes and SE, sent identically on every active lane. Fields are big
endian.

======  =====  ======================================================
Bytes   Size   Field
======  =====  ======================================================
0-2     3      Mvid[23:0]
3-4     2      Htotal
5-6     2      Vtotal
7-8     2      Hstart
9-10    2      Vstart
11-12   2      HSP and HSW (bit 15 polarity, bits 14:0 width)
13-14   2      VSP and VSW
15-16   2      Hwidth
17-18   2      Vheight
19-21   3      Nvid[23:0]
22      1      MISC0, bits 7:5 give bpc (000: 6, 001: 8, 010: 10)
23      1      MISC1
======  =====  ======================================================

A packet counts only when exactly 24 data bytes lie between the second SS and SE and none of them
has a code or disparity error. The receiver reads lane 0's copy.

Mvid / Nvid is the ratio of the pixel clock to the link symbol clock. The model sets Mvid = Htotal
and Nvid to the line length in symbols by default, so the pacer releases one line of Htotal pixel
positions per line of link symbols.

FEC
---

The code is RS(254,250) over GF(2^10) with the field polynomial p(x) = x^10 + x^3 + 1 and
alpha = 0x002. It corrects t = 2 symbol errors. The generator has the roots alpha^0 to alpha^3:

g(x) = (x + 1)(x + a)(x + a^2)(x + a^3) = x^4 + 0x00F x^3 + 0x036 x^2 + 0x078 x + 0x040

The code is systematic, c(x) = m(x) x^4 + (m(x) x^4 mod g(x)). The highest coefficient c253 is sent
first and the parity c3, c2, c1, c0 last. The syndromes are S_j = r(alpha^j) for j = 0 to 3. Code
symbols are the 10-bit code groups themselves.

Each lane's stream is cut into blocks of 509 symbols that follow each other without a gap:

===========  =========================================================
Position     Symbol
===========  =========================================================
0 to 499     message symbols M0 to M499, ordinary code groups
500          PM, always 001111 0011
501 to 508   parity P0 to P7
===========  =========================================================

Codeword A is M0, M2, ..., M498 as c253 to c4 and P0, P2, P4, P6 as c3 to c0. Codeword B is M1, M3,
..., M499 and P1, P3, P5, P7. PM and the parity symbols take no part in the running disparity: the
message symbols are encoded with one disparity chain that skips them. The standard's FEC uses the same
code and two interleaved codewords, but this block layout with a single PM is the design's own and is
not claimed to match the standard's parity-marker placement.

Two worked examples, with codewords in sending order:

- The message that is zero except c4 = 0x001 has the parity c3 to c0 = 0x00F, 0x036, 0x078, 0x040.
  Adding 0x001 to c253 gives the syndromes S0 to S3 = 0x001, 0x327, 0x34E, 0x134, and the decoder
  corrects that position alone.
- The message that is zero except c253 = 0x001 and c252 = 0x002 has the parity 0x365, 0x340, 0x1E1,
  0x1C7. Adding 0x0AB to c248 and 0x3C0 to c1 gives the syndromes 0x36B, 0x3ED, 0x198, 0x0AF, the
  error locator Lambda(x) = 1 + 0x3FC x + 0x3F5 x^2, and the two error values back.

A codeword is correctable when a codeword lies within two symbols of the received word. The decoder
then corrects it, parity included. Otherwise it is uncorrectable and its symbols pass unchanged. In
terms of the decoder, a word is uncorrectable when the syndromes are non-zero and the locator
Lambda(x) has a degree above 2, a degree below the length of the shortest LFSR that generates the
syndromes, or fewer distinct roots among the 254 positions than its degree. About 3% of three-error
patterns lie within two symbols of another codeword and are miscorrected, as the code allows.

The receiver finds the framing by hunting: it drops symbols up to a PM (an exact match of 0x33C), drops
the eight parity symbols after it, and counts blocks from there. Message symbols never equal PM, since
001111 is no data sub-block and K28.3 is sent only as PM while FEC is on. The hunt starts at the deskew
marker, itself a message symbol, so the first match is the block's own PM. Once the framing is found,
the symbol in the PM position is not checked again.

Parity symbols are arbitrary 10-bit values, so they and their neighbours can hold a comma at any bit
position. With FEC on, the model's streams show such a false comma in 4 of 35 intervals between
markers for lines of 77 symbols, in 9 of 19 for lines of 300 symbols and in every interval for lines
of 1000 symbols. An aligner that restarts its count on a comma at another position locks late on such
a stream, or never. The model's expected outputs assume the aligner locks on the fourth of four
commas at one phase with no other comma between them, and refuse a stream on which that never
happens.

With FEC off the receiver still cuts the released symbols into blocks of 508, starting with the first
symbol after deskew lock, and outputs only whole blocks.

Receiver output
---------------

The expected outputs of the model follow these rules. They refine the specification only where it
is silent, and those places are marked.

Per lane the output is the sequence of symbols on sym_data, sym_k and sym_err:

- With FEC on, the output starts at M0 of the first block after the hunt and the message symbols of
  every whole block leave in stream order after correction. With FEC off, every symbol of every whole
  block leaves.
- The running disparity is unknown after a lock and after a hunt, and is set by the first symbol that
  is not neutral, as :doc:`lane` (8b/10b decoding) gives. A lock or an FEC switch on a clean link
  therefore reports no disparity error whatever the transmitter's disparity.
- The descrambler starts from 0xFFFF at the first symbol after lock, so data before the first SR is
  not descrambled correctly. The top takes no content before that SR when scrambling is on. An SR with
  a disparity error still reloads the LFSR (model choice).
- On a code error sym_data and sym_k are 0. The LFSR still steps for that symbol (model choice).
- evt_fec_corrected and evt_fec_uncorrectable go with the first symbol of their codeword, M0 for A and
  M1 for B.

At the top, one receiver per lane follows the line structure: BS or SR starts a line and the next three
data symbols are VB-ID, Mvid[7:0] and Maud[7:0]. BE starts the active part, FS to FE is dropped, and SS
SS to SE is a secondary packet, of which lane 0's copy goes to the MSA parser. The model treats a
symbol with sym_err as data byte 0 in every state, not only in the active part (model choice). The
pixels of an active line are rebuilt from all active lanes, exactly Hwidth of them from the latest MSA.
A line cut short by BS ends at its last whole pixel, and bytes beyond Hwidth pixels are dropped. No
pixel leaves before an MSA has been received or while its bpc code is unsupported.

A pixel FIFO entry holds two pixels, the first in [29:0] and the second in [59:30], and four flags:

====  ===================  ========================================================
Bit   Flag                 Set on
====  ===================  ========================================================
0     frame start          the first entry written after the last received line
                           whose VB-ID has bit 0 set
1     line start           the first entry of a line
2     line end             the last entry of a line
3     second pixel valid   every entry but the last of a line with an odd pixel count
====  ===================  ========================================================

Lines dropped between a line with VB-ID bit 0 set and the next entry do not move frame start. When the
lock is lost after such a line and the relock lands inside the frame, the first line after the relock
carries it. When the frame's first active line emits no entry (no MSA yet, an unsupported format, a
damaged BE or a cut line), it goes to the next line that emits one.

The pacer reference adds Mvid to an accumulator on every released symbol time and takes one credit for
each Nvid, at most two in one cycle. In the model's cycle the credits are added first and the phase
acts after. In the active phase an entry of n pixels leaves only with n credits, and a gap with no entry
at the head that gains more credits than Htotal - Hwidth ends the line. The blank phase spends one
credit on each of Htotal - Hwidth positions after the line end, at most two a cycle, and the idle phase
drops its credits until an entry reaches the FIFO head. Credits saturate at 1023. A bench bounds the
output with it: after n released symbol times at most floor(n x Mvid / Nvid) pixels can have left.

The pixel FIFO reference holds 512 entries. An entry that finds it full starts a discard, which drops every
entry up to the next frame start that finds room. after_overflow() gives the entries that the scaler
receives in that case.

Reference model
---------------

========================  ================================================================
Module                    Contents
========================  ================================================================
``model/gf.py``           GF(2^10) tables and arithmetic
``model/rs.py``           RS(254,250) encoder, syndromes and a bounded-distance decoder
``model/code8b10b.py``    8b/10b encoder and decoder with running disparity
``model/scrambler.py``    the LFSR and the key sequence
``model/stream.py``       the transmitter: frames, FEC framing, error injection, link words
``model/receiver.py``     expected lane and pixel outputs, the deskew markers, the pacer and pixel FIFO
                          references
``model/hexfiles.py``     the ``$readmemh`` files of one case
========================  ================================================================

The unit tests are in ``model/tests`` and run with ``python3 -m pytest model/tests``. The generated
cases and their file formats are described in ``tests/cases/README.rst``.
