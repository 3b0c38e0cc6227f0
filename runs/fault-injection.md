# Fault Injection

## 1 Method

Each bench simulates its unit twice in one Verilator run, a clean twin and a
faulty twin, with the same stimulus and with their own copies of every
responder (register file, sinks, lanes). Every output of the two twins is
compared in every cycle of every clock that drives it. An upset is a flipped
bit written into the faulty twin between two clock edges, by hierarchical
assignment.

The flip-flop bits of each triplicated copy are listed by
`tb/fault/flops.py`, which elaborates the copy module alone with Yosys
(`read_slang`, `proc`, no optimization) and names every flip-flop bit by
its register. Memories inside a copy (the descriptor queue arrays of the
packetizer) are listed word by word. A flip-flop run counts only when the
flipped bit is seen to differ from an untouched copy right after the flip,
so a write that does not land fails the run.

The runs were made from the repository root with:

    python3 tb/fault/run_fault.py --jobs 6 --record build/fault/records/default.json
    python3 tb/fault/run_fault.py --full --jobs 5 --record build/fault/records/full.json

The default set flips every bit of copy 0 once, at a cycle spread over the
run. The full set flips every bit four times at different cycles, in copies
0, 1, 2 and 0 again, and is kept out of CI. The totals of both are below.

| Set | Runs | Passed | Failed | Time |
|---|---:|---:|---:|---|
| default, six jobs | 2,401 | 2,397 | 4 | 3 min 8 s |
| full, five jobs | 8,917 | 8,913 | 4 | 13 min 58 s |

The four failures are the same in both sets (section 6).

## 2 Triplicated Groups

The groups and the units that drive them are below. The synthesized count is
the count of one copy that `scripts/check_tmr.py` reports after
`synth_ecp5` at 160 bands and 64 lines. The RTL lists of the lane
controller, register file and supervisor copies have the same length at
that size as in the benches.

| Group | Bench unit and configuration | RTL bits | Synthesized | Default flips | Full flips | Outputs changed |
|---|---|---:|---:|---:|---:|---:|
| lane controller | `hsi_lane`, 8 bands, 2 lines a segment, 8 lines | 229 | 217 | 823 | 2,977 | 0 |
| register file | `hsi_host` with SPI frames, 8 bands, 8 requesting lanes | 710 | 684 | 710 | 2,840 | 0 |
| supervisor | `hsi_supervisor`, shortened timers | 84 | 82 | 84 | 336 | 0 |
| frame counter | `hsi_rx`, 8 taps, 6 lines from a serial source | 26 | 26 | 26 | 104 | 0 |
| packetizer core | `hsi_packetizer`, 8 lanes, 3 segments each | 303 | 303 | 303 | 1,212 | 0 |
| packetizer tx | same | 59 | 57 | 59 | 236 | 0 |
| packetizer descriptors | same, 80 flip-flops and 192 queue bits | 272 | 78 + queue | 272 | 1,088 | 0 |

The synthesized counts are lower because synthesis removes constant bits and
moves the two read registers of each band-table port (26 bits) into the
block RAM. The 823 lane controller flips are the 229 spread flips, 396 flips
of the 66 state bits made while the voted phase was REQUEST, LATCH, START,
INIT, CLOSE or PUSH, and 198 made while it was STOP, DRAIN or SETTLE. These
phases last only a few cycles of a segment. STOP, DRAIN and SETTLE follow a
fault only, so in those runs both twins read a row buffer word with two
flipped bits and truncate the segment of frame 2, and only the faulty twin
takes the flip. The full set makes the phase flips for all 229 bits.

The reset toggles to the supervisor leave the register file per copy,
unvoted, and the supervisor votes them after each copy's own synchronizer. A flip of `reset_toggle` in one register-file copy changes
that copy's toggle for one cycle (3 of the 710 runs). The host bench
compares the toggles as voted, and the supervisor bench injects the same
one-cycle glitch on each copy's toggles (3 runs, no output changed).

## 3 Comparison Seen to Fail

The same bit flipped in two copies must reach an output. The runs below
show that the comparison sees it in every bench.

