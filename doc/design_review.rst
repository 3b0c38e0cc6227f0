=====================================
gokarna-hsi Design Review
=====================================

1 Scope
-------

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
was shown with a concrete failing case, and the plan was then fixed. A second
review of the plan added the cases of section 3. No requirement was eased.

The Fix column gives the fix of the plan and, where the RTL differs from it,
what was built. The last column names a test or run only where it exists in
tb/, model/tests/, scripts/ or the flow, and says what part of the finding it
exercises. "Open" marks a test that is planned and not yet written. A named
test is not claimed to pass here. Its results are recorded in runs/.

2 Architecture Review
---------------------

The findings of the first review are below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A fallback two-chain schedule with a seven-stage loop issues 2 samples
       per 7 cycles (21.43 MS/s). The input backlog reaches 3,200 samples
       against 2,048, and at 176 bands a line needs 49,280 cycles against
       46,875.
     - serious
     - Two chains allow at most six loop stages, three chains nine. Built:
       the three-stage loop, no fallback.
     - Full-length runs at the line rate, ``tb/run.py full`` (scenarios
       lossless, raw and incompressible, 64-line segments) and the same with
       ``--nbands 176``. A lane that loses the rate truncates its segments,
       which the downlink check rejects. The lane issues a sample every 3
       cycles from a two-word read-ahead of the input FIFO, and the three
       160-band scenarios pass without truncation (runs/full-segment.md).
       The 176-band runs were not made.
   * - 2
     - A 36-bit output FIFO leaves 29 data bits per word, so a lane is read at
       2.175 Gb/s against the 2.39 Gb/s that raw mode needs with framing.
       Raw segments overflow and are truncated.
     - serious
     - Output FIFO of 512 x 72 (64 data and 8 check bits). Segment ends pass
       through the lane controller. Built as planned.
     - ``tb/run.py top`` scenarios raw and incompressible (4-line segments,
       in CI) and ``tb/run.py full`` raw and incompressible (64-line
       segments), at the full line rate. No truncation is allowed in these
       scenarios except of the segment that the end of the run cuts.
   * - 3
     - A one-sided rx reset takes the write pointer to 0 asynchronously. The
       core reads stale words with valid check bits and miscounts lines
       without a fault.
     - serious
     - Each FIFO is one reset unit. Pointers stay at zero until both sides
       are out of reset, data is dropped until the next line header, and the
       event is a fault. Built, with a Gray-coded state handshake between
       the sides of the input FIFO.
     - ``tb/run.py top --scenario reset-core,reset-rx,reset-tx`` (reset-core in
       CI) reset each domain by RESET_CMD in mid-traffic and check the segments
       around it. ``tb/run.py top --scenario first`` (reset-core-first,
       reset-rx-first, reset-tx-first, reset-spi-first, outside CI) resets each
       domain alone in mid-line and starts a sensor line, an SPI command and
       the downlink observation in the first cycle after the release, with the
       outcome of section 8.5 of the specification required; all four and their
       planted twins pass. ``tb/top/port_monitor.sv`` checks in every top-level
       run that no port accepts a transfer while the logic behind it is in
       reset, and ``top-ports-planted`` (in CI) breaks each of its nine rules
       once and must see each caught.
   * - 4
     - The core-side scrubber reads the word ahead of the write pointer and
       writes the old corrected word back over new samples.
     - serious
     - Write-back only inside the occupied window. Free words are read for
       the scrub count but never written back or faulted. Built as planned,
       the window being taken from the write pointer seen before the scrub
       read. The head word is written back before it is offered.
     - ``tb/fault/run_fault.py``, lane runs lane-ram-infifo_ahead (one bit)
       and lane-ram2-infifo_ahead (two bits). The word at the write pointer
       is flipped during a line, and every output must equal that of a
       clean twin in every cycle, with no error reported. Recorded in
       runs/fault-injection.md, section 4.
   * - 5
     - A double-bit error in a packet FIFO payload word leaves with a clean
       trailer. One in a header word misframes every later packet.
     - serious
     - Packet boundaries from a triplicated descriptor FIFO, an inverted CRC
       on the damaged packet, a tx-to-core report with the tap, and the
       trailer queued only after the segment's payload has left. Built, with
       a per-packet acknowledgement.
     - ``tb/fault/run_fault.py``, packetizer runs packetizer-ram2. Two bits
       of the next packet FIFO word written are flipped, and the run requires
       one data packet with an inverted CRC, its segment's trailer marked
       with status bit 0 and cause bit 7, and every segment closed. Recorded
       in runs/fault-injection.md, section 5. A flip aimed at the first
       word of a packet is open.
   * - 6
     - An SPI reset released by SCK loses the first two edges of a frame. A
       self-clearing core reset command is seen again after the core reset
       clears the toggle reference, so the core loops in reset.
     - serious
     - The spi domain is in reset while CS_n is high. Toggle sources are
       cleared only at power-on, and a receiver loads its reference from the
       synchronized toggle when its reset ends. Built as planned.
     - ``tb/run.py top``. The first frame of every scenario after power-on
       is a read of ID. In the reset scenarios ID is read through each
       domain reset and the first read after it must return ID, a register
       is then written and read back, and 20 further reads check that the
       reset acted exactly once.
   * - 7
     - A delay or alignment write in mid-line shifts the sampling point at
       once, and the corrupted segment leaves unflagged.
     - serious
     - Settings are applied between a line's last sample and the next
       start-of-line, and the trailer carries a status bit. Built as
       planned.
     - ``tb/run.py top --scenario settings``. LANE_DELAY of tap 3 is written
       in line 6, and the check requires the segment to be exact with the
       settings status bit set.
   * - 8
     - A toggle that flips every 100 MHz cycle aliases in the 25 MHz monitor.
     - minor
     - Each activity toggle changes at most once every 16 source cycles.
       Built as dividers in the supervisor.
     - ``tb/run.py top`` runs the sensor clock at +100 ppm (lossless) and
       at -100 ppm with drift (mixed) for several milliseconds. A false clock
       loss would truncate a segment or repeat the downlink training, which
       the downlink check rejects.
   * - 9
     - Block RAM totals of the plan were wrong.
     - minor
     - The plan gives 157 of 208 at 160 bands and 181 at 176 bands. The RTL
       as built needs 173 and 181 (specification, section 1.5).
     - Utilization of the routed image, runs/pnr-04-routed.md: 181 block
       RAMs at 160 bands after the predictor's row buffer moved to
       1,024-word banks.
   * - 10
     - Segments open at a PLL unlock never get a trailer.
     - minor
     - The osc domain keeps each lane's open segment through the reset, and a
       flagged trailer with the size marked unknown is sent after relock.
       Not built (specification, section 14, point 2).
     - Open. ``tb/run.py top --scenario pll-unlock`` drops the PLL lock in
       mid-segment, but it allows the segments of that window to be missing,
       so it does not check the closing trailer.
   * - 11
     - In raw mode, and while a lane waits for a boundary, nothing rewrites
       the band state, so it goes unscrubbed.
     - minor
     - The scrubber walks it whenever the predictor is idle. Not built. The
       band state is written at every segment start before it is read, so a
       latent error is never read, but it is not scrubbed.
     - Open: scrub coverage counted per segment in raw mode.
   * - 12
     - The lane-control LUT estimate is low for its triplicated state.
     - minor
     - The excess is recorded (specification, section 1.5).
     - Per-unit utilization of the routed image, runs/pnr-04-routed.md: the
       lane control takes 7,168 LUTs against 3,600 after the area round
       (10,595 before it, runs/synth-02-three-fits.md).
   * - 13
     - A per-band reciprocal exponent between two multipliers lengthens
       stage 3.
     - minor
     - The reconstruction add and clip move to stage 1 of the next band.
       Built as planned.
     - Timing of the predictor alone out of context, flow/ooc/predictor.sh,
       recorded in runs/predictor-ooc.md, then of the full device, ``make
       pnr``, runs/pnr-04-routed.md to runs/pnr-07-room.md: the predictor
       had 61 of 4,918 failing core_clk endpoints on the first routed
       image, worst -1.58 ns in the loop's quotient clip, where a
       multiplier's product crosses about 40 columns, and has 2 of 49,
       worst -0.18 ns, on seed 3 of de9d522. core_clk is limited to
       46.27 MHz on the first image and to 71.98 MHz now by paths between
       units. The arithmetic of the rearranged loop is compared with the
       model by ``tb/run.py unit-predictor``, and the reciprocal by
       model/tests/test_reciprocal.py.

