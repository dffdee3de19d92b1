Top-level verification
======================

The top testbench ``tb/top/dprx_tb.sv`` drives the four PHY lanes, the pixel port and the APB port of
``dprx`` and checks every pixel entry against the reference model. The design stands once, as ``dut``,
with its default parameters, and the lane partitions are simulated as their RTL. The bench sees the
design only at its ports. Each run reads one case (the review run its cases in turn), written by
``tests/cases/top_generate.py`` with the stream builder and the receiver of ``model/``, and ends with
``BENCH PASS`` or with ``BENCH FAIL`` and the reason. The runs are the ``plusargs`` entries of
``designs/dprx.json``, and ``signoff run signoff/dprx.toml --only design,bench`` builds the bench with
Verilator and runs them all.

Bench
-----

Clocks are generated from absolute edge times, so a period that is not a whole number of picoseconds
keeps its mean exactly. core_clk takes the period from ``+period_ns``, apb_clk runs at 10 ns, and the
link clocks run at 2469.1 ps with phases of 0, 0.37, 0.81 and 1.53 ns, so that the lanes are not in step
with each other or with the core. Only the saturating run and the error run change the link period.

Each lane drives its own list of 20-bit link words, one a link_clk cycle, together with its link reset.
The lists carry each lane's skew and bit offset. A burst record makes every lane send one word a given
number of times before a given word of its list, which keeps long runs of one word out of the file. After
its last word a lane sends a word of two D21.5 code groups, which holds no comma, for eight more cycles,
and then its clock stops, so that a finished stream leaves no traffic behind that would move a counter.

The bench resets every domain, releases the link and APB resets before the core reset, writes CTRL and
starts the lanes. Marks in the case tie an action to a link word of lane 0: a CTRL write, a counter
clear (every counter written and IRQ_STATUS written with 0x3F), or an action of the run. The 17 writes
of a clear take about 1 us, so a case places the events it counts at least 1,000 symbols after the
mark. At the end the bench waits for every expected entry, watches the port for 400 more cycles, and
compares the registers that the case lists.

Checks in every run
~~~~~~~~~~~~~~~~~~~

========================================  ====================================================================
Check                                     Rule
========================================  ====================================================================
pixel entries                             every transfer (pix_valid and pix_ready) equals the next expected
                                          entry in all 64 bits, including [59:30] = 0 without flag [3]
no loss, no repeat                        an entry after the last expected one fails, and so does a run that
                                          ends with entries missing
hold                                      pix_valid, pix_data and pix_flags stay unchanged while pix_ready is 0
core reset                                pix_valid is 0 from the second core_clk edge of a core reset on
APB reset                                 apb_pready and irq are 0 from the second apb_clk edge of an APB
                                          reset on
APB timing                                an access that ends without PSLVERR takes 5 to 8 apb_clk cycles,
                                          setup phase included
end of run                                registers listed by the case, with a mask where the stream leaves
                                          bits free
watchdog                                  twice the stream's duration plus 120 us of simulated time
========================================  ====================================================================

Disturbances
~~~~~~~~~~~~

A run that disturbs the traffic on purpose opens a window in the checker. Inside it, an entry that is
not the next expected one is searched for further down the expected list, and the entries passed over
count as lost. An entry found nowhere counts as unmatched, because after a realignment the descrambler
runs out of step until the next SR and a line can come out with wrong data. Each window has its own
limits for lost and unmatched entries. It closes after 16 entries in order that follow the first loss,
or where the run says. Outside a window both count as failures. Pixel values are random per frame, so
that an entry matches one place in the list only.

Injected errors never change the expected entries. The generator checks that corrected codewords give
back the sent pixels and that uncorrectable ones lie in blanking, so a wrong correction or a missed
one shows as a pixel or counter mismatch. MSA timing fields carry values with many bits set. By the
register records of the top case files, every bit of the MSA registers is seen at 0 and every bit of
MSA_MVID at 1 (review case wide_mn), but these bits are never seen at 1: MSA_NVID bits 10, 12, 14, 18,
20 and 22; MSA_HTOTAL bits 0, 11 and 13 to 15; MSA_VTOTAL and MSA_VHEIGHT bits 7 to 15; MSA_HSTART
bits 10 to 15; MSA_VSTART bits 9 to 15; MSA_HSYNC and MSA_VSYNC bits 7 to 14; MSA_HWIDTH bits 0 to 3
and 12 to 15; MSA_MISC bits 0 to 4, 6 and 7 (MISC0). A fault that holds one of these bits at 0 on its
way to the register is not caught by a register check.