| Bench | Bit flipped in copies 0 and 1 | First output change |
|---|---|---|
| lane | `state_q[9]`, `state_q[60]`, `hold_q[45]` | cycle 10,079, 12,066, 10,079 |
| host | `state[88]` (table_limit), `state[614]` (mode_active) | same cycle |
| supervisor | `state[6]` (core_assert), `state[29]` (sensor_lost) | next cycle |
| receiver | `count[3]` | next header word |
| packetizer | core `state[10]`, tx `state[20]`, desc `wr_ptr[0]` | within 710 core cycles |

Two planted runs apply the single-bit check to a word with two flipped bits
(row buffer, packet FIFO), and both checks report the fault.

## 4 Single RAM Bits

One bit of a stored word was flipped after the word was written and before
it was read. Each single flip must be corrected, raise the memory's
corrected-error pulse, and leave the outputs bit-exact in every cycle.

| Memory | Words | Bits flipped | Runs | Result |
|---|---|---|---:|---|
| input FIFO, newest word | mid-line and at a line start | 0, 14, 26, 28, 29, 33, 35 | 9 | corrected, stream bit-exact |
| input FIFO, head + 1 | mid-line | 3, 20, 32 | 3 | corrected, stream bit-exact |
| input FIFO, word at the write pointer | mid-line | 0, 14, 28, 35 | 4 | overwritten, no pulse, bit-exact every cycle |
| row buffer | pixel 20, bands 2 and 3, row 0 | 0, 13, 27, 30, 34 | 5 | corrected (4 reads), bit-exact |
| band state | band 3, beats 0 and 1 | 9 bits | 9 | corrected, bit-exact |
| accumulators | band 5 | 0, 4, 19, 26, 29 | 5 | corrected, bit-exact |
| output FIFO | next stored word | 0, 31, 63, 66, 71 | 5 | corrected, bit-exact |
| output FIFO | last word of a segment, held | 5, 70 | 2 | scrubbed, bit-exact, **no lane pulse** |
| packet FIFO | next written word, 2 times | 0, 7, 31, 63, 64, 71 | 12 | corrected, downlink bit-exact |
| band table, one copy | active band 3 and staging band 5 | all 13 | 26 | masked, written back |
| band table, all three copies | same words | 0, 6, 9, 12 | 8 | corrected, written back |

A corrected head word of the input FIFO is written back before it is
offered, which delays the next issue by one cycle as the specification
allows. Those runs are compared as streams of output words and descriptors,
which are identical, and not cycle by cycle. The flips at the write pointer
during a line (design review finding 4) left the output unchanged in every
cycle, also with two bits flipped.

## 5 Two RAM Bits

Two bits of one word were flipped as above. A lane memory must raise its
double-error pulse and `fault_cause[2]`, truncate the open segment with
status bit 0 and cause bit 2, and the segments that follow must equal the
clean twin's. The results are below.

| Memory | Truncated segment | Next segments |
|---|---|---|
| input FIFO | frame 2, 64 words, 639 samples, cause 0x04 | frames 4 and 6 equal |
| row buffer | frame 2, 77 words, 796 samples, cause 0x04 | equal |
| band state | frame 2, 25 words, 214 samples, cause 0x04 | equal |
| accumulators | frame 2, 26 words, 221 samples, cause 0x04 | equal |
| output FIFO, word of the open segment | frame 2, 25 words, 220 samples, cause 0x04 | equal |
| output FIFO, last word of a closed segment | frame 2, 38 words, cause 0x04 | **fails**, see below |

A one-cycle `packet_double` pulse into the lane during the segment of frame 2
truncated that segment with cause 0x80 (24 words, 209 samples), and frames
4 and 6 equalled the clean twin's.

In the packet FIFO a double error sent its packet with the inverted CRC and
every other packet unchanged. The segment's trailer carried status bit 0 and
cause bit 7 in all three runs, and `packet_double` pulsed in the two runs
where the lane had no pending descriptor. A band-table word with two flipped
bits in one copy was masked and written back.

## 6 Failed Runs

Four runs fail and stay in the set.

`lane-ram-outfifo_tail-0-bit5` and `-bit70` flip one bit of the last word of
the segment of frame 0 while the sinks hold. The output FIFO scrubber
rewrites the word corrected before it is read, and the data leaves
bit-exact, but the lane's `ecc_corrected` output never pulses, so LANE_STATUS
does not count the error. The specification counts every corrected single
error there.

