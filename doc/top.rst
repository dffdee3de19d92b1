Top deskew, pixel path and registers
====================================

The top ``dprx`` aligns the four lanes, turns their symbol streams into pixels and hands the pixels to the
scaler at the stream's rate. The deskew controller releases the partitions' elastic FIFOs in lock step.
The lane receivers remove the line framing from the decoded symbols, the unpacker rebuilds pixels in lane
order and packs two of them into each pixel FIFO entry, and the M/N pacer lets entries leave at the pixel
clock that the MSA describes. The registers sit in core_clk and are reached from the APB slave through a
request and acknowledge handshake. Ports and the register map are given in :doc:`interface`.

========================  ==========  ============================================================
Module (instances)        Clock       Contents
========================  ==========  ============================================================
``dprx``                  all         partitions u_lane0 .. u_lane3, reset synchronizers, pixel FIFO
                                      banks u_pixel_bank0 .. u_pixel_bank3
``dprx_deskew``           core_clk    lane status input flops, marker search, lane step check, lock
                                      state, release and cfg_deskewed flops
``dprx_lane_rx`` (4)      core_clk    sym_* input flops, line state, pixel byte flops
``dprx_msa``              core_clk    packet framing, 24-byte staging register, accepted fields
``dprx_unpack``           core_clk    per-lane bit windows, pixel extraction, entry assembly, hold
                                      register in front of the FIFO
``dprx_pixel_fifo``       core_clk    pointers, bank selects, read issue, bank read multiplexer
``dprx_pixel_bank`` (4)   core_clk    write enable, address and data registers, one macro behind
                                      ``dprx_ram_128x64``, read data register
``dprx_pixel_out``        core_clk    three-entry buffer, pix_* output flops
``dprx_pacer``            core_clk    M/N accumulator, credits, block spread window, blanking count
                                      and phase
``dprx_regs``             core_clk    request synchronizer, registers, error counters, irq level
``dprx_error_counter``    core_clk    one saturating 16-bit counter
``dprx_apb``              apb_clk     APB3 slave, acknowledge, core reset and irq synchronizers
========================  ==========  ============================================================

Lanes at or above the lane count in CTRL are inactive. They are masked in every rule below.

Deskew
------

The controller registers fifo_avail, fifo_marker and fifo_fault of every lane, and drives fifo_release
and cfg_deskewed from flops. A marker counts only on an active lane. Lane 0 is always active.

=========  ======================================================================================
State      Behaviour
=========  ======================================================================================
SEARCH     Entered after core reset, on a fault, on a second marker mismatch, on a step mismatch
           and on any change of the lane count. cfg_deskewed is 0 and no lane is released, except for one release to drop
           a stale marker.
LOCKED     Entered in the cycle after every active lane shows a marker at once. cfg_deskewed is 1
           on every active lane and 0 on the others. In every cycle after a cycle in which all
           active lanes show fifo_avail, every active lane gets a release, in the same cycle.
=========  ======================================================================================

A lane that shows its marker alone for 24 consecutive cycles gets one release, which drops that marker
in the partition. The marker flag passes the release flop, the partition's input flop, its FIFO and
marker flops and the top's input flop, so a dropped marker is still seen for four cycles. The lane's
marker is ignored for those four cycles, so that no lock is taken on it.

In LOCKED a fault on an active lane returns to SEARCH. Faults are ignored in the first four cycles of
LOCKED, while the partitions clear the sticky flag that the last search left. The lock and its loss
take effect at the ports in the cycle after the deciding inputs are registered. A loss sets
IRQ_STATUS bit 0.

In LOCKED the partitions' fifo_marker flags show which release popped a marker (:doc:`lane`). The flags
of one release reach the input flops four cycles after the release flop, in the same cycle on every
lane, so the controller compares them directly. A release in which some active lanes show a marker and
others do not is a mismatch, and one in which every active lane shows it is a match. Releases without
a marker on any active lane change nothing. A second mismatch with no match since the first returns to
SEARCH exactly as a fault does, and the loss sets IRQ_STATUS bit 0. A single damaged BS or SR is
therefore forgotten at the next line, while lanes locked on different symbols mismatch twice on every
line. Markers are ignored in the first four cycles of LOCKED, like faults. After every loss of lock the
markers of all lanes are ignored for four cycles, because a partition keeps reporting popped markers
until it has registered cfg_deskewed low.