Runs
----

=============  ====================================================  ==================================================  ===============================
Run            Drives                                                Checks                                              Figure
=============  ====================================================  ==================================================  ===============================
workload       HBR3, 4 lanes, FEC on, scrambled, 8 bpc, 5 frames of  every entry; after a clear, the counters as the     ``traffic_start_ns`` and
               4 lines of 48 pixels with their MSA, skews of 0 to 3  model gives (10 corrected codewords a lane),        ``traffic_end_ns``, the first
               symbols and bit offsets; one or two corrected errors  STATUS 0x3F, IRQ_STATUS new MSA only, the MSA       and last entry, for the power
               in pixel bytes of every codeword after the clear,     registers                                           window
               some in parity
saturate       link clocks at twice the core period, so each lane    every entry; the latency from lane 0's link word    ``lane_symbols_per_cycle``
               offers one symbol a core cycle; 4 lanes, FEC on,      of a line's BE to its line-start entry stays
               lines of 250 symbols, Mvid = Nvid; corrected errors   within 2 cycles over the window; counters (12
               in every codeword after the clear                     corrected codewords a lane); STATUS; MSA
                                                                     registers; lock never lost
lanes          a 1-lane link, then a CTRL switch to 2 lanes with a   every entry of both links; STATUS of the active
               new stream; idle lanes held in link reset, then       lanes and lock
               carrying random bits and idle streams at random
               offsets in mid-traffic
formats        1, 2 and 4 lanes in turn, each with 6, 8 and 10 bpc   every entry; the unsupported frame emits none;
               frames (odd widths, TU fill from 20 to 63 symbols, a  IRQ_STATUS new MSA and format error
               TU cut by BS); plain and FEC, scrambled and not; one
               MSA with MISC0[7:5] = 3; each new lane count starts
               with its lanes 8 link cycles in link reset, as after
               training
pacing         4 lanes, 6 bpc, lines of 480 pixels; a frame at       every entry; the duration of each line and of each  \-
               Mvid/Nvid 0.9 with Htotal 600, then one at 1.5 with   blanking against the credits (see below); lock
               Htotal 1000                                           never lost
ready          4 lanes, 6 bpc, FEC on, Mvid/Nvid 2; pix_ready        every entry, hold rule; at least 128 entries back   \-
               toggling every cycle for two lines, random at 50%     to back after the stall; lock never lost
               for two, low for 400 cycles, then random at 80%
resets         4 lanes, FEC off, a frame a part; an APB reset; a     APB reset: the access in its first cycle after      \-
               400 ns link reset of lane 2 inside an active line; a  release is served, CTRL and IRQ_MASK kept, irq
               core reset during a waiting APB read                  returns. Link reset: STATUS shows the fault and no
                                                                     lock right after, then relock; at most 600 entries
                                                                     lost and 48 unmatched. Core reset: the waiting
                                                                     read, reads during the reset and the read in the
                                                                     first cycle after it give PSLVERR and 0; CTRL and
                                                                     IRQ_MASK reset; the first entry afterwards is a
                                                                     frame start
apb            reset values of all registers; six transfers back to  access phases of 4 cycles after an idle cycle and   \-
               back; writes to CTRL and IRQ_MASK; writes to          5 back to back; counters equal the model's events
               read-only registers; 10 unmapped addresses; errors    after the clear (3 and 2 corrected codewords, 2
               injected in blanking: single and double symbol        and 2 uncorrectable, 2 code errors, disparity
               errors, three parity errors, an invalid 6b block,     errors); STATUS and IRQ_STATUS with overflow; irq
               D.8 with the alternate 7 block, a symbol of the       for each bit alone under IRQ_MASK; W1C bit by bit;
               wrong disparity; pix_ready low over a frame of 768    counters clear on a write; PSLVERR and 0 during
               entries; a core reset at the end                      and right after a core reset
fec_switch     FEC off, on in blanking, off again inside an active   every entry across both switches; all 16 counters
               line, with the CTRL writes inside the right block     0, no lock lost, FEC or line error after the
                                                                     switch on
