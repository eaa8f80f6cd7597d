# Full-length rate run

The `full_rate` case runs the whole design at the stated input rate for
10,000 events after the start-up limit. Every lane carries four tracklets
in every event, one event every 400 ns, and the case draws each event again
until it has none of the generator's own CRC or tag faults. Throughout those
events the host sends one block read of 364 `SPY_DATA` addresses every
20 us, going round all 34 spy lanes. That is the rate given in the UDP
timing section of the interface document (a request of at most 364 reads
every 20 us, answered before the next one arrives). After the last checked
event the host freezes the spy buffers at event 10,050, reads input lane 22
back whole and compares its 96 events with the frames the lane was sent.

## Run

We ran `make full-length`, which calls `python3 scripts/run_tb.py --case
full_rate --timeout 7200` with `TB_JOBS=2`, in Verilator 5.046 on seed 1.
The design was that of commit 36e70ef (`rtl/`, `sim/` and `model/`
unchanged in the working tree), with the testbench and runner of the change
that adds this record.

```
START output checked from event 450 at 181641417 ps
LATENCY offset from the expected start: 871 to 1105 ps over 10050 events
SPYRATE 200 block reads of 364 spy addresses, 72800 words (291200 bytes) in 3996.6 us from the first send to the last reply: 18.216 reads per us (72.9 MB/s) against the stated 364 per 20 us (18.200 per us)
SPYRATE replies end 16.58 to 16.59 us after their request starts
TB PASS full_rate: 10050 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 207 of 207 replies with 0 errors, 1 output locks, 0 lane frames lost (verilator, seed 1, build 78 s, run 551 s, log build/tb/full_rate/seed1/verilator.log)
```

| Figure | Value |
|---|---|
| Events compared with the model | 10,050 (events 450 to 10,499), every track word, header field and CRC |
| Events at full occupancy | 10,000 (events 500 to 10,499), 300,000 lane frames of four tracklets, all with a good CRC and their own tag |
| Latency misses, missing frames, decode errors | 0, 0, 0 |
| First output bit after the exact E + 400 bit periods | 871 to 1,105 ps (one bit period is 2,500 ps) |
| Spy block reads during the events | 200 of 364 addresses, all answered in full |
| Spy data read | 72,800 words of 32 bits (291,200 bytes), which is 36,400 spy words of 36 bits |
| Read rate achieved | 18.216 reads per us (72.9 MB/s) |
| Read rate stated by the interface | 364 reads per 20 us, 18.200 reads per us |
| Reply end after its request starts | 16.58 to 16.59 us |
| Frozen read-back of lane 22 | 96 events, matched |
| Wall time of `make full-length` | 10 min 30 s (78 s for the inputs, the model and the build, 551 s of simulation) |
| Simulation speed | 10,902 frames (4.36 ms) in 551 s, 19.8 frames per second |

We also ran the case on seed 2, with `python3 scripts/run_tb.py --case
full_rate --seed 2 --timeout 7200` on the same design and testbench, and
it passed as well.

| Seed | Events compared | First output bit after E + 400 | Reads per us | Replies | Wall time |
|---|---|---|---|---|---|
| 1 | 10,050 (from event 450) | 871 to 1,105 ps | 18.216 | 207 of 207 | 10 min 30 s |
| 2 | 10,040 (from event 460) | 1,193 to 1,280 ps | 18.216 | 207 of 207 | 10 min 31 s |

The case ran once more on the RTL of 67c53d5, the commit of the four-seed
release run, with the pipelined slot checks and the left grid alignment
(`python3 scripts/run_tb.py --case full_rate --timeout 7200`, seed 1, on a
machine shared with four place-and-route runs). It passed with 10,016
events compared (the longer first lock leaves fewer checked events before
the freeze at event 10,050), 871 to 1,104 ps after E + 400, 18.216 reads
per us and 207 of 207 replies, in 72 s of build and 524 s of simulation.

The achieved rate counts the words returned over the time from the start of
the first stream request to the end of the last reply. The host paces the
requests at the stated period, so the figure can exceed the stated rate
only by the early end of the last reply. A board that falls behind queues
the requests, and its last reply then ends late and pulls the figure below
18.2. Each reply ended about 3.4 us before the next request was sent, and
the rule that every reply must end before then held on all 200.

## Rate check on a bad input

`full_rate_half_speed` is the same traffic for 250 events with the host
sending its block reads every 40 us. The design answers every request,
and the case must fail on the rate alone. `test_spy_rate_below_the_interface`
in `tests/rtl/test_top_smoke.py` runs it in about 30 s, and
`test_spy_rate_rule` feeds the judge a late board, a missing reply, a short
reply, an echoed request, a one-request stream and a time file that does
not parse.

