Interface
=========

This section gives every port and register of both levels as seen from outside, with the outcome of
each case in which two requests meet on one resource. The link format that the ports carry is in
:doc:`link_format`, and the unit sections (:doc:`lane`, :doc:`fec`, :doc:`top`) give the cycle rules
inside.

Top ``dprx``
------------

Ports
~~~~~

============================  =====  =====  ============  ===========================================
Port                          Dir    Width  Clock         Description
============================  =====  =====  ============  ===========================================
link_clk0 .. link_clk3        in     1                    recovered link clock of lane i (405 MHz)
link_rst_n0 .. link_rst_n3    in     1      async         link reset of lane i, active low
link_data0 .. link_data3      in     20     link_clk i    two 10-bit code groups, bit 0 first on the wire
core_clk                      in     1                    core clock, 1.06 GHz
core_rst_n                    in     1      async         core reset, active low
pix_valid                     out    1      core_clk      an entry is on pix_data and pix_flags
pix_ready                     in     1      core_clk      the scaler takes the entry
pix_data                      out    60     core_clk      first pixel in [29:0], second in [59:30]
pix_flags                     out    4      core_clk      [0] frame start, [1] line start, [2] line end, [3] second pixel valid
apb_clk                       in     1                    APB clock, 100 MHz
apb_rst_n                     in     1      async         APB reset, active low
apb_psel                      in     1      apb_clk       APB3
apb_penable                   in     1      apb_clk       APB3
apb_pwrite                    in     1      apb_clk       APB3
apb_paddr                     in     12     apb_clk       byte address, bits [1:0] ignored
apb_pwdata                    in     32     apb_clk       APB3
apb_prdata                    out    32     apb_clk       APB3
apb_pready                    out    1      apb_clk       APB3 wait states
apb_pslverr                   out    1      apb_clk       APB3 error response
irq                           out    1      apb_clk       level interrupt, active high
scan_en                       in     1      shift         scan shift enable
test_mode                     in     1      static        1 in every test mode
scan_in                       in     38     shift         chain inputs
scan_out                      out    38     shift         chain outputs
============================  =====  =====  ============  ===========================================

A pixel word holds R in [29:20], G in [19:10] and B in [9:0]. Components of 6 and 8 bits are aligned to
the most significant bit of their 10-bit field, and the low bits are 0. An entry without flag [3] holds
one pixel in [29:0], and [59:30] is then 0.

Scan chains are numbered by their scan_in bit. Bit 0 is the APB domain, bits 1 to 5 the top's core
domain, and bit 6 + 8i + k is chain k of lane i (chains 0 and 1 of a lane are its link domain, chains
2 to 7 its core domain). Each chain ends on the scan_out bit of the same number.

Pixel output
~~~~~~~~~~~~

An entry is transferred in every core_clk cycle in which pix_valid and pix_ready are both 1. pix_valid,
pix_data and pix_flags come from flops at the pins and hold while pix_ready is 0. Entries leave in
stream order, never repeated and never dropped once written into the pixel FIFO. pix_valid never
depends combinationally on pix_ready. The rate at which entries become valid is set by the M/N pacer
(:doc:`top`), so pix_ready held at 1 gives the stream's pixel rate and pix_ready held at 0 fills the
pixel FIFO. Each line takes Htotal pixel times at the port, two fewer after a line that left late
against the received lines (a pacer slower than the source, for example by an Mvid rounded down), and
the first line after a vertical blanking of at least the minimum given in :doc:`top` (M/N pacer) leaves
at the stream rate. While the FIFO holds entries of a line and the pacer has the credits for them,
pix_valid is 1 in every cycle with pix_ready at 1, so one entry is transferred per cycle.

The pixel FIFO holds 512 entries. When an entry from the unpacker finds it full, that entry and every
later one are discarded, up to the next entry with frame start (pix_flags[0]) that finds room. That entry
is written and the stream resumes with it. A read in the same cycle does not make room for the write.
Entries already in the FIFO leave as usual, so the scaler receives the stored part of the interrupted
line with the flags it was written with, normally without line end, followed by the next whole frame.
A frame start that finds the FIFO full is discarded as well, and the discard then runs to the following
frame start. The first discarded entry sets STATUS.pixel_overflow and IRQ_STATUS bit 3. Later entries of
the same discard set neither again.

APB
~~~

Transfers follow APB3. Registers live in the core domain and are reached by a four-phase request and
acknowledge, so a register access has wait states. Refused transfers complete without one.

==================================================  ==============================  ===========================
Case                                                Access phase (apb_pready last)  Outcome
==================================================  ==============================  ===========================
mapped register, after at least one idle cycle      4 cycles                        apb_pslverr = 0, data as the table below
mapped register, setup phase right after a          5 cycles                        as above
completed register access
mapped register, setup phase in the first apb_clk   5 cycles                        as above
cycle after apb_rst_n rises
mapped register, setup phase in the last cycle of   5 or 6 cycles                   as above
the APB reset
unmapped address                                    1 cycle                         apb_pslverr = 1, apb_prdata = 0, nothing changes
core domain in reset                                1 cycle                         apb_pslverr = 1, apb_prdata = 0, nothing changes
write to a read-only register                       4 or 5 cycles                   ignored, apb_pslverr = 0
core reset asserted while a request is pending      completes when answered         apb_pslverr = 1, apb_prdata = 0, nothing changes
and not yet answered
core reset asserted after the request is answered   at most as a register access    the answered value with apb_pslverr = 0, or
and before the transfer completes                                                   apb_pslverr = 1 with apb_prdata = 0
==================================================  ==============================  ===========================