skew           FEC off; lane skews of 0, 16, 5 and 9 symbols; lane   slip: lock lost and regained, no entry lost. Clock
               3 slips 13 bits deep in a blank frame; later the      loss: STATUS shows the FIFO faults of lanes 0, 2
               link of lane 1 stops for 300 ns inside an active      and 3 and no lock, then relock; at most 600
               line while its words run on                           entries lost and 72 unmatched. STATUS and
                                                                     IRQ_STATUS at the end
errors         link clocks at twice the core period; 4 lanes, FEC    every entry, so the lock fell on each SR, the
               off, 8 bpc; a lock on an SR of negative disparity;    strays and the errored MSA changed nothing and the
               five stray control symbols (SS, SE, FE, K28.4,        clean MSA was accepted; CODE_ERRORS 0xFFFF on
               K28.6) in active lines; an MSA with a code error in   every lane; the other counters, STATUS, IRQ_STATUS
               the high byte of Hwidth that claims the next frame's  and MSA registers as the model gives
               width, then that frame with a clean MSA; 66,048 code
               groups of all ones on every lane; a retrain and a
               lock on an SR of positive disparity
review         the review cases below in turn, each from its own     each case as its table gives; a case that fails     \-
               reset of every domain and its own case file           ends there and the next one starts, and the run
                                                                     fails if any case failed
=============  ====================================================  ==================================================  ===============================

Throughput figure
~~~~~~~~~~~~~~~~~

In the saturating run every lane is written two symbols a link cycle and the link cycle is two core
cycles, so each lane offers exactly one symbol a core cycle. The window runs from the BE of line 2 to
the BE of line 10, which is 1,018 link cycles and 2,036 core cycles. Two lines take 509 releases with FEC
framing and the BE changes its place in the link word, so the pattern repeats every four lines and the
window spans a whole number of them.

The releases themselves are not seen at the ports. They are derived from the symbols offered over the
window: when nothing is lost every offered symbol is released once, and the only difference is the
change of FIFO level between the ends of the window. That change shows as a change of latency from the
link word of a line's BE to the transfer of its line-start entry, because every other stage has a fixed
delay in a steady state. The figure is therefore (offered symbols - latency growth) / window cycles,
the run fails if the latency moves by more than 2 cycles either way, and any lost symbol fails the
pixel check or shows in STATUS.

Pacing bounds
~~~~~~~~~~~~~

Releases happen at the link rate r = 2 x core period / link period (0.7642 symbols a core cycle), and
the release count over a window differs from r times its length by at most J = 10 symbols (the FIFO
level swing). With m = Mvid/Nvid, a line whose first entry leaves at one cycle and whose line-end entry
at a later one needs n = Hwidth minus the pixels of the first entry credits in between, so its duration
lies between ((n - 3) / m - J) / r and ((n + 3) / m + J) / r + 2 cycles. The blanking from a line end to
the next line start needs Htotal - Hwidth positions and the first entry's pixels, and is held to the
same bounds with 3 cycles of slack above. The streams set Htotal above the line's credits, so the next
line always waits for the pacer and both bounds apply.

Back-to-back APB transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The apb run sends six register transfers with no idle cycle between them (reads of ID and CTRL, then a
write and a read of IRQ_MASK twice), each setup phase in the cycle after the previous apb_pready. The
request of each one must wait until the acknowledge of the last one is seen low, so the access phase takes
exactly 4 cycles for the first transfer and exactly 5 for the others, as :doc:`interface` gives them. A
slave that dropped its request before the transfer completed would answer the later ones in 4.

Error run
~~~~~~~~~

The error run is built from two streams. The first starts with four blank lines that begin with BS,
spaced 64 or more symbols apart, and then an SR. Every lane's aligner locks on the fourth BS and writes
nothing before the cycle after its lock, so the SR is the first marker that each FIFO holds and the
deskew must lock on it. The generator picks the spacing so that the SR goes out in its negative-disparity
form, and it checks that a lock one marker later would give other entries, since the receivers would then
wait for the next SR. The second stream follows a retrain of 8 link words, which swallows its first BS,
and ends its lead with an SR of positive disparity in the same way.

