# Packetizer Protocol Model Check

## 1 Design

The downlink packet protocol between the packetizer's core side and its tx
side (specification sections 6.4 to 6.6) is checked with two Murphi models,
run by the Rumur model checker. The RTL of the packetizer existed before the
models were written, so the models check the protocol as built in
`hsi_pkt_core_copy`, `hsi_pkt_tx_copy`, `hsi_pkt_desc_copy` and
`hsi_packetizer`, not a design derived from them. The files are listed
below.

| File                               | Content                                                  |
|------------------------------------|----------------------------------------------------------|
| model/murphi/pkt_protocol.m        | message-level model of the core side, tx side and lanes  |
| model/murphi/pkt_core_pipeline.m   | cycle model of the core-side control and its tables      |
| model/murphi/check.py              | builds and runs both models and their mutants            |

`make model` runs `check.py`, which writes each variant of a model, turns it
into C with `rumur`, compiles it with `cc -O2 -mcx16` and runs it with a
limit of 300 s. A run passes when its result matches the one expected: no
error for the models, a named error for each mutant and counterexample. A
time-out, a missing tool or an unparsed log fails the run.

## 2 Message-Level Model

The message-level model has two taps, each with two segments of zero, one or
two data packets, and a descriptor FIFO of two entries. One double-bit error
and one tx reset are injected at any point. A packet is built in one step
between its start and its finish, so that a tx reset can fall inside it.

The state is split by owner as in the RTL.

| Owner     | State                                                              |
|-----------|--------------------------------------------------------------------|
| lane      | open, ended, descriptor pending or done, full packets waiting, cut |
| core side | phase, data packets taken, packets in flight, damage mark, packet being built, tx reset seen |
| FIFO, core writes | entry tap, trailer mark, segment, sequence, trailer flag and count |
| FIFO, tx writes   | sent, acknowledged, damage flag                            |
| tx side   | idle, sending or in reset                                          |

The lane changes its state only through its own rules and through
`desc_pop` and `packet_double`. Ownership is kept by the structure of the
rules, each of which writes only its own side's state and the handshakes
that side drives. It was checked by reading the model, not by a property.
Every packet that leaves with a good CRC is compared with a record of what
the core side took from the lane. The checks are listed below.

| Check                                                          | Kind      |
|----------------------------------------------------------------|-----------|
| a good trailer never leaves ahead of a data packet of its segment | order  |
| no data packet of a segment leaves after its good trailer      | order     |
| no data packet leaves twice with a good CRC                    | duplication |
| the trailer's packet count equals the data packets taken       | data      |
| a segment with a damaged or missing data packet has a flagged trailer | data |
| `desc_pop` only after a good trailer, and only with a descriptor pending | data |
| an acknowledgement for a tap with nothing in flight            | unexpected message |
| a trailer acknowledgement outside the trailer phase, a data acknowledgement inside it | unexpected message |
| `packet_double` while a descriptor is pending                  | unexpected message |
| packets in flight equal the tap's FIFO entries outside a reset | invariant |
| the trailer phase holds exactly while the tap's trailer is queued | invariant |
| every segment of every tap can still end                       | liveness  |
| no state without an enabled rule before all segments end       | deadlock  |

## 3 Cycle Model of the Core Side

The core side reads its lane records (phase, packets sent, packets in flight,
damage mark, and the registered ready, closing and trail bits) and writes
them one or two cycles later. The cycle model follows `core_state_t` and the
next-state logic of `hsi_pkt_core_copy` line by line: the scan over eight
lanes, the header, payload and trailer steps, the registered finish and
acknowledgement events, the descriptor push a cycle after the finish, the
retire a cycle after the acknowledgement is read, and the datapath registers
`lane_damaged` and `lane_packets` that feed the header and trailer words.
It has no stall or bypass that the RTL lacks. Lanes 0 and 1 carry traffic
and the other six never ask for a packet.

Each cycle chooses three inputs: room in the FIFOs, whether the
acknowledgement crossing is ready to retire, and whether the tx side
acknowledges its oldest packet clean or damaged. A tx reset first stops the
acknowledgements, then raises `tx_down` for one cycle or more. One fault is
injected, a double-bit error or a tx reset. A data packet has one payload
word and a trailer has its five words, so the status word and the cause word
of the trailer are written in different cycles and compared.

Besides the checks of section 2 that apply to one side, the cycle model
checks that a data packet is started only while its lane holds its words,
that the header carries the right sequence number, that the trailer is
started only in the closing phase, that a trailer is queued only when no data
packet of its tap waits for an acknowledgement, that no tap has two trailers
queued, and that the descriptor FIFO never overruns with the room flag a
cycle old.