`lane-ram2-outfifo_tail-0-bits5-40` flips two bits of the last word of the
segment of frame 0 while the sinks hold, so that the word leaves the output
FIFO after the segment's descriptor. The word goes to the packetizer
uncorrected inside the segment of frame 0, whose descriptor shows no fault.
The error is charged to the segment then open (frame 2), which is truncated
with cause 2 although its data was sound. A corrupted segment therefore
leaves with a clean trailer. The output FIFO error needs to be tied to the
segment that owns the word, for example by marking the packet as the packet
FIFO does.

`host-table2-voted-flagged` flips the same two bits of the active band-table
word of band 3 in all three copies. The voted word decodes as a double error
on both ports, is left unwritten as specified, and the broadcast sends the
uncorrected limit (`table_limit` changed in 501 cycles). No FAULT bit, status
bit or interrupt shows it, so lanes code later segments with a limit that the
host never wrote. The specification names no fault action for the band
table.

## 7 Not Covered

- Control state that is not triplicated was not flipped: the input and
  output FIFO pointers and reset states, the receiver line states, the
  lane's issue register and output-word balance, and the predictor's and
  coder's pipeline registers. The specification lists the first ones as open.
- The neighbour store and difference registers of the predictor have no ECC
  and were not flipped.
- The lane's time stamp of the open segment and of its descriptor is held in
  one copy outside the triplicated controller and was not flipped. An upset
  there would change one trailer's time stamp, and the trailer carries no
  flag for it.
- The lane controller's ABANDON phase follows a coder that fails to close
  a segment, which no bench provokes, so no flip was made in it.
- Packetizer and lane were run apart. The packetizer's `packet_double`
  pulse and the lane's reaction to one were each checked at their own port.
- Each group was run in its own unit, not in `hsi_top`, and the lane at 8
  bands with 2 lines a segment. Raw mode, resets during a flip and
  upsets of clocks, resets or combinational logic were not run.
- One word address was flipped per memory and case, not every word.

## 8 Run on the Registered Packetizer Handshake

Commit 1a8e66d adds four flip-flops to each lane controller copy (the
arrived pop, the shown descriptor, the lost-packet pulse and the delayed
push) and sixteen to each packetizer core copy (the registered pop and
lost-packet flags of every lane). The default set was run again on that
commit with `python3 tb/fault/run_fault.py --jobs 6` and a build folder of
its own:

| Bench | Copy bits | Runs | Passed | Failed | Time |
|---|---:|---:|---:|---:|---|
| lane | 235 | 929 | 928 | 1 | 153 s |
| host | 710 | 751 | 750 | 1 | 35 s |
| supervisor | 84 | 90 | 90 | 0 | 17 s |
| receiver | 26 | 28 | 28 | 0 | 12 s |
| packetizer | core 259, tx 59, desc 272, top 240 | 850 | 850 | 0 | 131 s |
| total | | 2,648 | 2,646 | 2 | |

Every flip of a copy bit left the outputs unchanged. The two failures are
`lane-ram2-outfifo_tail-0-bits5-40` and `host-table2-voted-flagged` of
section 6, both listed in tests/known_misses.txt. The two single-bit runs
of section 6, `lane-ram-outfifo_tail-0-bit5` and `-bit70`, are among the 42
single-bit lane runs and passed; this record does not say which earlier
commit changed their outcome. The full set was not run on this commit, and
the bit counts of section 2 are those of the earlier version.

