# Full 64-Line Segments of All Eight Taps

`make full-segment` (`python3 tb/run.py full --jobs 4`) ran the top-level
testbench with SEG_LINES 64 and NBANDS 160 on commit 207ef4a. Each scenario
sends 128 lines on all eight taps at the 625 us line period, so every tap
closes two full 64-line segments, and the checker compares every packet with
the model, the trailer time stamp excepted.

| Scenario | Packets | Exact segments | Truncated | Result |
|---|---:|---:|---:|---|
| lossless | 12,034 | 16 | 0 | pass |
| raw | 44,816 | 16 | 0 | pass |
| incompressible | 46,442 | 16 | 0 | pass |

The three scenarios ran side by side in 25 min 32 s of wall time. Raw mode
and the incompressible cube ran at the full line rate with no truncation,
which is the run that review finding 2 asks for.

Not run: the 176-band image at full length, and near-lossless limits at full
length (the short CI runs cover mixed limits).

## Run on commit 013c054

The area round (runs/synth-03-area.md) rewrote most units, so the three
scenarios were run again on a clean checkout of commit 013c054 with
`python3 tb/run.py full --jobs 3`. All three passed with the same packet
counts as before (lossless 12,034, raw 44,816, incompressible 46,442), 16
exact segments each and no truncation, in 22 min 18 s of wall time.


## Run on commit 86cab64

The registered read-ahead pop of the lane (commit 40c0a7c) and the two-word
output stage of the output FIFO (commit 9f92c4f) change the lane's timing,
so `make full-segment` was run again on a clean checkout of commit 86cab64,
which holds both. All three scenarios passed with the same packet counts as
before, 16 exact segments each and no truncation. The run took 59 minutes
of wall time, because four place-and-route runs and a CI run shared the
machine.

## Run on commit ad3bee6

Commit 1a8e66d registers the packetizer handshake at both ends and the
receivers' shared inputs, so `make full-segment` was run again on a clean
checkout of commit ad3bee6, which holds it. All three scenarios passed with
the same packet counts, 16 exact segments each and no truncation, in
66 min 50 s of wall time beside place-and-route and testbench runs.

## Run on commit de9d522

Commit de9d522 registers the output FIFO room tests and the band-table
broadcast in each lane and the receiver's word compares. On a clean
checkout of that commit the three scenarios passed again with the same
packet counts, 16 exact segments each and no truncation, in 65 min 32 s of
wall time beside place-and-route and testbench runs.

## Run on commit 4ebb04d

The triplication round gave every copy its own voter, triplicated the
walks and FIFO pointers, and added the predictor walk, so `make
full-segment` was run again on a checkout of commit 4ebb04d, which holds the
RTL of the round but the gate of review finding L1 (a change that acts only
after a loss of lock). lossless and raw passed with the same packet counts
as before (12,034 and 44,816), 16 exact segments each and no truncation,
in 74 and 75 minutes of simulation beside other runs. The incompressible
scenario ran after them and was stopped unfinished, about 40 % through its
capture, by the 6,500 s time limit that the command was given, so it has
no result on this RTL.

## Run on commit 1ae1be5

`make full-segment` (tb/run.py full --jobs 3) was run on a clean checkout of
commit 1ae1be5, the triplicated RTL with the gate of review finding L1, with
no time limit short of the run. All three scenarios passed with the same
packet counts as on de9d522, 16 exact segments each and no truncation:

| Scenario | Packets | Exact segments | Truncated |
|---|---:|---:|---:|
| lossless | 12,034 | 16 | 0 |
| raw | 44,816 | 16 | 0 |
| incompressible | 46,442 | 16 | 0 |

The run took 2 h 17 min of wall time, from 19:41 to 21:58, beside seven
syntheses and testbench runs (load average 20 to 35 on 15 cores).

## Run on commit 9ad75d5

The logic-cell round (runs/synth-05-area.md) changed the copies of every
unit, so `make full-segment` was run again on a checkout of commit 9ad75d5.
All three scenarios passed with the same packet counts, 16 exact segments
each and no truncation (lossless 12,034, raw 44,816, incompressible 46,442
packets), in 77 minutes of wall time beside syntheses, place-and-route,
fault-injection and testbench runs.
## Run on commit 586c4af

The lane controller's close, start and size-count changes
(runs/lane-races.md) touch every segment end, so `tb/run.py full --jobs 3`
was run again on the RTL of commit 586c4af. All three scenarios passed with
the same packet counts as before, 16 exact segments each and no truncation
(lossless 12,034, raw 44,816, incompressible 46,442 packets), in 45 minutes of wall time (01:40 to 02:25) beside CI, the
fault-injection set and place-and-route runs.