## 4 Results

The runs below were made with Rumur 2025.02.02 and four threads. `make model`
ran all twelve runs in 7 min 28 s.

| Run                                      | States    | Time  | Result                                              |
|------------------------------------------|-----------|-------|-----------------------------------------------------|
| protocol                                 | 1,478,877 | 17 s  | no error, liveness proved                           |
| protocol, strict trailer count           | 136,575   | 0 s   | second good trailer for one segment (section 5.1)   |
| pipeline, 8 lanes, 2 segments per tap    | 5,856,344 | 83 s  | no error, liveness not checked                      |
| pipeline, 8 lanes, 1 segment per tap     | 1,455,285 | 178 s | no error, liveness proved                           |
| pipeline, 3 lanes, 2 segments per tap    | 3,147,726 | 61 s  | no error, liveness not checked                      |
| pipeline, 2 lanes, 2 segments per tap    | 13,819    | 0 s   | data packet started without words (section 5.2)     |

No RTL bug was found. Every mutant below breaks one rule of the RTL and was
caught, which shows that the check it breaks is live. The number of states
explored before an error differs from run to run, because the threads reach
it in a different order.

| Mutant                                                     | States  | Error reported                                   |
|------------------------------------------------------------|---------|--------------------------------------------------|
| tx reset does not mark the taps in flight                  | 11,635  | segment with lost or damaged data reported clean |
| trailer started without waiting for packets in flight      | 6,737   | data acknowledgement in the trailer phase        |
| damaged trailer acknowledgement closes the segment         | 2,420   | segment closed without a good trailer            |
| trailer held back after any damage (message model, deadlock check off) | 707,157 | liveness property violated           |
| tx reset not merged into the damage mark (cycle model)     | 145,614 | segment with lost or damaged data reported clean |
| trailer held back after any damage (cycle model, 3 lanes, 1 segment of at most 1 packet) | 95,274 | liveness property violated |

## 5 Findings

### 5.1 Two good trailers after a tx reset

Specification section 6.6 counts a packet that was sent whole but not yet
acknowledged at a tx reset as lost. When that packet is a trailer, the
segment's trailer leaves twice with a good CRC, the second copy flagged with
status bit 0 and cause bit 7. A check of exactly one good trailer per
segment therefore fails as built. The default check accepts a second
good trailer when every good trailer is correct for the data that left before
it, and the strict check fails on the trace below.

1. Tap 0 presents a descriptor with no data packets (words 0).
2. The core side writes the trailer, the tx side sends it with a good CRC
   and acknowledges it.
3. The tx reset arrives before the core side retires the acknowledgement.
4. The core side sees `tx_down`, clears the FIFO, marks tap 0 and returns it
   to the closing phase.
5. After the reset the trailer is written again, flagged, and sent with a
   good CRC. `desc_pop` follows its acknowledgement.

A receiver must keep the last good trailer, as the specification says. If a
single good trailer is required, the format must change, for example by a
retransmission mark in the trailer header.

### 5.2 The core side relies on the scan distance

The lane records are read one or two cycles after they are written, with no
bypass. A data packet's count reaches `packets` two cycles after its last
word and the `ready`, `closing` and `trail` bits a cycle later. The RTL is
correct because the scan leaves a lane after its packet and returns to it
only after visiting the other seven lanes. With two lanes the cycle model
starts a second data packet of a segment whose descriptor names one:

1. Lane 1 presents a descriptor of one data packet.
2. The core side starts the packet, writes its header and its word, and
   moves the scan to lane 0 at the finish.
3. The scan finds lane 0 idle and returns to lane 1 one cycle later, while
   `ready` still holds the value from before the packet.
4. A second data packet is started. In the RTL its payload step would wait
   for `out_valid` and then take the first word of the lane's next segment.

Three lanes pass. The eight lanes of the RTL leave a margin of five cycles,
so this is no bug, but a change to the lane count or a scan that skips idle
lanes would break it.

### 5.3 Decisions in the rules

The rules left the following open, and the models take them as stated.

- Flagging too much is allowed. A segment whose data left whole is still
  flagged after a tx reset, or after its own trailer was damaged, and the
  checks only fail a segment reported clean with damaged or missing data.
- The tx reset lasts until the core side has seen it. The specification
  gives no minimum width for `tx_rst`. A pulse too short for `hsi_sync2`
  would reset the tx-side pointers unseen, and the core side would then
  retire entries from a torn acknowledge pointer.
- A lane drops `open_valid` when its segment ends and presents the
  descriptor later. `packet_double` in between is ignored by the lane, and
  the packetizer's own damage mark flags the trailer.