3 Second Review
---------------

The second review worked four cases through the plan. The table gives the
result on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A double-bit error in a row-buffer word of pixel 79 truncates the
       segment, and nothing rewrites the word before the scrubber finds it
       again in the next segment, so every later segment of the lane is
       truncated. In raw mode the row buffer is never written at all.
     - serious
     - Before the lane resumes, the failed word is overwritten with a valid
       codeword. Built differently: every lane RAM word read in a segment
       was written earlier in the same segment, and reads that the pipeline
       discards are not checked, so a failed word is never read again.
     - ``tb/fault/run_fault.py``, lane runs lane-ram2 (row buffer, band state,
       accumulators, input and output FIFO). Two bits of one word are flipped,
       and the run requires exactly one truncated segment with cause 2, every
       other segment equal to that of a clean twin, and at least one clean
       segment after the truncated one. The run on the last word of a closed
       segment in the output FIFO fails and is listed (lane-ram2-outfifo_tail).
       ``tb/run.py unit-predictor`` cases scrub-row-2, scrub-neighbour-2 and
       scrub-state-2 flip two bits of a used word in a raw segment, which no
       sample reads, and require a double-error pulse from the predictor walk
       in that segment, the zero codeword in the word at its end and an exact,
       unflagged next segment. ``tb/run.py top --scenario ram-double`` flips
       two bits of an accumulator word in the full image.
   * - S2
     - A lane that counts its own line flags and loses one to a double-bit
       error stays one line behind the other lanes with clean trailers.
     - serious
     - One triplicated frame counter in the rx domain counts line syncs, and
       every line starts with a header word that carries the frame number.
       Built as planned.
     - ``tb/run.py top --scenario header-double-check,header-double-frame``
       (15 lines, SEG_LINES 4). Two bits of the header word of frame 5 on
       tap 4 are flipped in the input FIFO after it is written. The run
       requires a double-bit read, the segment of frame 4 truncated with
       cause bit 2, every other segment of tap 4 equal to the model with the
       same segment numbers as the other taps and frame numbers equal to the
       segment number times SEG_LINES, and a whole segment after the
       truncated one. A planted expectation of the truncation in the next
       segment must fail on the same output. In header-double-check two
       check bits are flipped. In header-double-frame bits 0 and 1 of the
       frame number are flipped. That run first failed: the controller read
       frame 6 where it expected frame 5 and truncated the segment with cause
       1 before popping the word, so its double-bit flag came too late for
       the trailer. The lane now shows the head word's flag to the
       controller, which pops a flagged header word for its fault, and both
       runs pass. In both the lane rejoins at frame 8.
       ``tb/run.py top`` scenario broken (in CI) cuts a line short on tap 2
       and lengthens one on tap 6, and requires exact segments after the
       truncated ones.
   * - S3
     - A delay written while the sensor is off is never applied, because the
       rx side loads its toggle reference after its reset.
     - serious
     - After every rx reset the core sends all lane settings again, and a
       lane accepts a start-of-line word only after they were applied. Built
       as planned.
     - ``tb/run.py top --scenario delay-rx-reset,delay-clock-stop``.
       LANE_DELAY of tap 5 is written with 37 while the SPI status shows the
       rx domain in reset after RESET_CMD bit 1, and LANE_DELAY of tap 2 with
       100 while the sensor clock is stopped for 30 us. The register must
       read back the new value during and after the reset. The first header
       word that the tap writes into its input FIFO after the reset must
       follow a LOADN pulse, find the DELAYF at the new value and carry
       bit 27, and every later header word must find the same value. A
       planted expectation of the old value (0) must fail on the same
       output. The setting is applied before the first line after the reset
       arrives, so the counting of lines in SKIP before it is not exercised.
   * - S4
     - A damaged trailer, or a tx reset, leaves a segment unclosed or
       reported clean.
     - serious
     - tx acknowledges each packet with its status. A trailer is kept until
       acknowledged and otherwise sent again, and a tx reset is a fault of
       every tap with unacknowledged packets. Built as planned.
     - ``tb/run.py top --scenario reset-tx`` resets tx with packets queued.
       The check rejects a segment reported clean whose bytes differ from the
       model, but allows segments of that window to be missing. Double-bit
       flip in a trailer word is open.

