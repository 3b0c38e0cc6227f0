# Clean-Clone CI Runs

Each run below is `env -i PATH="$PATH" HOME= .ci/run` in a fresh worktree of
the named commit, with an empty build folder, so that it starts as CI does.

| Commit | Result | Wall time | Machine load |
|---|---|---|---|
| 86cab64 | pass: check-selftest 21 checks, tb ci 29 of 29, 6 mutants caught | 8 min 55 s | none recorded |
| ad3bee6 | pass: same checks, tb ci 29 of 29, 6 mutants caught | about 27 min | four place-and-route runs and a full-segment run beside it |
| 402dac7 | fail: `check_tmr_selftest.py` could not elaborate the lane controller | stopped after the failure | one place-and-route run |
| eb15e36 | pass: check-selftest 21 checks, tb ci 30 of 30, 6 mutants caught | 1,419 s | one place-and-route run |
| 3c9a995 | pass: check-selftest 21 checks, model tests 84, tb ci 30 of 30, 6 mutants caught | 1,159 s | none |

The failure of 402dac7 came from commit de9d522, which made the lane
controller instantiate `hsi_copy_reg`. The copy check's self-test
elaborates `hsi_lane_ctrl.sv` alone from its own list of sources, which
lacked the new module, so the self-test failed, as a check that cannot run
must. Commit eb15e36 adds the module to that list.

The run of eb15e36 took longer than the twenty-minute aim. Its six short
top-level scenarios ran at two jobs in three rounds of about 220 s, and the
planted handshake run of about 200 s followed them. Commit 3c9a995 runs the
six scenarios side by side, and its run finished the testbenches about 15
minutes in. Synthesis, at about 13 minutes, and the netlist checks and
planted faults after it then set the total of 19 min 19 s, close to the
aim.

## Triplication round

Commit acf4fbd holds every change of the triplication round but the gate of
finding L1 and the later benches. `env -i PATH="$PATH" HOME= .ci/run` in a
fresh worktree of it passed in 1,715 s: check-selftest 21 checks, tb ci 47
of 47 (the port monitor's nine planted runs included), check_tmr with 79
groups as the group table lists, and 6 mutants caught. pack failed at 118 %
of the logic cells and was reported as the listed miss `pack`. The run took
longer than the twenty-minute aim, because synthesis of the larger image
took about 25 minutes beside a full-segment run, three top-level runs and
fault-injection runs on the same machine.

Commit 924809a, which adds the gate of finding L1, the datapath and lane
fault benches and the documents of the round, passed the same clean-clone
run in 1,593 s with the same results: check-selftest 21 checks, tb ci 47 of
47, check_tmr with 79 groups, 6 mutants caught and pack reported as the
listed miss. A full-segment run and top-level runs outside CI shared the
machine.

## Run on Commit 7323a24

`.ci/run` from a clean checkout of commit 7323a24 (RTL of 9ad75d5) with an
empty HOME passed in 1,559 s, beside place-and-route runs and the netlist
smoke test. check-selftest ran 23 checks (check_carry_map and its plant
added), tb ci 50 of 50 (the lock-record bench and its planted twin and the
coder case ecc-free added), check_tmr found 79 groups, pack passed with
78,524 logic cells (93.9 %) and is no longer a listed miss, and all 6
mutants were caught.

## Runs on the Lane Race Fixes

Three clean-clone runs of `.ci/run` with an empty HOME failed before the
last one passed, each on a check that the round's changes had left behind:

| Commit | Result | Cause and fix |
|---|---|---|
| 2679200 | fail, 952 s | check_tmr_selftest: the merged lane controller lost 155 flip-flops, one copy's 172 less its 17-bit wait count, where the test required more than 172; it had passed by one flip-flop on fe8fae2 (85679a3) |
| 85679a3 | fail, 1,006 s | plant_bugs: mutant 8 not planted, because the coder's word count moved from line 222 to 224 (f61cbed) |
| f61cbed | stopped | superseded by report_seeds.py learning the votes line (23e76ae) |
| 23e76ae | pass, 890 s | |

On 23e76ae check-selftest ran 35 checks (check_flow, the packed crossing
cases and the report_pnr and report_seeds cases added), tb ci 60 of 60 (the
lane event bench, nine cases and its planted twin, added), check_tmr found
79 groups, pack passed with 78,078 logic cells (93.4 %, without the copy
input buffers that pnr.sh adds), the new crossings check passed on the
packed netlist, and all 6 mutants were caught. The machine was shared with
the netlist smoke test and a four-state run.