- Acknowledgements return in the order of the descriptor FIFO, so their tap
  and trailer mark are read from the core side's own entry, and the tx side
  writes only the damage flag.
- A segment can have no data packets (a descriptor of zero words).
- Packet FIFO room is freed when an entry is retired, not when the tx side
  reads the packet. The 67-word margin of the packet FIFO is not checked.

## 6 Directed Tests

Each counterexample and mutant trace above is written as a scenario for the
testbench. The link is checked with the CRC, header and trailer fields of
section 6.

| Test | Scenario                                                                 | Expected                                                   |
|------|--------------------------------------------------------------------------|------------------------------------------------------------|
| D1   | Tap 0 segment with no data packets. Assert `tx_rst` after the trailer's CRC has left and before `desc_pop[0]`. | The trailer leaves twice with a good CRC, the second with status bit 0 and cause bit 7 and the same segment number and packet count. One `desc_pop[0]`, after the second copy. No `packet_double[0]`. |
| D2   | Tap 0 fills two full packets. While the first is written into the packet FIFO, end the segment (`open_valid[0]` low, no descriptor yet), assert `tx_rst`, then present a descriptor of 128 words without truncation. | `packet_double[0]` pulses while no segment is open and is ignored. Sequence 0 never leaves. Sequence 1 leaves with a good CRC. The trailer counts 2 packets and carries status bit 0 and cause bit 7. |
| D3   | Tap 1 segment of any size. A double-bit error in a trailer word.         | The trailer leaves with an inverted CRC, then again with a good CRC, status bit 0 and cause bit 7. One `desc_pop[1]`, after the second. |
| D4   | Taps 0 and 1 active. Tap 1 sends one full data packet of its open segment, then presents a descriptor of 64 words while that packet is still queued or on the link. | The trailer of tap 1 leaves after the data packet's CRC, and is written into the packet FIFO only after that packet's acknowledgement has been retired. |
| D5   | Tap 0 with a descriptor pending and a double-bit error in one of its data packets. | The segment ends within the bound of section 6.6 with a flagged trailer, and tap 0 opens its next segment. |
| D6   | Tap 1 presents a descriptor of 1 to 63 words with nothing sent. Assert `tx_rst` so that the core side sees `tx_down` in the cycle of the packet's last word, sweeping the assertion over the cycles around that word. | The packet is finished from the lane and never queued. The trailer after the reset counts 1 packet and carries status bit 0 and cause bit 7. No `packet_double[1]`. |
| D7   | A segment of exactly 64 words sent as one open-segment packet before its descriptor, with the next segment's words entering the output FIFO at once. | No second data packet for the segment, the trailer counts 1, and the next segment's first packet has sequence 0. An assertion that `out_pop` never exceeds the descriptor's word count covers the scan-distance margin of section 5.2. |

## 7 Not Checked

The models leave out the core reset, the PLL-unlock trailer with the size
unknown, single-bit corrections, the CRC value, payload contents, the
triplication and its voters, and the Gray pointer crossings. The race
between the torn acknowledge pointer and `tx_down` after a tx reset (four
core cycles against two) is argued from the RTL, not modeled. The
message-level model builds a packet in one step, so the push a cycle after
the finish is in the cycle model only. Neither model has the two-cycle delay
before the tx side sees an entry. The tx side of the cycle model may
acknowledge a queued packet in any cycle, which covers every such delay.

The liveness check of the cycle model with two segments per tap ran past
five minutes (5.9 million states, still proving liveness at the limit)
and was cut to one segment per tap. Its safety
checks still cover two segments per tap. The liveness checks run with one
segment per tap cover no flag carried from one segment of a tap to the next,
which only the message-level model checks.

## 8 Run on Commit 9ad75d5

The packetizer's descriptor queue now has 8 entries, and its copies keep the
low four bits of each lane's packet count. The models keep their smallest
size (a queue of 3 entries, started only with 2 free), so neither change
alters them, and `make model` was run again on commit 9ad75d5 with rumur
installed from the Debian package. Every run gave the result it gave before:

| Run | States | Time | Result |
|---|---:|---:|---|
| protocol | 1,478,877 | 28 s | no error |
| protocol-mutant-stuck-after-damage | 707,157 | 47 s | liveness property failed, as required |
| pipeline | 5,856,344 | 118 s | no error |
| pipeline-liveness | 1,455,285 | 279 s | no error |
| pipeline-three-lanes | 3,147,726 | 71 s | no error |

The other six runs (strict trailer, two-lane and four mutants) failed with
the errors they are written to find. The modulo-16 packet count is not in
the models.