Lanes released in lock step give their symbols on sym_valid in the same cycles, since the decode latency
is fixed and every lane switches FEC at the same block boundary. With FEC on, each partition finds its
own framing, and a lane whose hunt missed a damaged PM starts its output one block later than the others
while its markers still match. The controller therefore registers the lane receivers' sym_valid flops of
the active lanes, and a cycle in which some of them are 1 and others 0 is a step mismatch. In LOCKED a
step mismatch returns to SEARCH like a fault, one cycle after it is registered, and the loss sets
IRQ_STATUS bit 0. It is ignored in the first four cycles of LOCKED. The partitions then hunt again from
the next lock, and content resumes at the next SR when scrambling is on.

The pacer counts a released symbol time in every cycle in which lane 0's release and cfg_deskewed flops
are both 1.

The search has two limits that follow from the 24-cycle rule. Markers of one line must reach the FIFO
heads of all active lanes less than 24 cycles apart, which is about 18 symbols of inter-lane skew at
HBR3. A lane whose markers arrive later every time is dropped just before the others' markers show, and
the link never locks. Markers must also be at least about 100 symbols apart. A lane that held a marker
for 24 cycles catches up at the difference between one symbol per cycle and the arrival rate, and with
shorter lines it falls one line behind the lanes that did not wait. DisplayPort lines are far longer.

Lane receivers
--------------

Each lane receiver registers its lane's sym_* ports and follows the line framing. A symbol with sym_err
is a data symbol of value 0 in every state, whatever its K flag. Control symbols are matched on their
8-bit value with sym_k set.

=======  ====================================  ================================================
State    Left by                               Data symbols
=======  ====================================  ================================================
HUNT     BS or SR to HEADER                    dropped
HEADER   third data symbol to BLANK,           VB-ID, Mvid[7:0] and Maud[7:0]. VB-ID bit 0
         BE to ACTIVE                          marks a vertical blanking line.
BLANK    BE to ACTIVE                          dropped, with lane 0's symbols also passed to the
                                               MSA parser
ACTIVE   FS to FILL                            pixel bytes
FILL     FE to ACTIVE                          dropped
=======  ====================================  ================================================

BS (K28.5) and SR (K28.0) lead to HEADER from every state. They end the line when they arrive in ACTIVE
or FILL. Other control symbols change nothing. When the deskew leaves LOCKED every receiver returns to
HUNT, and a line in progress ends at that point.

With CTRL.scramble_en set, the receivers stay in HUNT after each lock until the first SR. The lanes'
descramblers start from 0xFFFF at a lock and are in step with the source only from the next SR, so
symbols before it would give wrong pixels and could carry a wrong MSA. The SR itself leads to HEADER. With
scrambling off, content is taken from the first BS.

Lane 0's receiver alone gives the line events to the unpacker: line start (BE), line end and vertical
blanking. Each receiver's pixel byte flop holds the data byte in a cycle in which that lane is in
ACTIVE with a data symbol, and 0 otherwise. The unpacker steps on lane 0's data symbols, so a lane whose
framing differs after an undetected symbol error gives zero bytes until the next BS.

Pixel unpacking
---------------

Pixel i of a line comes from lane i mod L, where L is the lane count. Each lane's bytes are one bit
string, most significant bit first, in which every pixel takes 3 x bpc bits in the order R, G, B, most
significant bit first. The bits per component come from MISC0[7:5] of the accepted MSA.

=====  ==============  ================================  ==============================================
bpc    Bits per pixel  Component bits in the pixel word  Lane bytes that carry 4 pixels of that lane
=====  ==============  ================================  ==============================================
6      18              R [29:24], G [19:14], B [9:4]     9
8      24              R [29:22], G [19:12], B [9:2]     12
10     30              R [29:20], G [19:10], B [9:0]     15
=====  ==============  ================================  ==============================================

The unused low bits of each 10-bit field are 0. All active lanes receive the same number of bytes in the
same cycles, so they complete a pixel in the same cycle. The pixels that complete together, one from each
active lane, form a group. A shared bit level counts the bits received and not yet used. Each byte adds
8, and a pixel completes when the level reaches 3 x bpc. The level and the shift of the completing
pixel are kept one byte ahead in flops. Each lane keeps its last 29 bits, and the pixel is taken from
these bits and the new byte at that shift. The level restarts at 0 with every BE, so bits left over from
the previous line are dropped.