The APB slave sees the core reset through its own two-flop synchronizer of the core_rst_n port. The
first apb_clk cycle after core_rst_n rises is the cycle that begins at the first apb_clk edge after the
rise. A transfer whose setup phase is that cycle is refused, and one that starts in the second cycle or
later reaches the registers. The refusal holds for a core reset of at least two apb_clk periods. A
shorter pulse may go unseen by the slave, which then serves the transfer, since the core domain is
already out of reset when the request reaches it. It may also reach the slave a cycle late, which then
refuses a write that the registers have already taken. Bits [1:0] of apb_paddr are ignored, and
addresses with bits [11:8] not zero are unmapped. A register access right after a refused transfer takes
4 cycles.

Registers
~~~~~~~~~

All registers are 32 bits wide. Bits not listed read 0 and ignore writes. Reset values apply after a
core reset; an APB reset changes none of them.

======  ==================  ======  =========================================================  ===========
Offset  Name                Access  Fields                                                     Reset
======  ==================  ======  =========================================================  ===========
0x000   ID                  RO      [31:0] identification                                       0x44505831
0x004   CTRL                RW      [1:0] lane count (0: 1 lane, 1: 2 lanes, 2 or 3:           0x00000022
                                    4 lanes), [4] fec_en, [5] scramble_en
0x008   STATUS              RO      [3:0] aligned per lane, active or not, [4] deskew locked,   0
                                    [5] msa_valid, [6] format_error, [7] pixel_overflow,
                                    [11:8] fifo fault per lane, 0 for a lane at or above the
                                    lane count
0x00C   IRQ_STATUS          RW1C    [0] deskew lock lost, [1] FEC uncorrectable, [2]            0
                                    disparity or code error, [3] pixel FIFO overflow, [4] new
                                    MSA, [5] format error
0x010   IRQ_MASK            RW      [5:0] one enable per IRQ_STATUS bit                         0
0x020   FEC_CORRECTED0      RO/WC   [15:0] codewords corrected on lane 0, saturating            0
0x024   FEC_UNCORRECTABLE0  RO/WC   [15:0] uncorrectable codewords on lane 0, saturating        0
0x028   DISPARITY_ERRORS0   RO/WC   [15:0] disparity errors on lane 0, saturating               0
0x02C   CODE_ERRORS0        RO/WC   [15:0] code errors on lane 0, saturating                    0
0x030   ..0x05C             RO/WC   the same four counters for lanes 1, 2 and 3                 0
0x080   MSA_MVID            RO      [23:0] Mvid of the last accepted MSA                        0
0x084   MSA_NVID            RO      [23:0] Nvid                                                 0
0x088   MSA_HTOTAL          RO      [15:0]                                                      0
0x08C   MSA_VTOTAL          RO      [15:0]                                                      0
0x090   MSA_HSTART          RO      [15:0]                                                      0
0x094   MSA_VSTART          RO      [15:0]                                                      0
0x098   MSA_HSYNC           RO      [15] polarity, [14:0] width                                 0
0x09C   MSA_VSYNC           RO      [15] polarity, [14:0] width                                 0
0x0A0   MSA_HWIDTH          RO      [15:0]                                                      0
0x0A4   MSA_VHEIGHT         RO      [15:0]                                                      0
0x0A8   MSA_MISC            RO      [7:0] MISC0, [15:8] MISC1                                   0
======  ==================  ======  =========================================================  ===========

RO/WC counters are cleared by a write of any value. STATUS.pixel_overflow is sticky and clears with a
write of 1 to IRQ_STATUS bit 3. The fifo fault bits show the lanes' fifo_fault as the deskew controller
registers it.

irq is 1 while any IRQ_STATUS bit is 1 with its IRQ_MASK bit set. It is passed into the APB domain by a
two-flop synchronizer and driven from a flop. It is 0 during an APB reset and until the synchronizer passes the
core value after it.

Requests that meet on one register in the same core cycle:

==============================================================  ===================================================
Case                                                            Outcome
==============================================================  ===================================================
counter event and a write to that counter                       the write wins, the counter reads 0 and the event is not counted
counter event at all ones                                       the counter stays at all ones
IRQ_STATUS bit set by its event and cleared by a write of 1     the set wins, the bit stays 1
write to CTRL lane count or fec_en while the link runs          the deskew drops lock and realigns (lane count), or the lanes switch FEC at the next block boundary (fec_en)
MSA accepted while MSA registers are read                       the read returns either the old or the new value of each register, never a mix within one register
==============================================================  ===================================================

Partition ``dprx_lane``
-----------------------

The four partitions are one master. Its ports face the PHY on the south edge and the top on the north
edge. Every core-side input goes into a flop first and every core-side output comes from a flop, with at
most one buffer between pin and flop.

