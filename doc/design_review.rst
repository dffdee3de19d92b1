Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below is a case
worked through the plan that failed, with its severity, the change made to the plan, and the test or run
that covers it. A row stays open until that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 18 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A 2-lane link with lanes 2 and 3 held in reset never gets a marker from them, so the deskew never
       releases, lanes 0 and 1 overflow and no pixel leaves.
     - blocks function
     - Deskew, release, lock step and fault handling use only lanes below the lane count. Inactive lanes
       are masked (reset, avail, marker, fault) and get no release.
     - top bench, run ``lanes``
     - closed: top bench run ``lanes`` passes
   * - 2
     - A lost lane was signalled only by fifo_avail falling, which also happens about one cycle in four in
       HBR3 traffic. A 1 us link reset of lane 2 mid-frame leaves the other lanes overflowing and lane 2
       out of step after relock.
     - blocks function
     - Sticky fifo_fault (flush, comma unlock, write into full, release into empty). The read pointer never
       passes the synchronized write pointer. A fault on an active lane drops deskew lock, drains and
       realigns every active lane.
     - top bench, runs ``resets`` and ``skew``; partition bench, run ``fifo``
     - closed: top bench runs ``resets`` and ``skew`` and partition bench run ``fifo`` pass
   * - 3
     - Each lane switched FEC on its own symbols, and the FEC-on and FEC-off paths had latencies of about
       530 cycles and a few. One bad symbol in an enable sequence, or a clean switch while data flows, puts
       lanes or symbols out of order.
     - blocks function
     - The top drives cfg_fec_en and every lane switches at the same block boundary. FEC-off symbols take
       the same buffered path in 508-symbol blocks, so the latency is the same in both modes.
     - top bench and partition bench, run ``fec_switch``
     - closed: run ``fec_switch`` passes at both levels
   * - 4
     - The skid buffer registered the ready that it sent, not pix_ready. Either valid/ready breaks, or an
       entry leaves at most every other cycle (1.06 Gpx/s), below four-lane HBR3 at 6 bpc (1.44 Gpx/s).
     - blocks function
     - pix_valid, pix_data and pix_flags come from flops at the pins, and pix_ready goes straight to their
       load enables and to a two-entry buffer that hides the macro read latency.
     - top bench, run ``ready``; the pix_ready path in the placement timing report
     - closed: top bench run ``ready`` passes; pix_ready to the pacer has +135 ps at placement (run 003)
   * - 5
     - M/N credits grew without bound. At 3840x2160 60 Hz (Mvid/Nvid 0.733) each line leaves 560 spare
       credits, so after the first blanking entries leave 2.4 times faster than the stream rate.
     - fails the pacing requirement
     - Credits advance a position counter over Htotal from the MSA. Blank positions consume them and only
       active positions release pixels. One release gives two credits when Mvid exceeds Nvid.
     - top bench, run ``pacing``
     - closed: top bench run ``pacing`` passes
   * - 6
     - With FEC_DECODERS = 1 the shared 8-cycle solver put the second interleave's first symbol at 25
       cycles, over the 24-cycle bound.
     - blocks sign-off at that setting
     - The latency budget has a column per setting, and a shared solver takes 6 cycles or fewer per
       codeword.
     - partition bench, run ``latency``, and the FEC_DECODERS = 1 latency simulation
       (``make sim-latency-fec1``)
     - closed: latency 15 cycles at FEC_DECODERS = 2 (bench) and 1 (own simulation)
   * - 7
     - The pixel FIFO macros laid along the band turn their M4 supply stripes north-south, parallel to M5
       and M7, so no strap crosses them and their supply pins reach no grid.
     - blocks sign-off
     - A grid of horizontal M6 straps over each FIFO macro, joined down to its M4 pins. Signal pins on M5
       tracks.
     - top floorplan run; signoff checks ``macros`` and ``grid``
     - closed: the banks now stand upright, and the core grid's M5 straps cross their M4 stripes; the
       top's sign-off grid and macros checks pass (run 008)
   * - 8
     - The floorplan figures did not follow from the plan's own formula. Partitions of 71 x 86 um in a
       100 um die leave the top at about 62%, not 52%.
     - costs a redesign later
     - Figures restated from the formula and recomputed from the first synthesis (:doc:`floorplan`).
     - first synthesis and floorplan; ``signoff/scripts/check_floorplan.py``
     - closed: outline recomputed from run 001 (:doc:`floorplan`), floorplan check passes (runs 002, 003)
   * - 9
     - The clock plan gave the top's own flops no insertion limit, so one arriving 40 ps after a 560 ps
       partition flop is at 600 ps, and the 5% late derate takes 560 ps to 588 ps.
     - blocks sign-off if built as planned
     - Trunk 310 ps, partition 230 ps, every flop of both levels between 480 and 540 ps, leaving 55 ps for
       derate and the kit update.
     - flat insertion and skew script after the first clock tree (``make check-flat-timing``)
     - open: every flop of both levels arrives between 329 and 458 ps at SS, under the 595 ps limit,
       but the top's own flops spread over 129 ps, over the 100 ps skew limit (run 008)
   * - 10
     - The plan made every flop a scan flop, yet the reset synchronizers need the asynchronous reset that
       ASAP7's scan flops lack, so a chain check written from the plan fails on them.
     - minor
     - The synchronizer flops are the only non-scan flops and are bypassed in test_mode. The chain check
       excludes exactly them.
     - scan shift simulation and ``signoff/scripts/check_floorplan.py``
     - closed: the scan shift check passes on both routed netlists, every chain shifted (runs 007 and
       008)
   * - 11
     - The throughput goal at HBR3 can only fall short, with a block and the FIFO contents still in flight
       at the end of a run, and it passes a design that sustains only 0.77 symbols a cycle.
     - blocks sign-off
     - The goal bench_min_lane_symbols_per_cycle of 1.0 or more comes from a run whose link clocks offer
       one symbol per core cycle. The HBR3 workload gives the power activity.
     - both benches, run ``saturate``
     - closed: ``saturate`` prints 1.0 at both levels
   * - 12
     - The cell ceiling at twice the estimate lets synthesis reach three times the estimate (size ratio
       1.5).
     - minor
     - No change. The ceiling only catches runaway synthesis. The size is steered by FEC_DECODERS and
       tracked against 22,000 and 14,000 cells.
     - cell counts of the first synthesis, in the runs table
     - closed: 17,221 and 9,426 cells at the first synthesis (run 001)
   * - 13
     - The top's trial global route overflowed by 12,688 at 52% (run 004): the partition abstract closed
       M1 to M6 over every partition, and the banks in the centre of the band pushed the unpacker, pacer
       and counters to its ends.
     - blocks sign-off
     - Floorplan of run 006: free M6 tracks over the partitions open to the top, banks grouped at the
       east end with the pixel pins over their gap, placement fences. This moves the pixel port about
       70 um east of the die centre, an architecture change that has not had its own review yet.
     - run 006 (trial global route, no overflow); review of the revised floorplan; the floorplan
       check's pixel port rule
     - closed: the bank group gave way to the bank columns (rows F1 to F4). The pixel pins stand on
       the north edge over the middle of the four banks, pix_valid at x = 189.4 um, about 0.6 W from
       the west edge, which the floorplan check's pixel port rule holds to within 2 um
   * - 14
     - The pacer's line position runs on its own and covers Htotal only. With more blank positions than the
       FIFO holds pixels (3840x2160 at 24 Hz has 1,660), a pacer that counts its blank while a line arrives
       loses pixels, and one that keeps credits over vertical blanking lets the next frame leave unpaced.
     - blocks function
     - A line starts at position 0 when its line-start entry reaches the FIFO head, and credits are not kept
       over a gap longer than a line's blanking. Each line takes Htotal pixel times and none is lost.
     - top bench, run ``review``, case ``blanking``
     - closed: case ``blanking`` passes, every line starting 761 to 766 cycles after its BE
   * - 15
     - After a fault the deskew can lock lanes on different K28.5 of BS BF BF BS, lane 0 three symbols off
       when each lane lags the one before by two symbols. Nothing faults, and every pixel is wrong until the
       next realignment.
     - blocks function
     - The lane marker is the first symbol of a whole BS or SR sequence. While locked the top checks that
       the active lanes show their markers in one release, and two releases in a row that differ drop lock.
     - top bench, run ``review``, case ``enhanced``; partition bench, run ``marker``
     - closed: partition bench run ``marker`` and case ``enhanced`` pass
   * - 16
     - With FEC off the lanes' 508-symbol blocks have no common start, and at 0.764 releases a cycle the
       symbols a lane drops while deskew searches could set its blocks apart from the other lanes'.
     - blocks function if the design is affected
     - Any FEC-off buffering keeps the lanes in the same release. If needed, a block_start input restarts
       every framer with the first release after lock and clears fifo_fault.
     - top bench, run ``review``, case ``block_skew``
     - closed: case ``block_skew`` passes. No port was added, because every framer is held at count 0
       until cfg_deskewed rises, which it does on every lane in the same cycle as the first release
   * - 17
     - What a full pixel FIFO does with the next entries was not defined. Dropping entries until there is
       room can join two lines or two frames, and overwriting mixes old and new pixels.
     - blocks function
     - Entries are discarded from the first that finds the FIFO full up to the next frame start, which
       resumes the stream. STATUS.pixel_overflow and IRQ_STATUS bit 3 are set at the first discarded entry.
     - top bench, run ``review``, case ``overflow``
     - closed: case ``overflow`` passes (515 entries stored at the stall leave, 509 are discarded, and
       the stream goes on at the next frame start)
   * - 18
     - The pixel FIFO banks are turned by 90 degrees to lie along the 14 um band. In a FinFET process every
       fin and gate must run one way, so a real SRAM cannot be turned. The kit's stand-in has no bit cells,
       so placement, DRC and LVS pass, and the fault appears only when a real memory replaces it.
     - blocks tape-out with a real memory
     - Every macro stands upright. An upright bank is 33.6 um high, so either the band grows to about 35 um
       or each partition gives up a notch of about 10 x 21 um in its north edge, in which one bank stands
       with the band above it. Either way the outline is derived again and the partition master changes.
     - the floorplan check (bank orientation) and the top's routed database
     - closed: the banks stand upright (MY and R0) in a band raised to 34.83 um, which the floorplan
       check holds (run 007). The bank columns that replace that band keep them upright (R180 and MX),
       see rows F1 to F4