4 Review of Changes
-------------------

A third review worked concrete cases through the changes that the design
made to the plan (the lane read-ahead, the voters, the single-copy time
stamps, the predictor memories, the scrub walks, the packet acknowledgement
and the frame count), with the results below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The lane controller, the register file and the supervisor each feed
       their three copies and every consumer from one vote. An upset of
       that voter, either a transient caught at a clock edge or a changed
       LUT, reaches all three copies in the same cycle, and no copy is left
       to outvote it. In the register file a wrong bit 6 of the voted
       LANE_DELAY of tap 3 for one cycle is written into all three copies.
       The core then sends the new value, and the tap is sampled 64 delay
       taps away from the host's setting until the host rewrites the
       register. Only the segment in which the delay is applied carries the
       settings status bit. In a lane controller a 0 on the voted
       ``desc_valid`` for one cycle, while the last packets of a closed
       segment are still being sent, clears the descriptor in all copies.
       That segment gets no trailer, its remaining words go out as the next
       segment's, and every later segment of the lane is shifted against its
       descriptor until a core reset. With a voter at each copy input, as in
       the plan and in section 10.1 of the specification, the same upset
       changes one copy, which is outvoted in the next cycle.
     - serious
     - A voter in each copy, feeding only that copy's next state, which each
       copy forms itself, and a kept voter at each consumer. Built in every
       group: the lane controller, the register file, the supervisor, the
       packetizer, the receivers, the FIFO pointers and the walks (section 10.1
       of the specification).
     - ``tb/fault/run_fault.py``: --only host forces bit 6 of tap 3's
       LANE_DELAY and bit 0 of the active mode for one cycle in one copy's vote
       (masked) and in a reader's vote (one cycle seen); on the shared vote of
       commit 26d9f35 the same force changed all three copies for 13,929 and
       2,008 cycles. --only lane holds one copy's vote of ``desc_valid`` at 0
       for one cycle while a descriptor waits with words in the output FIFO
       (three runs, masked); on the shared vote all three lost a segment.
       --only packetizer forces every bit of every vote inside copy 0 of the
       core, tx and desc groups in a payload and a trailer word (514 runs,
       masked); on the shared votes 221 of 340 failed. --only supervisor forces
       the core timer vote (masked; on the shared vote it asserted the core
       reset).
   * - C2
     - The scrub walks of the input FIFO, the output FIFO and the
       accumulators are one copy with a binary step register, and a
       write-back is gated only by the cancel flags. A flip of bit 2 of the
       output FIFO step in FETCH (001) gives WRITE (101), and the corrected
       word of the previous address, still held in the walk, is written over
       the current address. When that address lies between the read pointer
       and the committed pointer, eight bytes of the segment are replaced by
       a word that decodes clean, and the segment leaves with good CRCs and
       a clean trailer. The input FIFO walk does the same from IDLE (000) to
       WRITE (100) and overwrites an unread sample pair with the previous
       pair. The accumulator walk, from IDLE to ENCODE (100) between two
       lines of a coded segment, writes the previous band's accumulator into
       the current band, so the coder's k differs from the decoder's for the
       rest of the segment. A flip into an unused code (101 to 111 in the
       input FIFO and the accumulators, 110 and 111 in the output FIFO)
       holds the step there, and that memory is never scrubbed again before
       a reset. No logic watches ``scrub_pass``.
     - serious
     - Each walk of the input FIFO, the output FIFO, the accumulators, the
       packet FIFO and the predictor memories is three kept copies that vote
       the three themselves, with one-hot steps that return to IDLE from any
       other code and a write-back allowed only by a fix flag set in the check
       step of the same address. Built.
     - ``run_fault.py --only lane`` flips every bit of copy 0 of the lane walk
       and pointer groups, each walk bit again in every step with a live word
       at the walk address, and the step and fix bits in two copies (372 runs,
       passing). The same flips of the single-copy walks of 26d9f35 gave 5,844
       output mismatches with a clean close (input FIFO IDLE to WRITE) and
       walks that never passed again (unused codes). ``tb/run.py
       unit-predictor`` case scrub-upset flips every bit of one predictor walk
       copy during write-backs. The packetizer bench flips every bit of copy 0
       of the packet FIFO walk.
   * - C3
     - The 64-bit time-stamp counter of the supervisor is one register,
       although section 8.3 states that the supervisor's state is
       triplicated, and section 14 does not list it. An upset of bit 40 adds
       2^40 oscillator cycles (12.2 hours) to the time stamp of every later
       trailer of every tap and to TIME_LO, TIME_HI and PPS_TIME, until the
       next power-on. Every one of these trailers reports its segment clean.
       An upset of a lower bit gives a smaller offset that nothing on board
       can see.
     - serious
     - The counter is held in the three supervisor copies, each incrementing
       the vote of the three, and the hold register, the PPS capture and the
       time-stamp encoder load from a reader vote. Built.
     - ``run_fault.py --only supervisor`` flips every counter bit of one copy,
       bit 40 in each copy in turn (masked) and in two copies (seen), and
       compares ``time_stamp``, ``time_code`` and ``pps_time`` with the clean
       twin every cycle. On 26d9f35 the bit-40 flip changed the time stamp for
       the rest of the run (157,959 samples). A top-level comparison of the
       trailer time stamps is open.
   * - C4
     - The time stamp of the open segment (``segment_time``) and of the
       descriptor (``desc_time``) are single registers outside the lane
       controller's copies. ``segment_time`` holds a live value through the
       whole 40 ms of a segment, so an upset in any of its 64 flip-flops
       changes the time stamp of a trailer that reports its segment clean,
       and no status bit can show it. runs/fault-injection.md, section 7,
       lists both registers as not flipped.
     - minor
     - The supervisor sends the time stamp as a 72-bit SECDED codeword, the
       lane keeps the codeword in ``segment_time`` and ``desc_time``, and the
       packetizer corrects it when it forms the trailer. Built (commit
       26d9f35).
     - ``tb/run.py top --scenario stamp-upset`` (outside CI) flips one bit of
       the codeword in ``segment_time`` of tap 3 and two bits of tap 5 in
       mid-segment. The downlink check must report the time stamps of tap 5
       and nothing else, which it does on commit 1ae1be5
       (runs/top-level-bench.md). The lane fault bench compares the lane's
       descriptor output, which carries the codeword before correction.
   * - C5
     - The read-ahead count of the lane (``ahead_count``) and its two words
       are one copy, and the words are held decoded, without check bits. A
       flip of bit 0 while two words are held gives 3. The lane then pops
       the FIFO into word 1 and the count wraps to 0, which loses three
       words in mid-line. The controller sees a header word where a sample
       is expected and truncates the segment with cause 1, reporting a
       broken line sync that never occurred. A flip from 0 to 1 offers the
       last word again. The count is control state, and neither section 14,
       point 3 nor the fault-injection record names it.
     - minor
     - The read-ahead count and pending pop are held in the lane controller
       copies and voted at the FIFO pop and in each copy, and the held words
       carry SECDED over the word and its double-error flag. Built.
     - The count and pending pop are flipped with the copies' flip-flops.
       ``run_fault.py --only lane`` flips every bit of both held words while
       both are live (74 runs, each masked with one corrected-error pulse) and
       two bits of each word (2 runs, one segment truncated with cause 2). On
       26d9f35, 52 of 60 such flips changed the segment stream.
   * - C6
     - After an rx reset the frame counter restarts at 0 (section 8.5). A
       sensor clock lost 10 ms after power-on truncates segment 0 of every
       tap. When the receivers apply their delays before the first line sync
       after the reset, every tap then sends a second, different segment 0
       with frame 0, and data packets with segment 0 and sequence numbers
       from 0. Section 6.6 tells the receiver to keep the last good trailer
       of a segment, which discards the trailer of the first segment 0 and
       leaves its packets paired with the wrong trailer. After any later rx
       reset the segment numbers repeat numbers already sent in the same
       pass. Section 14, point 4 lists the restart but not this collision.
     - minor
     - The frame counter is cleared only at power-on, and the first line sync
       after an rx reset advances it to the next multiple of SEG_LINES. Built.
     - ``tb/run.py top --scenario reset-rx`` makes two rx resets inside segment
       1 and requires strictly increasing segment and frame numbers in the good
       trailers of every tap, with a planted repeated trailer that must be
       caught. It fails on 26d9f35 (segments 0, 1, 0, 0 on every tap) and
       passes after the fix (0, 1, 2, 3).
   * - C7
     - The west and north-west neighbours moved into one block RAM per
       predictor with SECDED, so a predictor uses 16 block RAMs (17 at 176
       bands). The image then needs 173 block RAMs at 160 bands (83 % of
       208) and 181 at 176 bands (87 %), not the 165 and 173 of section 1.5.
       Sections 2.6 (distributed RAM without ECC), 3.2 and 3.3 (no
       neighbour word and no read rule), 9.1 (sources of cause 2) and
       runs/fault-injection.md, section 7 (no ECC), still describe the old
       store, so no test flips it. Section 13 has no MULT18X18D model,
       although the predictor instantiates the cell and sim/prims holds one.
     - minor
     - Update sections 1.5, 2.6, 3.2, 3.3, 9.1 and 13 for the store and the
       multiplier model, and add the neighbour store to the RAM flips of the
       fault injection.
     - runs/predictor-ooc.md records 16 DP16KD per predictor from run 13 on,
       and 17 at 176 bands. ``tb/run.py unit-predictor`` cases
       scrub-neighbour-1 and scrub-neighbour-2 flip one and two bits of a
       neighbour word; a lane-level flip of the neighbour store is open.
   * - C8
     - Section 1.2 of the specification says that the lane falls short of
       one issue every 3 cycles, and finding 1 of section 2 says that it
       issues 2 samples per 7 cycles. Both cite section 14, point 1, which
       now describes cause 5. The read-ahead removed that stall
       (runs/top-level-bench.md), so the documents no longer say whether
       the rate is met, and the full-length runs that would show it were not
       made on that commit.
     - minor
     - Remove the shortfall from section 1.2 and from finding 1, and state
       the read-ahead as built in finding 1. Done in both.
     - ``tb/run.py full`` at 160 bands passes without truncation
       (runs/full-segment.md). Open with ``--nbands 176``.