The first frame carries five control symbols that have no meaning inside active data, each after a few
pixel bytes of one line on every lane. The blank symbol before BE makes room for them, so lines and
markers keep their places. The generator checks that the model gives the same entries with and without
them. The second frame's MSA describes the third frame (Hwidth 40 against 48) and has a code error in the
high byte of Hwidth on lane 0, with an even number of bytes after it up to SE. The receiver must drop it
and keep the first MSA, and it must then accept the third frame's clean MSA. The generator checks that
accepting the errored MSA would change the entries.

A counter saturates only after 65,535 events, and each lane gives at most one code error a core cycle.
The run therefore sends 66,048 code groups of all ones (invalid in both disparities and free of commas) on
every lane in the blanking after the third frame, with the link clocks at twice the core period so that
each lane offers one symbol a core cycle. The burst takes about 62 us of the run's 69 us, and the case file
holds it as one burst record. CODE_ERRORS must read 0xFFFF on every lane at the end, and the disparity
counters take the values that the model gives for the symbols around the burst.

Review cases
~~~~~~~~~~~~

The cases that came out of the design review (:doc:`design_review`), the later cases that probe the
deskew and the marker logic, three on the pixel output and one on the range of Mvid and Nvid share
the run ``review``, because the bench holds at most twelve runs. Each case reads its own case file and
can also run alone with ``+test=NAME``.
All run at HBR3 with four lanes, and all but pm_hunt and neutral_lock with FEC off.

============  ==================================================  ==========================================================
Case          Drives                                              Checks
============  ==================================================  ==========================================================
blanking      6 bpc, Hwidth 192 and Htotal 1,242 (1,050 blank     every entry, no overflow in STATUS or IRQ_STATUS; each
              positions, above the 1,024 pixels of the FIFO),     line's duration against its credits; from each line start
              Mvid/Nvid 1.5; two frames of 4 lines, each after 4  to the next inside a frame, Htotal within the pacing
              vertical blanking lines                             bounds; every line start, the first after vertical
                                                                  blanking included, within a fixed span after lane 0 sends
                                                                  its BE
block_skew    8 bpc, 160-symbol lines; lanes 0, 3, 6 and 9        every entry after the first lock and after each relock,
              symbols late; link resets of lanes 3, 0 and 2 in    none lost; STATUS after each relock shows every lane
              vertical blanking, each followed by the part's SR   aligned, lock and no FIFO fault; no lock loss after the
              and 4 active lines                                  last relock
enhanced      enhanced framing (BS BF BF BS, SR BF BF SR); lanes  every entry after each relock, none lost; STATUS and
              0, 2, 4 and 6 symbols late; five link resets of     IRQ_STATUS as in block_skew
              lane 0 whose fourth comma afterwards is in turn
              the first and the closing BS of a sequence
overflow      8 bpc, three frames of 8 lines of 128 entries;      the entries stored at the stall (512 to 516, the FIFO and
              pix_ready low from the second line of the second    the output stage) leave in order, then the stream resumes
              frame until its last line, with IRQ_MASK bit 3 set  exactly at the next frame start and the third frame
                                                                  follows whole; STATUS.pixel_overflow 0 before the stall,
                                                                  then 1 with irq high; IRQ_STATUS bit 3 at the end
pm_hunt       FEC on, scrambled, 8 bpc, six parts of 3 lines;     no entry wrong; entries of the first three parts may be
              lane 2's copy of the first PM after the lock        lost and every later one arrives in order; IRQ_STATUS
              damaged, so that its hunt misses the block that     lock lost; STATUS locked at the end
              holds the first SR
slip_relock   enhanced framing, scrambling off, 128-symbol        lock lost and regained after the slip; at most the first
              lines; lane 3 slips inside a blank line's           active line of the frame lost, none wrong, every later
              sequence so that its aligner moves on the opening   entry in order
              BS of the first active line, sent first in its
              pair
bf_disparity  enhanced framing, 128-symbol lines; lane 2's        every entry in order, IRQ_STATUS without lock lost, so no
              sequences sent first in their pair, with lines in   sequence on lane 2 went unmarked
              a row whose second BF is sent in its RD+ form
full_rate     6 bpc, Hwidth 3,600 (1,800 entries a line),         after the stall, pix_valid is 1 in every cycle of a
              Mvid/Nvid 1.75; pix_ready low for 450 cycles from   window of 800 cycles from the first transfer, with no
              the first transfer of line 1, which fills the FIFO  line end inside it; every entry; no overflow; prints the
              to about 420 entries and piles up about 590         count of entries in a row
              credits