```
SPYRATE 3 block reads of 364 spy addresses, 1092 words (4368 bytes) in 96.6 us from the first send to the last reply: 11.305 reads per us (45.2 MB/s) against the stated 364 per 20 us (18.200 per us)
SPYRATE spy read rate 11.305 reads per us is below the stated 18.200
TB FAIL full_rate_half_speed: 1 breaks of the rules judged after the simulation (verilator, seed 1, build 1 s, run 30 s, log build/tb/full_rate_half_speed/seed1/verilator.log)
```

| Case | Host period | Block reads | Reads per us | Verdict |
|---|---|---|---|---|
| `full_rate_half_speed` | 40 us | 3 | 11.305 | fail, rate below 18.200 |
| `full_rate` | 20 us | 200 | 18.216 | pass |

## Not checked

- The data words of the stream are not compared, because the buffers are
  not frozen while they are read and a word can then belong to either of
  two events. Only the reply header, status, count and address of each
  block read are checked, byte by byte.
- Only input lane 22 was read back frozen. The output spy lanes were read
  in the stream but never compared.
- The host sends nothing but spy reads during the events, so register
  traffic to the bridged domains at full rate was not run.
- Only seeds 1 and 2 were run, in two-state Verilator on the RTL.
- `--events` shortens the checked events but not the run, because the
  freeze stays at event 10,050.

## 4c166ea

`make full-length` passes on the RTL of 4c166ea, in a clone of 7de88b9,
beside place-and-route runs on the same machine:

```
SPYRATE 200 block reads of 364 spy addresses, 72800 words (291200 bytes) in 3996.6 us from the first send to the last reply: 18.216 reads per us (72.9 MB/s) against the stated 364 per 20 us (18.200 per us)
TB PASS full_rate: 10017 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 207 of 207 replies with 0 errors, 1 output locks, 0 lane frames lost (verilator, seed 1, build 178 s, run 1087 s, ...)
```

## 2c73350

`make full-length` passes on 2c73350, beside the release run's place and
route on the same machine, in 11 minutes of wall time:

```
START output checked from event 483 at 194841417 ps
LATENCY offset from the expected start: 871 to 1104 ps over 10017 events
SPYRATE 200 block reads of 364 spy addresses, 72800 words (291200 bytes) in 3996.6 us from the first send to the last reply: 18.216 reads per us (72.9 MB/s) against the stated 364 per 20 us (18.200 per us)
TB PASS full_rate: 10017 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 207 of 207 replies with 0 errors, 1 output locks, 0 lane frames lost (verilator, seed 1, build 80 s, run 590 s, ...)
```

## 992f23d

`make full-length` passes on 992f23d, in a clone of that commit: output
from event 417 (168.4 us), 10,083 events compared, first output bit 871 to
1,106 ps after E + 400, 207 of 207 replies, and 18.216 spy reads per us
against the stated 18.2.

## 7f12031

`make full-length` passes on 7f12031, in a clone of that commit beside the
release run's placement: 10,083 events compared, 207 of 207 replies, spy
block reads at 18.216 per us against the stated 18.200, and 584 s of run
after an 81 s build.

## dbd6016

`make full-length` passes on dbd6016 (the slot reader's counts from side
copies, the registered scan repeat and left register reads answered a
cycle later from registers), beside that commit's release run: 10,083
events compared, first output bit 871 to 1,106 ps after E + 400, 207 of
207 replies, spy block reads at 18.216 per us against the stated 18.200,
and 880 s of run after a 129 s build, with the figures of 20f22f7.


## 20f22f7

`make full-length` passes on 20f22f7, whose RTL is that of 50eee8f
(majority expected tag and the other event path fixes), beside that RTL's
routing: 10,083 events compared, first output bit 871 to 1,106 ps after
E + 400, 207 of 207 replies, spy block reads at 18.216 per us against the
stated 18.200, and 853 s of run after a 120 s build, with the same figures
as on e2d2d17.

## e2d2d17

`make full-length` passes on e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders), beside that run's routing: 10,083 events
compared, first output bit 871 to 1,106 ps after E + 400, 207 of 207
replies, spy block reads at 18.216 per us against the stated 18.200, and
562 s of run after a 65 s build, as on a9d8532.

## a9d8532

`make full-length` passes on a9d8532, the commit of its release run,
beside that run's routing: 10,083 events compared, first output bit 871 to
1,106 ps after E + 400, 207 of 207 replies, spy block reads at 18.216 per
us against the stated 18.200, and 563 s of run after an 80 s build.