=====  ===========================  =========================================================
L      Group                        Entries
=====  ===========================  =========================================================
1      pixel i from lane 0          pixels 2k and 2k + 1 form one entry, written when the
                                    second pixel completes
2      pixels 2g and 2g + 1         one entry (lane 0, lane 1)
4      pixels 4g to 4g + 3          entry (lane 0, lane 1), then (lane 2, lane 3) one cycle
                                    later
=====  ===========================  =========================================================

A pixel completes at most every second byte, so one entry per cycle is enough for every format. The
largest entry rate, in entries per released symbol time, is 4L / (3 x bpc).

=====  ==========  ==========  ==========
L      6 bpc       8 bpc       10 bpc
=====  ==========  ==========  ==========
1      0.22        0.17        0.13
2      0.44        0.33        0.27
4      0.89        0.67        0.53
=====  ==========  ==========  ==========

Exactly Hwidth pixels are emitted per line. Pixels past Hwidth and the padding bytes are dropped. A line
with an odd Hwidth ends with an entry of one pixel, whose [59:30] is 0 and whose flag [3] is 0. A line cut
short by BS ends with the last pixel whose bits all arrived. No pixels are emitted before the first MSA
is accepted, while the accepted MSA has an unsupported format, or on a line that starts while either
holds.

Each new entry waits in a hold register until the next entry is formed or the line ends, because only
then is it known whether it carries the line end flag. An entry whose pixels complete the line is
written in the next cycle. When a line end and a new entry arrive in the same cycle, the flag goes to
the new entry. Line start marks the first entry after BE, and frame start marks the first entry
written after the last received line whose VB-ID bit 0 was 1. So when the lock is lost after such a line
and the relock lands inside the frame, the first line after the relock carries frame start, and when the
frame's first active line emits no entry (no MSA yet, an unsupported format, a damaged BE or a cut line),
the flag goes to the next line that emits one. From a data symbol on sym_data, a pixel reaches the hold
register four cycles later at the earliest.

MSA parser
----------

The parser watches lane 0's symbols while its receiver is in BLANK. A packet starts with two SS symbols
in a row. It is accepted at SE if exactly 24 data bytes came between the second SS and SE and none had
sym_err. A packet with another length, an errored byte or another control symbol inside is dropped, and
the previous MSA stays in use. Bytes collect in a 24-byte staging register, and all fields are taken
from it in the cycle of SE, so every MSA register changes in the same cycle.

======  =======  ==================  ======  =======  ==================
Bytes   Field    Register            Bytes   Field    Register
======  =======  ==================  ======  =======  ==================
0-2     Mvid     MSA_MVID            13-14   VSP/VSW  MSA_VSYNC
3-4     Htotal   MSA_HTOTAL          15-16   Hwidth   MSA_HWIDTH
5-6     Vtotal   MSA_VTOTAL          17-18   Vheight  MSA_VHEIGHT
7-8     Hstart   MSA_HSTART          19-21   Nvid     MSA_NVID
9-10    Vstart   MSA_VSTART          22      MISC0    MSA_MISC [7:0]
11-12   HSP/HSW  MSA_HSYNC           23      MISC1    MSA_MISC [15:8]
======  =======  ==================  ======  =======  ==================

Fields are big-endian. Acceptance sets msa_valid and IRQ_STATUS bit 4. MISC0[7:5] of 0, 1 or 2 selects
6, 8 or 10 bpc. Any other code sets the format error status and IRQ_STATUS bit 5, and the status stays
until an MSA with a supported code is accepted. The field flops have no reset, so the MSA registers read
0 until the first MSA after a core reset is accepted.

Pixel FIFO
----------

The FIFO holds 512 entries in the four banks. Entry k is word k / 4 of bank k mod 4. A word holds the two
pixels in [59:0] and the flags in [63:60], in the order of pix_data and pix_flags. The write and read
pointers are 10 bits, and the top bit marks the wrap.