rounding      3840x2160 at 24 Hz on HBR3: 8 bpc, Htotal 5,500,    every entry, so none lost or repeated; no overflow in
              15,000 symbol times a line, 18 data symbols a       STATUS or IRQ_STATUS; each line's duration against its
              transfer unit, Mvid 12,014 for 12,014.93 at Nvid    credits; from each line start to the next, Htotal within
              32,768, MSA as the CTA timing gives; six active     the pacing bounds; every line start within the blanking
              lines after two vertical blanking lines of 600      case's span after lane 0 sends its BE; prints the lag of
              symbols                                             the line starts per line and over 2,159 lines
lag           8 bpc, Hwidth 96, Htotal 200, 397 symbol times a    every entry up to the reset and every entry of the second
              line, Mvid 64 at Nvid 128 (0.75% below the          frame, none lost or repeated; no overflow; in the second
              stream's rate), FEC off; pix_ready low and a core   frame each line's duration against its credits, Htotal
              reset in the first of two frames (24 and 120        between line starts within the pacing bounds, every line
              active lines)                                       start no later after its BE than the latency limit
                                                                  allows, the limit reached, and the last 40 line starts
                                                                  within a transfer unit and two corrections
neutral_lock  FEC on, scrambled, 8 bpc, two active lines after    every entry; DISPARITY_ERRORS and the other counters 0 on
              idle blanking with markers 127 symbols apart, so    every lane; IRQ_STATUS new MSA alone, without the line
              that every lock point meets the second PM first;    error bit; STATUS and MSA registers
              the block after it opens on every lane with two
              code groups neutral in both sub-blocks while the
              transmitter's disparity is positive
wide_mn       the pacing run's two frames with Mvid and Nvid      every entry; the duration of each line and of each
              near the top of their 24-bit range: Mvid 0xE665FF   blanking against the credits, as in pacing; lock never
              at Nvid 0xFFFFFF (0.9), then Mvid 0xFFFFFF at       lost; STATUS and MSA registers, MSA_MVID 0xFFFFFF
              Nvid 0xAAAAAA (1.5); FEC off, 6 bpc
============  ==================================================  ==========================================================

In pm_hunt the generator checks that every lock point in the lead meets the damaged PM first, that no
code group of lane 2 equals the PM code before the next PM, and that the model's output of lane 2 then
starts one block after the other lanes. The deskew must see the lanes' sym_valid differ and realign them.
It relocks at the next marker, the lanes hunt again and lose the block after it, and content resumes at
the first SR after that, so the lines of the first three parts may be lost. Without the lane step rule
lane 2 stays in HUNT until the next SR and its pixels come out as zero.

In slip_relock the generator follows the aligner's rules over lane 3's words to choose the slip (1 bit).
After it the aligner sees the closing BS of the sequence, the next sequence and the opening BS of the first
active line as four commas, with that BS first in its pair, so the first pair written at the new boundary
holds BF and the closing BS. The deskew relocks on the next line's markers and only the first active line
is lost. A closing BS marked there would lock lane 3 three symbols ahead of the others until the two
mismatches of the next line, and a second line would be lost.

In bf_disparity every sequence on lane 2 starts a pair, so the marker flag of its opening symbol looks
two symbols ahead for the second BF. A sequence that opens with BS in RD+ or SR in RD- sends that BF in
its RD+ form. Marker logic that missed this form would leave such a sequence unmarked on lane 2 alone, and
two of them in a row are two mismatches with no match between, which drops the lock.

In full_rate the pacer gains 1.34 credits a cycle (1.75 a symbol time) and spends 2 at full rate, so
the credits piled up in the stall end the full-rate run after about 900 cycles, which bounds the window.
A FIFO read takes three cycles to reach the pins, so an output stage of fewer than three entries misses
cycles. With the read issue limited to two entries in flight the run fails after 3 entries in a row.

The rounding case cuts the frame to six lines, because the pacer works line by line and a whole frame
would take about 43 million core cycles. Each line is 19,630 core cycles, which makes it the longest case
(about 3.4 s). The pacer runs 7.8 x 10^-5 slow, so each line starts about 1.5 cycles later after its BE
than the one before. The case measures this (1.46 cycles a line alone, 1.34 in the review run) by a
least-squares fit over the line starts and prints it with the lag that it would give over a frame of
2,160 lines without the pacer's line start latency check (881 and 812 pixels). Six lines stay far below
that check's limit, which this lag reaches after about 160 lines.

The lag case shows the check at work within a short frame. Its pacer is 0.75% slow (Mvid 64 at Nvid
128 for 200 pixels in 397 symbol times), 1.5 pixel times a line, with FEC off, so that the line start
latency carries no block spread. In the thirteenth active line of a first frame of 24 lines the bench
holds pix_ready at 0 for 1,300 cycles, so that line starts wait in the FIFO whatever the phase of the
clocks, and then resets the core; the rest of that frame is skipped, and the checks hold over the 120
lines of the second frame. Its line 0 starts from IDLE after the fill length, 753 cycles after lane 0
sends its BE in the review run. Every later line must start at most (f + 128 + 4 / m + J) / r + 4
cycles later than line 0 does, where f = 508 (1 - r) is the fill length and m = Mvid / Nvid: the
latency limit, one transfer unit by which line 0 may have been stored early in its own line, and one
line's lag and one correction above it. The latency must also come within 32 symbol times of the
limit, so that the correction is seen to act, and over the last 40 lines it must stay within (64 + 8 /
m + J) / r + 4 cycles, a transfer unit and two corrections. With the correction the latency stops at
1,063 cycles against a bound of 1,105. The pacer of run 020, which has no correction, fails the case at
line 91 (1,114 cycles against 1,109 when the case runs alone). The core reset catches a pacer that drops the reset of the latency check's pending count: the count
then keeps the line starts that the reset removed, no later line start is timed, and the case fails
(with the whole check's reset dropped by hand, line 55 starts 681 cycles after line 54 in the review
run, outside the pacing bounds). The sign-off mutant in that block (rtl/top/dprx_pacer.v, the reset
of ``start_left`` alone) survives it: ``start_left`` registers a departure, which cannot happen while
the core reset holds the output stage, so the flop is 0 from the second cycle of any reset, as its
reset would make it, and the mutant changes no port by this reasoning.

In neutral_lock the running disparity is unknown after the lock, and on every lane the block after the
hunt opens with D13.1 and D26.1, which leave it unknown. The third symbol, D27.0, is sent in its RD+
form. A decoder that took a neutral symbol as setting the disparity would check D27.0 against the
negative disparity of its reset and count a disparity error on each lane, which sets IRQ_STATUS bit 2.
The generator checks this condition on every lane with the model. The error falls in the idle
blanking before the first frame, so no entry changes and the case rests on the counters and IRQ_STATUS.

In wide_mn bit 23 of Mvid and of Nvid is 1 in both MSAs, so the pacer's accumulator and its sums work
at the full width of the fields. An MSA receiver that dropped bit 23 of Mvid would pace the first frame
at 0.4 and the second at 0.75 and read MSA_MVID as 0x7FFFFF; with bit 23 of the MSA's byte stage held at
0 the case fails, as only 960 of its 1,440 entries arrive.

A lock loss drops the blocks that the lanes' FEC path still holds, about two of them, so every link reset
in these cases comes at least two blocks after the last active line. A part with a link reset has 15
vertical blanking lines and carries its SR on the last of them, after the relock, so that its own active
lines are expected whole. In enhanced framing BF is K28.3, whose negative-disparity form is the PM code,
and the model refuses enhanced framing with FEC on.

The lanes hand their symbols on in whole 508-symbol blocks at one symbol a cycle, so a BE can leave a
lane up to 508 / r - 508 cycles (157 at HBR3) earlier or later than its place in the stream gives. The
blanking case allows that span, the FIFO swing J / r and 4 cycles between the latencies of its line
starts. The spacing of two line starts is held to ((Htotal -/+ 3) / m -/+ J) / r, with 3 cycles of slack
above, in the terms of the pacing bounds above.

Bank read check
---------------

A FIFO read of one bank with the reads of the others changes no port, since the bank multiplexer never
passes such a word, but every macro read costs power. :doc:`top` requires that a bank is read only for
its own entries. The main bench may not look inside the design, so ``tb/top/dprx_bank_check.sv`` binds
a checker to every fakeregfile_128x64 that acts only in the pixel FIFO banks (the macro keeps its name
when the sign-off mutant check flattens the design, and ``dprx_pixel_bank`` does not), and ``signoff/dprx.toml`` runs the top bench with
it as a second bench, on the workload and full_rate runs. The checker counts the reads of its bank from
the core reset and requires the j-th to be of word j mod 128, and it fails the run on the first read
that is not. The sign-off mutant with bank 3's read enable stuck at 1 (``dprx_pixel_fifo``,
bank_read_enable) fails it at the second read of bank 3, which is of word 0 again. A second bench counts
for the mutant and coverage checks but not at a release.