Commit de9d522 adds the two room flags to each lane controller copy (237
bits), and its default set gave 2,666 passed of 2,668 runs, with the same two
listed failures. In a first run of that set, the lane controller's two-copy
runs still named their state bits by fixed index, which the new fields had
moved onto other fields. One of them, band bit 1 flipped in two copies at
cycle 12,000, stopped the simulation with the predictor's assertion that a
neighbour-store read and write collide (`hsi_predictor.sv`, "neighbour read
and write collide"). A double upset of the band count, outside the single-
upset model of the copies, therefore drives the predictor into a hazard
that the hardware does not detect, and what then reaches the downlink was
not examined. The two-copy runs now pick cause bit 0 and band bit 7 by
field name, as intended.

## 9 Run on the Voter-per-Copy Image

This round gave every copy its own voter and next-state logic and added the
walk, pointer and receiver groups (specification, section 10.1). The default
set of `tb/fault/run_fault.py` was run on the integration of the round
(commit named in the README), four jobs side by side.

| Bench | Copy bits | Runs | Passed | Failed | Time |
|---|---|---:|---:|---:|---|
| lane | controller 248, input FIFO walk 18, write 26, read 24, output FIFO walk 20, pointers 31, accumulator walk 13 | 1,510 | 1,509 | 1 | 793 s |
| host | 678 | 727 | 726 | 1 | 116 s |
| supervisor | 165 | 182 | 182 | 0 | 89 s |
| receiver | frame 29, line 61 | 93 | 93 | 0 | 24 s |
| packetizer | core 301, tx 61, desc 272, packet FIFO walk 20 | 1,207 | 1,207 | 0 | 866 s |
| total | | 3,719 | 3,717 | 2 | |

Besides a flip of every bit of one copy of each group, the set now holds
the following kinds of run, each compared with a clean twin:

| Kind | Bench | Runs | What is forced or flipped |
|---|---|---:|---|
| vote | lane | 3 | one copy's vote of `desc_valid` held at 0 for one cycle while a descriptor waits |
| vote | host | 8 | bit 6 of tap 3's LANE_DELAY and bit 0 of the active mode, in a copy's own vote and in a reader's vote |
| vote | supervisor | 6 | the core timer and counter votes inside a copy |
| vote-core, vote-tx, vote-desc | packetizer | 514 | every bit of every vote inside copy 0, in a payload and a trailer word |
| sync | packetizer | 12 | the last stage of each of the three reset synchronizers, each direction |
| counter | supervisor | 3 | bit 40 of the time-stamp counter in each copy |
| ahead1, ahead2 | lane | 76 | every bit of both held read-ahead words, and two bits of each |
| walk, walk-two | lane | 291 | every walk bit in every step with a live word at the walk address, and the step and fix bits in two copies |
| flop-walk | packetizer | 20 | every bit of copy 0 of the packet FIFO walk |

Every flip and force of one copy or one copy's vote left the outputs
unchanged. A reader's vote forced in the host is seen for the one cycle of
the force, as intended. The two failures are the listed
`lane-ram2-outfifo_tail-0-bits5-40` and `host-table2-voted-flagged`.

Forces of the packetizer's votes on the shared vote of commit 26d9f35
failed 221 of 340 runs, the lane's `desc_valid` force all three, and the
host's LANE_DELAY force changed all three copies for 13,929 cycles. The
same bit-40 flip of the single counter of that commit changed the time
stamp for the rest of the run.

Not run on this image: `--full` (copies 1 and 2), the consumer votes of the
lane and of the packetizer beyond the runs above, datapath flip-flops, and
single and double flips of the neighbour store at lane level. The
predictor walk is flipped only by its unit bench (`tb/run.py
unit-predictor`, case scrub-upset). A flip of `segment_time`, which now
holds a SECDED codeword, is not run.

## 10 Datapath, Neighbour Store and Forced Votes of the Lane Groups

`tb/fault/datapath.py` elaborates the lane at 8 bands and 2 lines a segment
and lists every flip-flop outside the copy modules, down to the field of
each predictor pipeline stage, into the generated tb/fault/lane_datapath.txt
(1,587 registers with 21,282 bits, and 16 small register arrays with 1,815
bits; the block RAMs are left out). `run_fault.py --only datapath` flips 512
of these bits once each, at least one per register and one per 32 bits, 200
to 4,400 cycles after the segment of frame 2 opens, and requires every
other segment to equal the clean twin's, descriptor and words, with every
segment closed. The lane bench gained single and double neighbour-store
flips, a flip of every bit of one predictor walk copy, and a one-clock
force of two bits of each copy's own vote for the seven lane groups that
had none. The runs were made on commit 49654fb with these benches applied,
three jobs side by side.

| Bench | Runs | Passed | Failed | Time |
|---|---:|---:|---:|---|
| lane | 1,582 | 1,581 | 1 | 1,155 s |
| datapath | 514 | 505 | 9 | 1,276 s |

The lane failure is the listed `lane-ram2-outfifo_tail-0-bits5-40`. Single
neighbour-store bits (0, 13, 14, 27, 28 and 34 of band 5) were corrected with
no output change. Both double-bit cases truncated frame 2 with cause 0x04,
and frames 4 and 6 equalled the clean twin's. The forced votes (42 runs)
and the predictor walk copy flips (22) changed no output. In a first run, 6
of the 42 forces left the forced copy's next state unchanged and proved
nothing, so those bits were changed and the whole bench run again.

Of the 512 datapath flips, 415 left their segment unchanged and 88 spoiled
only that segment, 11 of them truncated. The nine failures, listed in
tests/known_misses.txt, are below.

| Run | Register | Effect |
|---|---|---|
| datapath-564, -566, -567, -869 | output FIFO out_valid, ram_valid, raw_valid, spare_valid | a word leaves once or twice more, every later segment misframed, no flag |
| datapath-1176 | coder word count, bit 9 | descriptor of 630 words for 118 sent, every later segment misframed, no flag |
| datapath-349, -992 | coder close_step[1], open | the coder stops, and the lane waits for the 65,535-cycle time-out, longer than the run |
| datapath-1384, -1568 | input FIFO fetched, repair_pending | a stale word enters a line, and an extra truncated segment follows |

A rerun of 150,000 cycles showed that the time-out closes the segment of
the two coder stalls with status 5 and that frames 4 and 6 are then exact,
but in flight the stall of about 874 us is longer than the input FIFO can
hold. Not done: the time code is left out of the segment comparison, the
runs are shorter than the time-out, the bench source waits for the lane, and
97.8 % of the datapath bits were not flipped. The bit counts come from the
RTL before optimization.

## 11 Run on the Reduced Copies

The logic-cell round (runs/synth-05-area.md) changed the layout of most copy
modules and took a few registers out of the copies, and each bench now draws
its flip lists from the RTL. The default set was run on commit 9ad75d5
(`run_fault.py --jobs 4`, 4,000 runs) and gave 3,989 passes and 11 failures,
all listed misses:

| Bench | Runs | Failed | New runs in this round |
|---|---:|---:|---|
| lane | 1,496 | 1 (lane-ram2-outfifo_tail) | wait-count time-outs of each copy in three phases, and a planted run with all three copies set |
| host | 732 | 1 (host-table2-voted-flagged) | forces of the segment-count vote inside the counter chain |
| supervisor | 182 | 0 | the time-stamp vote forced inside its counter |
| receiver | 120 | 0 | 33 flips of the single sample count, and a pair-phase flip in all three copies that must be seen |
| packetizer | 950 | 0 | 14 flips of the full packet count, 7 time-codeword runs, 2 planted runs |
| datapath | 520 | 9 (the listed datapath misses) | the registers that left the copies |

The datapath list grew with the new single registers, so the two input FIFO
flags of the known misses are now drawn as datapath-1472 (``fetching``) and
datapath-1655 (``repair_pending``). Their failures are those of before, an
extra truncated segment labelled frame 0. The `--full` set was not run.

## 12 Run on the Lane Race Fixes

Commit 586c4af removed the lane's balance counter and the coder's separate
`seg_words` register (runs/lane-races.md), and the datapath list was drawn
again from the RTL, which renumbers every datapath run after them and moves
its injection cycle. The default set (`run_fault.py --jobs 4`, 3,998 runs)
gave 3,988 passes and 10 failures, all listed misses, in 25 minutes beside
the full-segment runs and four place-and-route runs:

| Bench | Runs | Failed |
|---|---:|---:|
| lane | 1,496 | 1 (lane-ram2-outfifo_tail) |
| host | 732 | 1 (host-table2-voted-flagged) |
| supervisor | 182 | 0 |
| receiver | 120 | 0 |
| packetizer | 950 | 0 |
| datapath | 518 | 8 |

The coder word count is now datapath-1157, with the same failure as
datapath-1176 before. The two input FIFO flags pass at their new numbers
(datapath-1434 and -1617) and cycles, so they left the known misses, but
the flips of the old cycles fail as before on both RTLs, and the weakness
stays in section 14, point 3 of the specification. datapath-10545, a flip
of the predictor's last flag in context stage 20, closes the coder in
mid-segment and leaves the lane waiting for the time-out, like
datapath-349. It fails the same way on fe8fae2 at that cycle. The time-out
now sizes such a segment exactly (review finding B3), but the runs are
shorter than the time-out, so the bench still counts them as failures.
The `--full` set was not run.