The banks stand about 77 um apart, so each one sits in a ``dprx_pixel_bank`` with its write enable,
address and data registered ahead of the macro and its read data registered after it. A write counts
the hold register's entry in the write pointer in its cycle, and the bank that the pointer selects is
written in the next. Reads compare against a second pointer that follows the write pointer one cycle
later, so an entry is read only once it is in its bank, two cycles after its write at the earliest. A
read is issued when the FIFO is not empty and the output stage has room for it (see below). The macro
gives the word in the next cycle, the register beside the bank takes it, and in the cycle after that a
multiplexer steered by the bank of that read passes it to the output stage, so a word arrives two cycles
after its read (read_pending, then read_valid). A read and a write never address the same word in one
cycle.

Entries are read once each and in order, one bank a cycle, and a bank is read only for its own entries,
because every macro read costs power. The j-th read of a bank after a core reset is therefore of word
j mod 128.

An entry that finds the FIFO full is not written and sets a discard flop. A read in the same cycle does
not change this, because it frees the word only at the clock edge. While the flop is set, every entry is
discarded except one that carries frame start ([60]) and finds room. That entry is written and clears the
flop. The overflow pulse to the registers is raised only by the entry that sets the flop, so IRQ_STATUS
bit 3 (also STATUS.pixel_overflow) is set once per discard. The scaler thus never receives a line or
frame joined to another, and the pacer treats the stored part of the interrupted line as described
below.

M/N pacer
---------

The pacer turns released symbol times into pixel credits at the rate Mvid / Nvid. An accumulator below
Nvid gains Mvid at every released symbol time. When it reaches Nvid it gives one credit and loses Nvid,
and when it reaches twice Nvid it gives two credits and loses twice Nvid. Mvid minus Nvid and Mvid minus
twice Nvid are formed once per accepted MSA, so each symbol time needs only three adders side by side.
With Mvid at twice Nvid or more, every symbol time gives two credits. The credits of a symbol time are
in the credit count two cycles later. Acceptance of an MSA clears the accumulator.

Credits are spent on the pixels of a line and on its blanking, whose length Htotal minus Hwidth is
formed once per accepted MSA (0 if Hwidth is the larger).

=======  ==============================================================================================
Phase    Behaviour
=======  ==============================================================================================
IDLE     Credits are dropped. An entry at the head of the output buffer starts FILL, or ACTIVE when the
         fill length is 0.
FILL     Credits are dropped. After the fill length in released symbol times ACTIVE follows.
ACTIVE   An entry of n pixels leaves only when n credits are held, and spends them. The entry that
         carries the line end flag starts BLANK. While the head is empty the credits gained are
         counted, and once they exceed the blanking length IDLE follows.
BLANK    Each credit counts one blank position, at most two per cycle. After the blanking length,
         counted from the line end, the next line starts ACTIVE if an entry waits, and IDLE follows
         otherwise. Credits left over carry into that line.
=======  ==============================================================================================

Each line therefore takes Htotal pixel times, its active part at the stream rate and its blanking
counted out. The line stays tied to the received lines because the source also sends one line every
Htotal pixel times. Lines of vertical blanking bring no entries, so after a vertical blanking of at
least the minimum derived below the pacer is IDLE and the next frame starts from zero credits.

The time from a BE's release to its line's first entry at the head is not the same for every line. The
partitions hand on whole 508-symbol blocks at one symbol a cycle (:doc:`fec`), so with r releases a cycle
a BE near the start of its block waits up to 508 / r - 508 cycles longer than one at its end. This spread
is 157 cycles at HBR3 (r = 0.764). A line that started from IDLE as soon as its entry reached the head
would fix the line period to a short latency, and a later line with a longer one would find BLANK over
and its head empty. The pacer would fall to IDLE, and that line would start late by the difference, so
the line before it would take more than Htotal pixel times.

FILL removes this. The pacer counts the cycles without a released symbol time in every window of 508
cycles, which gives 508 (1 - r), and keeps the last count as the fill length. Waiting that many released
symbol times takes 508 / r - 508 cycles, the whole spread, so the first line of a frame starts no earlier
after its BE than any later line's entry arrives. Every later line then starts at the end of BLANK, with
its entries waiting. The fill length is 0 after a core reset until the first window ends, and 508 after
a window in which the link was stopped, because FILL only counts released symbol times.