Review of the revised floorplan
-------------------------------

Run 008 was built on the raised band of row 18 and missed two requirements. Its die was 298.08 x
120.42 um, a W/H of 2.475 against 3, and the top's utilization at the floorplan was 23.0% against
52%. The floorplan was revised into bank columns (:doc:`floorplan`), and the revision was reviewed in
the same way as the plan, against the requirements and the figures of runs 007 and 008. Rows F1 to F4
stay open until the runs and tests that cover them have passed on the revised floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 18 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - The band raised to the banks' height gives a die of 298.08 x 120.42 um (W/H 2.475) and puts the
       top at 23% against 52% (run 008).
     - misses two requirements
     - The banks stand at the north ends of the three channels and in a column east of lane 3, with
       their tops in a band of 12.15 um. The outline counts the top over the band, the strip and the
       four columns down to the banks' foot (die 312.768 x 104.760 um, W/H 2.986, top 52.6%). A notch
       in the partition was rejected, because the kit's technology LEF has no OVERLAP layer to state
       such a footprint. The die_area_um2 goals (32,800 and 5,950 um2) join the limits.
     - floorplan check (outline, aspect, utilization); sign-off die_area_um2 goals at both levels;
       run 010
     - closed: the floorplan check passes at both levels (run 010), the partition's sign-off run reads 5,907 um2 (run 009) and the top's reads 32,766 um2, within their goals (run 014)
   * - F2
     - With the banks spread along the die, the far read crosses about 150 um of wire and the write
       data fans out over 230 um, on a path that had only +20 ps with the banks grouped. Registering it
       later, outside the outline, would take the top from 52% to 56%, and the extra read cycle leaves
       the output at 0.745 entries a cycle, below the 1.78 pixels a cycle of a four-lane 6 bpc stream.
     - blocks timing and throughput
     - Each bank's write enable, address and data are registered ahead of it and its read data after
       it (``dprx_pixel_bank``), and these registers are counted in A_t. The output buffer holds three
       entries, so one entry still leaves every cycle.
     - top bench runs ``ready`` (stall and full rate) and ``saturate``, case ``overflow``; top
       placement timing on the bank paths; run 010
     - closed: the top bench passes with the full_rate case (800 entries in 800 cycles) and the FIFO, stall, overflow and saturating runs, also in the top's sign-off run (run 018); on the routed and repaired top, setup is met at SS (+14.4 ps at sign-off in run 018, +46.1 ps in run 019 with the repair stage's 40 ps margin), the worst path running from bank 0's read data register through the multiplexer and the output stage into the pacer
   * - F3
     - Unturned (R0), a bank's read data pins lie in its lowest 9 um, 15 to 24 um below the band and
       beside a partition, and bank 2's pins face away from the output stage.
     - costs timing and routing
     - The banks are flipped north-south, R180 west of the pixel port and MX east of it, so the read
       pins are in the band and every bank's pins face the output stage.
     - floorplan check (bank orientation and facing); top routing; run 010
     - closed: the floorplan check holds each bank's orientation and facing on the placed top (run 010); with the output stage and the pixel FIFO fenced under the pixel pins and the unpacker east of the third column, 240 nets cross that column against 438, and the detailed route converges (0 violations after seven passes, run 018), after 1,090, 2,566 and 537 violations left in runs 015 to 017
   * - F4
     - The east column fills the northeast corner where the clock root stood, and each midpoint
       between two partition pins falls on a bank column. A branch buffer moved 6.8 um to stand beside
       the column has arms that differ by 13.7 um.
     - costs skew
     - core_clk, core_rst_n and the root stand just west of the east column, within 14 um of the
       corner. The partitions get a tree of three buffers beside the columns, and trim buffers match
       the arms (:doc:`backend_top`).
     - flat timing check, skew at SS and FF; sign-off clocks; run 010
     - closed: on the routed and repaired top (run 019), flat timing puts every core_clk flop of both levels at 362.3 to 415.0 ps with 52.6 ps of skew at SS and 206.9 to 241.6 ps with 34.7 ps at FF, setup and hold are met at both corners (+46.1 ps setup at SS, +8.6 ps hold at FF), and sign-off's clocks check passes (run 018: 370.9 to 414.4 ps, 43.5 ps of skew)