5 Review of the Area Changes
----------------------------

A fourth review worked concrete cases through the restructuring that took
the image from 99.5 % to 72.4 % of the logic cells (runs/synth-03-area.md):
flip-flop and RAM-bit upsets, resets of each domain alone, the claim that
no predictor memory read meets a write of the same word (8, 10 and 26 bands,
issue gaps of 3 cycles and more), the scrub walks, and the synchronizers
that now clear only their last stage. Findings R1 and R2 were shown by
directed simulations against the RTL, the others by reasoning.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The packetizer holds a lane's packet count in one register outside
       the copies during a packet and writes count + 1 into every copy. A
       flip of bit 3 in mid-payload (1 to 9) closes a 405-word segment after
       128 words, and the rest of the output FIFO leads the next segment,
       so every later segment of the lane is shifted against its
       descriptor. A flip of bit 0 (1 to 0) makes the lane owe a packet
       more than the segment holds, and the downlink of all eight taps
       stops.
     - serious
     - Each copy writes the lane's count in the packet's header cycle
       straight from the voted read, so no single register holds it. Built
       (commit 3ae8c16).
     - ``tb/fault/run_fault.py --only packetizer`` now also flips every
       register of the packetizer's own module but a named datapath list,
       in a payload word and in a trailer word, and requires every segment
       to close after exactly its descriptor's words. It fails 47 runs on
       the RTL before the fix and passes 834 of 834 after it.
   * - R2
     - The rebuilt accumulator walk of the coder writes back on one
       unprotected flag. A 0 to 1 upset in any bubble cycle of a coded line
       writes a stale sigma into a band as a valid codeword, and the coder's
       k differs from the decoder's for the rest of the segment, with no ECC
       flag and no truncation (band 158, 4,037 word errors in the directed
       run, the segment closing normally).
     - serious
     - The walk starts and writes back only while no coded segment is open,
       and in a bubble the last written word is held, so an upset of any
       write flag rewrites a word with its own value. Built (commit
       e7eafe1). The gate itself rests on two single flip-flops whose upset
       spoils the segment on its own.
     - ``tb/run.py unit-coder`` cases upset-scrub, upset-fix, upset-write
       and upset-ram set each write flag in 100 bubble cycles of a coded
       line and require the model's output. All four fail before the fix
       (4,069 to 4,146 word errors) and pass after it at 160 and 176 bands.
   * - R3
     - The output FIFO walk's state, position and flip registers are single
       copies (C2 in a new form). A flip that turns FETCH into SEEK makes
       the walk write the previous address's word over the current one, and
       an unused state code stops the walk for good.
     - serious (as C2)
     - Built with C2: the output FIFO walk and the output FIFO pointers are
       triplicated, and every unused step returns to IDLE.
     - As C2, with the output FIFO pointer group flipped by the same lane runs.
   * - R4
     - C1 has widened. The next values of the host register bank and the
       lane controller's conditions (band step, open event, time-out, word
       load and word count, frame check) are formed once and loaded into all
       three copies. A configuration upset in the word-count multiplexer
       sets a wrong descriptor count in every copy, with the lasting shift
       of R1.
     - serious (as C1)
     - Each copy forms its own conditions and next values from its own vote, in
       the lane controller, the register file, the supervisor and the
       packetizer. Built. The lane controller costs 1,781 LUT equivalents a
       lane against 928 before, and the host and supervisor 7,841 against
       4,056.
     - As C1.
   * - R5
     - The trailer's word count is loaded once in the header cycle and held
       through the five trailer words, so an upset there sends a wrong
       segment size in a trailer that reports clean.
     - minor
     - The trailer's word and packet counts are read from the descriptor
       and the voted count every cycle. Built (commit 3ae8c16).
     - The extended packetizer fault run of R1 flips the former register in
       the first trailer word and fails before the fix.
   * - R6
     - The packetizer's tx reset reaches the core domain through one
       synchronizer whose output goes to all three copies. One flip of its
       last stage in a directed run gave 22,183 output mismatches and sent
       242 of 370 packets. The same holds for the core reset toward the tx
       domain.
     - serious
     - Three synchronizers each way, one in each core and tx copy of the
       packetizer, voted by every reader. Built.
     - ``run_fault.py --only packetizer`` flips the last stage of each of the
       three in both directions, in a payload and in a trailer word (12 runs,
       masked), and the same stage in two copies, which is seen at the outputs.
       A flip of the single synchronizer of 26d9f35 gave 22,669 mismatches with
       no segment closed.