APB crossing bench
------------------

The handshake between ``dprx_apb`` and ``dprx_regs`` cannot be seen at the ports, and a zero-delay
simulation of the whole design shows only clean transfers there. ``tb/top/dprx_apb_crossing_tb.sv``
therefore instantiates the two modules with both reset synchronizers, wired as in ``dprx``, and watches
the request and response signals between them. The status and MSA inputs of the register file are tied
to fixed values (STATUS reads 0x53A, MSA_MVID 0x1777 and MSA_HWIDTH 1920), and no counter event is
driven. core_clk runs at 0.9434 ns and apb_clk at 10 ns, with their first edges 0.113 ns and 0.25 ns
after time zero.

Each case writes CTRL with one of eight values, leaves two idle cycles and then makes the swept transfer,
while one reset pulse is placed at an offset from the apb_clk edge that samples its setup phase. The
offsets run from -22 ns to +42 ns, which covers the cycle before the setup phase, the whole transfer and
the start of the next one. Every sweep runs once with each of its two pulse widths.

============  ======================================================  ===================  =========
Reset         Swept transfer                                          Pulse width          Step
============  ======================================================  ===================  =========
core_rst_n    read of CTRL, ID, STATUS, MSA_MVID or MSA_HWIDTH (CTRL  2.83 ns and 20.3 ns  0.0977 ns
              every second case)