A frame's first line thus starts up to the spread plus the fill length after its BE, 2 x 508 (1 - r)
symbol times, while the next frame's first entry can reach the head almost at once. The vertical
blanking must cover the difference, about 1,017 - 1,008 r symbol times once the pipeline's few cycles
are added, so that the last line's BLANK has ended and the pacer is IDLE when the next frame's first
entry waits. This minimum vertical blanking is 863 symbol times at RBR, 761 at HBR, 504 at HBR2 and 247
at HBR3. Every video format's vertical blanking is far longer, since it spans at least three lines. With
a shorter one the first line starts without FILL and can run out of entries where its data crosses into
the next 508-symbol block. The pacer then falls to IDLE and restarts the line through FILL, so the line
leaves late but no data is lost.

However long the blanking, the FIFO holds only the entries that arrive between a line's first entry and
its start, and those that the link delivers ahead of the stream rate within a line, which is one transfer
unit when the source spreads the line over its active time. A line starts at most twice the spread after
its first entry arrives, which is 2 x (508 - 508 r) symbol times of the stream, or 240 x Mvid / Nvid
pixels at HBR3 (176 pixels at 3840x2160 and 60 Hz). Credits pile up only while the scaler holds pix_ready
at 0 or while a line waits for data for no longer than its blanking, and the count saturates at 1023. In
normal traffic the entry after a line end is always a line start. Entries leave only against released
symbol times, so while the link is stopped the FIFO keeps what it holds.

Three cases depart from this pattern:

* A line cut short, by a lock loss or by BS before Hwidth pixels, still gets only the blanking length.
  After a lock loss the link resumes at a marker, which starts a blanking, so the next line arrives one
  blanking later and does not wait behind the rest of the old line's positions.
* After an overflow the last stored entry has no line end. Once it has left, the head stays empty until
  the next frame start, and the pacer drops to IDLE after the blanking length, so the new frame leaves at
  the stream rate. If the scaler held pix_ready at 0 so long that the frame start is written before the
  stored part has left, the two join into one paced line that uses the credits saved during the stall.
* A pacer slower than the source, for example by an Mvid rounded down, would fall behind by that
  fraction of Htotal on every line. The line start latency check below stops the lag.

Line start latency
~~~~~~~~~~~~~~~~~~

Lines that are late are found by how long their first entry waited. The pixel FIFO reports each line
start that it stores. A line that keeps to the received lines leaves the head at most twice the fill
length after it is stored (see FILL), and the transfer unit in which a line's first pixels arrive adds
up to 64 symbol times. A line start that the FIFO stores while it holds no other line start is timed:
an 11-bit count is loaded with twice the fill length plus 64 and counts released symbol times down to 0.
That line start is the oldest in the FIFO, so the next one to leave the head is the timed one. If the
count has reached 0 when it leaves, the line has fallen behind, and the late flag is set; otherwise it
is cleared. While the late flag is set, BLANK ends as soon as two or fewer positions are left, so the
next line starts up to two pixel times earlier. The flag changes only when a timed line start leaves.
Stores and departures reach this logic through flops, a cycle late, so that pix_ready drives only one
more flop. The limit is 304 symbol times at HBR3 (fill length 120).

Only lines longer than their own latency are timed, since a line start stored while the one before it
still waits is not. At the limit that is about 370 symbol times at HBR3 (the limit and one transfer
unit), far below the lines of any video format (5,955 symbol times at 3840x2160 and 60 Hz with reduced
blanking). A line start that is not timed leaves the flag as it is, so a pacer whose lag has grown past
a line's length keeps shortening its blanking until its lines are timed again.

The correction is at most two pixel times a line. A pacer slower than the source by less than 2 /
Htotal, which covers Mvid rounded down by less than 1 at Nvid 32,768 on any line of fewer than 65,536
symbol times, therefore stays at the limit instead of falling further behind. At 3840x2160 and 24 Hz on
HBR3, Mvid 12,014 for 12,014.93 leaves the pacer 0.43 pixel times a line slow. Without the correction
the lag would reach the FIFO's 1,024 pixels near line 2,000 of a frame. With it, the line starts reach
the limit after about 160 lines and stay there. At the limit a line start waits 304 symbol times, in
which about 56 entries (112 pixels) arrive behind it, against the FIFO's 512. These figures are
calculated from the rates. The reference model's pacer has run the 2,160 active lines of such a frame
back to back, with one symbol time released in every cycle, so that the fill length is 0 and the limit
64 symbol times (model test ``test_pacer_keeps_a_4k24_frame_with_mvid_rounded_down_to_the_received_lines``):
every line start leaves 5 to 64 cycles after its store, and at most 172 entries wait. The same run
without the correction ends at 2,521 cycles and 623 entries, past the FIFO's 512. The RTL has not run
a whole frame. The bench's lag case shows
the limit at work within a frame of 120 lines (see :doc:`verification_top`). A pacer faster than the source needs no correction: once its BLANK ends
before the next line's first entry has arrived, it falls to IDLE, and that line starts after FILL, at
the latency of a frame's first line, so its line period is longer by up to the spread.