6 Review of the Triplication Changes
------------------------------------

A fifth review worked concrete cases through the changes that gave every
copy its own voter, triplicated the walks and pointers, and added the record
that closes the segments open at a loss of lock: upsets of one copy and of
one consumer vote, the walks against functional writes across the clock
crossing, losses of lock with a descriptor pending, a packet in flight, no
open segment and two losses in one segment, two rx resets in one segment,
and the release of each domain's reset. Finding L1 was shown by a directed
top-level simulation, L2 by a unit simulation of the record and L3 by
reasoning. The predictor walk's port and hit logic, the accumulator walk,
the register-file copies and the receiver's delay timing were read but not
worked through.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - An upset of the pending flag of the lock record, which has one copy,
       while a lane has an open segment with packets sent, offers a closing
       descriptor with cause 5. The packetizer sends a trailer for the
       packets sent so far and marks the lane fresh. The segment's own
       descriptor then takes its full word count from the output FIFO, so
       64 words are taken from the next segment for every packet already
       sent, and that segment's trailer is clean. Every later segment is
       shifted, and at the end of input the packetizer waits on the lane.
     - serious
     - A closing descriptor is offered only while the lane has given no
       word since the core reset. Otherwise it is dropped as if it had been
       popped. Built.
     - ``tb/run.py top --scenario lock-upset`` sets the pending flag of tap
       3 in mid-segment 1 and requires every segment of every tap to match
       the model. It fails before the fix (tap 3, segment 1 truncated with
       cause 0x20 and its first packet wrong) and passes after it with
       1,136 packets and 16 exact segments. It runs outside CI.
   * - L2
     - A core reset that falls between the closing trailer and the arrival
       of its pop in the oscillator domain leaves the pending flag set, so
       the closing trailer is sent again after the reset. The segment number
       repeats, and LANE_STATUS and FAULT count the closing twice.
     - minor
     - The pop returns as a toggle that no core reset clears, formed in
       the cycle of the pop (specification, section 9.1). Built.
     - ``tb/run.py unit-lock-record`` (in CI) pops the closing descriptor
       and applies a 16-cycle core reset in each of the eight core cycles
       after the pop. On the previous record it fails at offsets 0 and 1
       (the descriptor is offered again); with the toggle it passes. Its
       planted twin sets the pending flag after the reset and must see the
       second offer.
   * - L3
     - The closing trailer takes the active CAMERA_MODE when it is offered.
       A loss of lock after one lane has been granted the next segment with
       a new mode gives the trailers of the lanes still closing the old
       segment the new mode.
     - minor
     - Section 9.1 states the case. The record keeps no mode, because the
       window is one line in a change of CAMERA_MODE and the image has no
       logic cells to spare.
     - None: a documented limit.