core_rst_n    write of CTRL, followed by a read of CTRL after the     2.83 ns and 20.3 ns  0.2911 ns
              reset
apb_rst_n     write of CTRL or read of another register, followed at  3.7 ns and 16.3 ns   0.1937 ns
              once by a read of CTRL or of a third register
============  ======================================================  ===================  =========

The short core pulse lasts three core cycles and may fall between two apb_clk edges, so the slave can miss
it. The long one is just above the minimum width of two apb_clk periods (:doc:`interface`, APB) and
always covers two apb_clk edges. The master is taken to share apb_rst_n. It drops its
transfer at the first edge after an APB reset asserts and starts the next one in the same cycle, so a
setup phase is on the bus while the slave is still in reset.

======================  ==================================================================================
Check                   Rule
======================  ==================================================================================
response hold           response_data and response_error keep the value that they take at the core_clk
                        edge that raises acknowledge until request falls, also when core_rst_n is asserted
                        in between
request hold            request_word, request_write and request_wdata do not change while request or the
                        register file's synchronized copy of it is high
outcome                 every transfer ends with apb_pready, either with apb_pslverr = 0 and the register
                        value (0 for a write) or with apb_pslverr = 1 and apb_prdata = 0
CTRL after a core       a CTRL read gives the reset value 0x22 if core_rst_n fell before the request
reset                   rose, and otherwise the written value. After the reset CTRL holds the swept write
                        only if that write ended without apb_pslverr and its request rose after core_rst_n
                        fell, and reads 0x22 in every other case. Under the short pulse a write refused
                        after its request rose may also have been performed, and is counted
CTRL after an APB       CTRL holds the swept write if its request rose, and the value before it otherwise
reset
watchdog                40 apb_clk cycles a transfer and 2 ms for the run
======================  ==================================================================================

Both hold checks sample at every core_clk edge before the flops update, which gives the values that the
register file and the slave's flops see at that edge. The bench ends with ``BENCH PASS`` or prints one
``BENCH FAIL`` line for each failed check, with the time and the values, up to 20.

``make sim-apb-crossing`` runs ``tb/top/run_apb_crossing.sh``, which builds the bench with Verilator in
build/tb_apb_crossing and runs it in about 8 s. The script passes when the last line is ``BENCH PASS``,
no line holds ``BENCH FAIL``, and the bench reports at least 2,000 reads and 100 core resets asserted
while a response was held. It fails when the build fails, the run crashes or takes longer than 120 s, or
either count is missing. CI runs it as the apb-crossing step.