A worked example has four lanes at 8 bpc, Hwidth 96, Htotal 120, Mvid 3 and Nvid 4. Mvid minus Nvid is
-1 and Mvid minus twice Nvid is -5.

=============  ==================  =======
Symbol time    Accumulator after   Credits
=============  ==================  =======
1              0 + 3 = 3           0
2              3 - 1 = 2           1
3              2 - 1 = 1           1
4              1 - 1 = 0           1
=============  ==================  =======

Four symbol times give three pixel credits. An entry of two pixels needs two, so the 48 entries of a
line leave over 128 symbol times. BLANK then counts the remaining 24 positions in 32 symbol times, and
the next line starts 160 symbol times after the previous one, which is the line period of the stream
(Htotal x Nvid / Mvid). The link delivers the line's 72 bytes per lane in fewer symbol times, so the FIFO
holds part of a line and empties again in the blanking.

Output stage
------------

Every read lands in one of three buffer slots, chosen by a write select flop. The head of the buffer is
the oldest slot, or, when the buffer is empty, the arriving word itself. The pacer judges the head's
flags, and the head moves into the output flops when the pacer permits and the flops load. An entry read
in cycle t arrives in cycle t + 2 and can be on the pins in cycle t + 3.

A read is issued only if its entry will find a slot when nothing leaves meanwhile, that is, when the
buffer count plus the two reads that can be on their way (read_pending and read_valid) is at most 2.
This decision uses flops alone, so pix_ready never reaches the banks. A slot is freed three cycles
before a read issued in its place arrives, so three slots are needed, and with pix_ready held at 1 and
the pacer permitting, reads, arrivals and departures all run once per cycle.

pix_valid, pix_data and pix_flags are flops at the pins. They load when pix_ready is 1 or pix_valid is
0. pix_valid then takes the pacer's permit for the head, and pix_data and pix_flags take the head.

==============================================  ===========
Latency through the FIFO (pix_ready at 1)       Earliest
==============================================  ===========
FIFO write in cycle w to its first read         w + 2
read in cycle t to the entry on pix_*           t + 3
FIFO write in cycle w to the entry on pix_*     w + 5
==============================================  ===========

The last row holds when the entry finds the FIFO and the buffer empty and the pacer in ACTIVE with the
credits for it. The three figures follow from the RTL and were also measured, in a simulation of the top
bench with a probe on the FIFO's write and read and a one-lane stream whose Mvid is twice its pixel
rate, so that entries arrive at an empty FIFO. pix_ready arrives 470 ps into the
cycle and drives the load enable of the output flops through a buffer tree, one OR with the inverted
pix_valid and the load multiplexer. It also selects the pacer's precomputed next credit count, phase
and blanking count, and steps the buffer's read select and count.

The macro's output arrives 218 ps after the clock on the typical view and goes only to the read data
register beside its bank. From there the word crosses up to about 150 um of wire and passes the bank
multiplexer and at most two more multiplexers before a slot or an output flop.

APB access path
---------------

Every register access crosses into core_clk by a four-phase handshake. The slave captures the word
address, the write flag and pwdata[5:0] when a transfer starts and raises the request. The core domain
synchronizes the request and performs the access in the cycle in which the synchronized request rises.
In the same cycle the read data is captured, and the acknowledge rises in the next. The slave
synchronizes the acknowledge, completes the transfer, and drops the request. A new request waits until
the acknowledge is seen low. The response stays unchanged from the acknowledge until the request is seen
low, a core reset included, because the acknowledge falls only with the synchronized request.

A transfer starts in its setup phase. The first transfer after an APB reset may also start in its
access phase, so that one whose setup phase fell in the last cycle of the reset is still served.
Addresses with bits [11:8] not zero, or outside the map, are refused without a handshake, and bits [1:0]
are ignored. The access phase of each kind of transfer is given in :doc:`interface` (APB).