7 Review of the Logic-Cell Round
--------------------------------

A sixth review worked concrete cases through the changes that took logic
out of the copies (commit 9ad75d5): upsets of the receiver's single sample
count in every phase of a line, the lane controller's unvoted wait counts,
its single frame compare and word limit, the input and output FIFO walks
with offsets against pops and functional writes (a directed bench of
140,188 words with 24,781 flips, 4,658 write-backs below the read pointer),
the modulo-16 packet count, the descriptor queue of 8 entries, the counters
that vote inside their carry chains (200,000 vectors against the
behavioural model at five widths) and the carry-end hook of the flow. No
case spoils more than its segment or hangs a lane. The predictor and
accumulator walk changes, the tx copy's read schedule, the PFUMX selects
and the 176-band build were read but not worked through.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - The push of a finished packet is not counted in the room flag of the
       next start, so with 6 entries in use the next packet starts while
       that push is in flight and its own push fills the queue. The
       specification claimed at most 7 entries in use, and the queue runs
       exactly full with no spare entry.
     - minor
     - Section 6.5 gives 8 entries as the bound and derives it. A ninth is
       not possible, because no packet starts with the queue full. Stated.
     - A monitor of the write and retire pointers in the incompressible
       CI scenario reached 8 in all three core copies, and the run passed.
       No assertion in the committed bench checks the bound.
   * - A2
     - The trailer of a lane whose segment lost a packet at a tx reset is
       written with fresh check bits over the stored time word, so a single
       upset of that lane's time codeword leaves uncorrected, in a trailer
       with a good CRC. The segment is flagged (cause 7), but nothing marks
       its time field.
     - minor
     - Use fresh check bits only for a trailer sent again after a damaged
       trailer acknowledgement, and the lane's own check bits otherwise.
       Not done.
     - Open. A directed run (bit 45 of tap 5's codeword flipped just before
       a tx reset at line 6) showed the uncorrected stamp, and the downlink
       check, which compares time stamps only of exact segments, passed.