========================  =====  =====  ==========  =====================================================
Port                      Dir    Width  Clock       Description
========================  =====  =====  ==========  =====================================================
link_clk                  in     1                  recovered link clock
link_rst_n                in     1      async       link reset, active low
link_data                 in     20     link_clk    two 10-bit code groups, bit 0 first on the wire
core_clk                  in     1                  core clock
core_rst_n                in     1      async       core reset, active low
cfg_fec_en                in     1      core_clk    FEC on, taken at a block boundary
cfg_scramble_en           in     1      core_clk    descrambler on
cfg_deskewed              in     1      core_clk    1 while the top's deskew is locked
fifo_release              in     1      core_clk    pop one symbol (locked) or drop the held marker (search)
fifo_avail                out    1      core_clk    at least five unreleased symbols are held
fifo_marker               out    1      core_clk    a marker is held at the head (search), or a release
                                                      popped one (locked)
fifo_fault                out    1      core_clk    sticky fault, cleared at relock
sym_valid                 out    1      core_clk    a decoded symbol is on sym_data and sym_k
sym_data                  out    8      core_clk    decoded, descrambled byte
sym_k                     out    1      core_clk    the symbol is a control symbol
sym_err                   out    1      core_clk    code or disparity error on this symbol
evt_fec_corrected         out    1      core_clk    one pulse for each codeword with 1 or 2 symbols corrected
evt_fec_uncorrectable     out    1      core_clk    one pulse for each uncorrectable codeword
evt_disparity_err         out    1      core_clk    pulse with a symbol that has a disparity error
evt_code_err              out    1      core_clk    pulse with a symbol that has a code error
stat_aligned              out    1      core_clk    comma alignment is locked (synchronized)
scan_en                   in     1      shift       scan shift enable
test_mode                 in     1      static      1 in every test mode
scan_in                   in     8      shift       [1:0] link domain chains (south), [7:2] core domain (north)
scan_out                  out    8      shift       as scan_in
========================  =====  =====  ==========  =====================================================

The parameter FEC_DECODERS (1 or 2, default 2) sets the number of key-equation solvers and Chien and
Forney units. The top never overrides it.

Release loop
~~~~~~~~~~~~

The deskew controller at the top and the partitions form a loop of four core cycles (partition output
flop, top input flop, top release flop, partition input flop). fifo_avail counts only the symbols that no
received release has popped and asks for five, so the four releases that can be in flight never find the
FIFO empty. Releases go to every active lane in the same cycle, so lanes in lock step stay in lock step
through the FEC path: the partition's output timing depends only on the release timing and the
configuration, never on the data or on errors.

A marker is the first symbol of a complete BS or SR sequence, never the closing K28.5 of BS BF BF BS
(:doc:`lane`). While cfg_deskewed is 1, fifo_marker is 1 for one cycle for each popped marker, FEC
parity excluded, and the deskew compares the lanes with it (:doc:`top`).

Decode latency
~~~~~~~~~~~~~~

The decode latency of a codeword is the number of core_clk cycles from the rising edge that samples
fifo_release = 1 for the codeword's last symbol to the rising edge that samples sym_valid = 1 with the
codeword's first symbol. It is a fixed number for every codeword, with or without errors, and is given
with its derivation in :doc:`fec`.

Resets
------

Each reset can be asserted alone. What each one does, and what the first cycle after it sees:

==============  ========================================================  ===============================================
Reset           Effect while asserted                                     First cycle after release
==============  ========================================================  ===============================================
link_rst_n i    aligner of lane i unlocked, FIFO write side stopped; the  the aligner searches for commas; the FIFO stays
                core side flushes on its synchronized copy and sets       empty until alignment is locked; the deskew
                fifo_fault, so the deskew drops lock and drains and       relocks at the next marker on every active lane
                realigns every active lane                                 and the fault clears then
core_rst_n      decode, deskew, top pipeline, pixel FIFO and registers    deskew is searching; no pixel leaves until a
                cleared; pix_valid 0; FIFO write sides see it through     complete line after an MSA; an APB transfer
                synchronizers and stop writing, so both pointers restart  whose setup phase is the first apb_clk cycle
                at zero; APB transfers are refused with apb_pslverr = 1   is still refused, later ones are served
apb_rst_n       APB slave and irq cleared; apb_pready 0; configuration,   an access whose setup phase is the first cycle
                counters and status keep their values                     after release is served, in 5 access cycles
==============  ========================================================  ===============================================

No port accepts a transfer while the logic behind it is in reset: releases are ignored by a partition
whose core side is in reset, pix_valid is 0 during a core reset, and the APB slave holds apb_pready at 0
during an APB reset. The partitions and the top synchronize core_rst_n separately and may leave reset one
cycle apart. The deskew search absorbs that, because it starts only from markers.

A lane at or above the lane count is masked everywhere at the top: its reset, fifo_avail, fifo_marker
and fifo_fault are ignored, it gets no release, and its cfg_deskewed stays 0. Such a lane that still
receives a stream holds its first marker, fills and sets its fifo_fault, which the top ignores.