These counts hold for any phase between the clocks, because the core domain answers within four
core_clk cycles, well inside one apb_clk cycle. A write takes effect in core_clk about three core cycles
after the setup phase ends. apb_prdata is loaded when a transfer completes, with the read data or with 0
for a write, an error or a refusal, and holds until the next completion.

Where requests meet
-------------------

The APB slave serializes accesses, so two register accesses never meet. The other cases are these.

==============================================================  ==============================================
Case                                                            Outcome
==============================================================  ==============================================
counter event and a write to that counter in one cycle          the write wins, the counter reads 0 and the
                                                                event is not counted
IRQ_STATUS bit set and a write of 1 to it in one cycle          the set wins and the bit stays 1
read of a counter, status or IRQ_STATUS in the cycle of an      the read returns the value before the event,
event                                                           and the next read sees it
STATUS.pixel_overflow and IRQ_STATUS bit 3                      one flop, set and cleared together
MSA accepted between reads of two MSA registers                 each read returns a whole register, old or
                                                                new, and IRQ_STATUS bit 4 shows that a new
                                                                MSA was accepted
write to CTRL lane count that changes the active lanes          SEARCH in the next cycle, and IRQ_STATUS bit
                                                                0 is set if the deskew was locked
write to CTRL lane count with the same active lanes (2 and 3)   nothing happens
write to CTRL fec_en or scramble_en                             the new value reaches all four partitions in
                                                                the cycle after the write, and the partitions
                                                                apply fec_en at a block boundary
FIFO write while full and a read in the same cycle              the entry is discarded, and so is every
                                                                later entry up to the next frame start that
                                                                finds room
line end and a new entry in the same cycle                      the new entry carries the line end flag
deskew lock lost during a line                                  the line ends with the last complete pixel
==============================================================  ==============================================

Resets
------

Each reset can be asserted alone. The reset synchronizers of core_rst_n and apb_rst_n assert at once and
release on the second edge of their clock, and test_mode bypasses them. The link resets reach only the
partitions.

==============  ===============================================  ===========================================
Reset           Effect at the top                                First access after it ends
==============  ===============================================  ===========================================
core_rst_n      Deskew in SEARCH and every receiver in HUNT.     A transfer whose setup phase starts in the
                Unpacker, FIFO pointers, pacer and output        first apb_clk cycle after core_rst_n rises
                stage cleared and pix_valid 0. Registers and     is refused with apb_pslverr = 1 and
                counters at their reset values and the MSA       apb_prdata = 0. From the second cycle on,
                invalid. Transfers are refused.                  transfers reach the registers.
apb_rst_n       APB slave cleared, apb_pready, apb_pslverr,      A transfer whose setup phase is the first
                apb_prdata and irq 0. The core domain keeps      cycle after apb_rst_n rises is served, in 5
                running, and pixels keep flowing.                access cycles.
link_rst_n i    Lane i's fifo_fault rises, so the deskew drops   The deskew relocks at the first marker
(active lane)   lock (IRQ_STATUS bit 0) and the line in          that all active lanes show after the lane
                progress ends. STATUS shows the fault.           realigns, and the fault clears then.
link_rst_n i    Ignored.                                         Ignored.
(inactive)
==============  ===============================================  ===========================================

The first apb_clk cycle after a reset rises is the cycle that begins at the first apb_clk edge after the
rise. The slave synchronizes the core_rst_n port itself rather than the core domain's synchronized copy,
so the first transfer after a core reset of at least two apb_clk periods has the outcome given above
whatever the phase between the clocks. A shorter pulse may go unseen by the slave, which then serves
the transfer, since the core domain is already out of reset when the request reaches it. It may also
reach the slave a cycle late, which then refuses a write that the registers have already taken.

A core reset short enough that the slave never sees it can still meet a pending request. The core domain
then answers a request that was raised before its reset and not yet answered with an error, and performs
nothing. A flag set by the reset and cleared when the request is seen low marks such a request, and the
slave completes it with apb_pslverr = 1 and apb_prdata = 0. A request already answered keeps its
acknowledge and response through the reset, so the slave completes it either with the answered value or,
once it sees the reset, with apb_pslverr = 1 and apb_prdata = 0, and never with a mix of the two.

An APB reset during a transfer ends it. A write whose request reached the core domain is performed
once, otherwise it is not performed. After the reset the slave raises no request until the acknowledge
of the last one is seen low.