8 Lane Races and Sign-Off Flow
------------------------------

The faults below were found at commit fe8fae2 by working lane events
through every cycle of a segment's close and start, by tracing the
descriptor's word count after a coder time-out, and by reading the
crossing list and the sign-off targets of the flow. Each row names the test
that fails on fe8fae2 and passes after the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 31

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - Any lane event in CLOSE before ``seg_done`` sent the lane to STOP.
       The coder, which had taken the last sample, ignored the flush, its
       ``seg_done`` arrived in STOP and was lost, and the DRAIN time-out
       closed the segment 874 us later with its size unknown. The lane
       missed the next boundary. A size limit that cut only the last word
       did this every time.
     - major
     - An event in CLOSE marks the segment truncated with its cause and
       the lane keeps waiting for ``seg_done`` (section 9.2).
     - unit-lane-events, close window of every event (CI), and the
       top-level scenario limit-last-word at 176 bands.
   * - B2
     - An event in the START cycle withdrew the start pulse but left
       ``coder_open`` set, so STOP flushed a coder that was never started.
       After the DRAIN time-out the descriptor claimed words that were never
       written, and the packetizer waited for them, stopping every tap.
     - major
     - A truncation keeps ``coder_open`` as it was, so such a segment
       closes at once with zero words (sections 9.2 and 5.5).
     - unit-lane-events, start window (CI), and the top-level scenario
       rx-reset-start, eight rx resets 150 to 350 ns after a boundary
       line sync.
   * - B3
     - After a coder time-out the lane's own count (free words at start
       plus pops, less free words now) missed the up to four words in the
       output FIFO's read pipeline, which then led the next segment of the
       lane, misframed with no flag.
     - major
     - The descriptor takes the coder's write count, which ``start``
       clears and ``clear`` keeps (sections 2.9 and 9.3). The lane's
       balance counter is removed.
     - unit-lane-events, coder_timeout case (CI).
   * - B4
     - A segment cut in INIT reported the band-table entries forwarded as
       samples and one line.
     - minor
     - A cut in INIT clears the band count (section 5.5).
     - unit-lane-events, start window (CI).
   * - B5
     - The crossing list had no spi to core line for the read response
       register, and the osc to spi reset line missed six reset pins of the
       command address, so the first routed image would fail its crossing
       check.
     - minor
     - Lines added (constraints/crossings.txt), and ``make crossings``
       checks every crossing of the packed netlist against the list before
       any layout (section 11.2).
     - make crossings (CI) fails the old list on 38 pins and passes the
       new one.
   * - B6
     - The release's seed runs and ``make bitstream`` used the placement
       without the copy regions.
     - major
     - The seed runs and the bitstream use the sign-off run with the
       regions (section 11.6).
     - scripts/check_flow.py (check self-test) fails the Makefile, pnr.sh
       and release.sh of fe8fae2.
   * - B7
     - Every place-and-route run, the sign-off runs included, passed
       ``--timing-allow-fail``.
     - major
     - Only a diagnostic run adds it (PNR_DIAGNOSTIC=1), and its checks
       file fails.
     - scripts/check_flow.py, as B6.
