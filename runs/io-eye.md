# Delay Sweep of One Tap

`tb/run.py io-eye` sweeps the delay of tap 3 through its 128 settings with
the DELAYF model at 25 ps per step, an assumed step (specification, section
12.7), on the receiver RTL of commit 8c233dd. The source moves every data edge
by a uniform term of 800 ps peak to peak and a Gaussian term. The bench
chooses the middle of the longest passing run and requires the choice
inside the model eye with 320 ps of setup and 320 ps of hold.

| Run (seed 1 unless noted) | Passing run | Chosen setting | Margin against the model eye |
|---|---|---:|---|
| 15 ps rms, middle rule | 28 to 96 (1,725 ps) | 62 | 425 ps |
| 15 ps rms, middle rule, seed 3 | 28 to 95 | 61 | 400 ps |
| 60 ps rms, middle rule | 30 to 91 (1,550 ps) | 60 | 60 ps |
| 60 ps rms, first passing setting (planted) | 30 to 91 | 30 | -690 ps, rejected |
| 15 ps rms, eye clipped by a 1,225 ps offset | 79 to 127 | 103 | 175 ps |

The planted run fails as it must (`FAIL MARGIN setting 30 leaves -690 ps`).
Settings 28, 29, 95 and 96 passed the line checks with bit errors in their
samples, which the host's checks cannot see. The test took 1 min 33 s and is
not in CI. Two runs of seed 1 gave identical output. The DELAYF step, the
sensor's edge spread and jitter, the board skews and the drift are assumed,
and the bench models neither setup and hold nor clock jitter.

## Run on Commit 9ad75d5

On commit 1ae1be5 the bench failed at every setting with 3 bad lines,
because it never connected the receiver's power-on reset after that port was
added (commit 73c6c29), so the frame counter started at 64 and every line
was judged bad. The run recorded above was not repeated after that port
was added. The bench now
drives the reset, and on the receiver of commit 9ad75d5 (`tb/run.py
io-eye`) it gives the same figures: eye 28 to 96 (69 settings, 1,725 ps),
setting 62 chosen by the middle rule, 425 ps margin, 4 lines without error
at that setting, and the planted first-pass rule is rejected.