=============================================  ===========
Result on the current RTL                      Count
=============================================  ===========
reads checked                                  2,425
writes checked                                 2,864
core resets (with a request pending)           1,751 (820)
core resets while a response was held          768
APB resets (with a request pending)            662 (310)
writes refused after they were performed       10
failed checks                                  0
=============================================  ===========

The ten writes refused after they were performed all come from the 2.83 ns core pulse, below the minimum
width, where it spans the apb_clk edge at which the master drives the setup phase (asserted 0.07 ns to
2.7 ns before it). The slave samples the pulse there, so its own synchronized copy of core_rst_n is 0 for
the next apb_clk cycle only. The request rises at the next edge, the register file has left reset by then
and performs the write, and one edge later the slave refuses the transfer with apb_pslverr = 1. CTRL then
keeps the written value. No pulse of the minimum width or longer gives this outcome.

Case files
----------

``python3 tests/cases/top_generate.py [NAME ...]`` writes three files a case into ``tests/cases/top/``.
It stops with an error when the expected entries would depend on the marker that the deskew locks on,
on the block boundary at which the receiver starts hunting after FEC is switched on, or when an injected
error would reach a pixel.

===================  ======  ==========================================================================
File                 Digits  Contents
===================  ======  ==========================================================================
``NAME.link.hex``    24      one link cycle a line, lane 3 first; each lane has 24 bits: [20] link_rst_n,
                             [19:0] link_data
``NAME.pixels.hex``  16      expected entries in order: [63:60] pix_flags, [59:0] pix_data
``NAME.info.hex``    16      records: [63:56] kind, the rest as below
===================  ======  ==========================================================================

======  ============  ======================================================================================
Kind    Name          Fields
======  ============  ======================================================================================
0x01    words         [31:0] link words a lane
0x02    entries       [31:0] expected entries
0x03    ctrl          [31:0] CTRL written before the stream starts
0x04    mark          [55:48] mark, [31:0] link word of lane 0 (mark 1 clears the counters)
0x05    line          [55:32] first entry of a line, [31:0] link word of lane 0 that carries its BE
0x06    line MSA      [47:24] Mvid, [23:0] Nvid of that line
0x07    line timing   [47:32] entries, [31:16] Htotal, [15:0] Hwidth of that line
0x08    register      [43:32] address, [31:0] value expected at the end
0x09    mask          [31:0] compared bits of the next register record
0x0A    ctrl at mark  [55:48] mark, [31:0] CTRL written when the mark is reached
0x0B    window        [47:24] first line, [23:0] last line of the throughput window (saturate), of
                      the overflow window (apb), or of the lines a realignment may lose (slip_relock);
                      in pm_hunt [23:0] is the first line that must arrive whole
0x0C    burst         [51:32] link word, [31:16] number of times, [15:0] index of the list word before
                      which every lane sends it
======  ============  ======================================================================================

Every case except the error run starts with blanking lines long enough for alignment, deskew and the FEC
hunt, and sends its first SR after that, so the expected entries do not depend on the exact lock point.
Streams that realign send an SR at the start of every frame, so that the descrambler is back in step
within a frame. The slip runs with FEC off, because a locked aligner keeps its boundary while FEC is on
(:doc:`lane`). Markers are at least 64 symbols apart: with the 24-cycle drop of a stale marker and 16
symbols of skew, closer markers let the deskew lock two lanes one marker apart.

Not covered
-----------

The bench does not judge pix_data and pix_flags while pix_valid is 0, and it holds scan_en and
test_mode at 0. Requests that meet in one core cycle (a counter event with its clearing write, an
IRQ_STATUS event with its W1C) are not forced. Only the CODE_ERRORS counters are driven to saturation.
Whether a supported MSA clears STATUS.format_error is left open by the specification and not checked.
Inside a disturbance window the number of lost entries is bounded, not predicted.

A change in the sign-off mutant check's fixed draw reaches no port, so no test can catch it:

* Bit 0 of lane 2's header count inverted (``dprx_lane_rx``, header_count). The count only decides when a
  receiver leaves HEADER for BLANK. Both states drop data symbols and leave for ACTIVE on BE, and the line
  events and packet outputs of lanes 1 to 3 are not connected, so lane 2's pixel bytes are the same.
