# Testbench cases

Each `.toml` file here is one case of the top-level testbench, run with
`python3 scripts/run_tb.py --case NAME [--sim verilator|icarus] [--seed N]`.
The runner draws the events from the model's generator, applies the case's
faults, computes the expected output with the event path model and writes
everything as `$readmemh` files into `build/tb/NAME/seedN/` before the simulation.

The seed draws the events, every lane's phase, skew and drift, the
reference and release times, and the start phases of the PLL and divider
models. `make tb-seeds` runs the relock and reset cases on seeds 1 to 4,
four at a time (`runs/tb_seeds.md`). `make full-length` runs the
full-length cases of the release, which are kept out of CI
(`runs/tb_full_rate.md`).

`--rev COMMIT` builds the design of a commit, exported apart from the
working tree, and `--four-state END_US FROM_US` makes the short Icarus run
that only checks that no output is unknown from `FROM_US` on. The
Verilator build is cached under `build/tb/verilator/` by a hash of every
source it reads.

A case only says what differs from normal traffic. Event numbers in a fault
(`at`, `events`, `until`) count from the case's start-up limit, so `at = 0` is the
first event that must appear at the output. A late sender's `start_us`
counts from power-up.

## Case keys

| Key | Default | Meaning |
|---|---|---|
| `description` | | one line for the reader, copied into the log |
| `events` | 24 | events checked after the start-up limit |
| `startup_frames` | 500 | frames by which the output must have started |
| `kind` | mixed | generator event kind (`empty`, `sparse`, `typical`, `dense`, `full`), or `chains` and `ties` |
| `generator_faults` | true | false draws every event again until it has none of the generator's own CRC and tag faults |
| `boundary` | 1 | boundary of the `chains` events, or `"rotate"` for event number mod 4 |
| `latest_lane` | 20 | lane whose frames end last |
| `lead_bits` | 2 | how far the latest lane ends after the next one, in bits |
| `spread_bits` | 6 | whole-bit skew drawn for the other lanes, 0 to this value |
| `jitter_ps` | 40 | uniform edge jitter of every lane, either way |
| `drift_ps` | 300 | slow drift of every lane over the run, drawn up to this value either way |
| `realign_frames` | 450 | frames a lane may take to realign, during which it sends empty frames and its drop flag is not checked |
| `settle_frames` | 500 | frames the output may take to restart after a relock or reset |
| `left_input_delay_ps` | 0 | route delay of the reference copy to the left PLL, given to the PLL model |
| `defparam` | | list of `"path=value"` overrides of the design's parameters |
| `arp` | | events at which the host sends an ARP request for the board's address |
| `read_id` | | events at which the host reads `ID` and `SCRATCH` |
| `peek` | | tables of `at` and `addresses`, registers read and printed in the log, not judged |
| `drop_counts` | | two events at which the host reads `DROP_COUNT` of all 30 lanes, judged as below |
| `lane_status` | | table of `at` and `pairs` of lanes `[lane, like]`: `LANE_STATUS` of both lanes of every pair read at event `at` in one request, judged as below |
| `lane_counters` | | tables of `at` and `losses` (lane number to count, 0 for a lane not named): `LANE_STATUS` and `LANE_COUNTERS` of all 30 lanes read at event `at` in one request of two block reads, judged as below |
| `spy_stream` | | table of `from`, `until` (the last checked event), `period_ns` (20000) and `block` (364): block reads of `SPY_DATA` sent every `period_ns` from event `from` to `until`, judged as below |

Every lane's frame, drift included, ends between 0.15 and 0.85 bit after a
bit boundary of the reference grid. The design rounds a frame end up to the
next boundary of that grid, so the first output bit must start within one
bit period after the exact E + 400 bit periods, never before, and the
lane phases keep that test away from its edges. The drift fault is the
exception, on a lane that is never the latest.

## Faults

Each `[[fault]]` table has a `type` and the keys below.

| Type | Keys | Effect |
|---|---|---|
| `crc` | `lane` or `lanes`, `events` | one payload bit flipped after the CRC |
| `tag` | `lane` or `lanes`, `events` or `until`, `tag_offset` | wrong event tag with a good CRC, in the listed events or in every frame from power-up to the one before event `until` |
| `dead` | `lane` | lane silent from power-up |
| `late` | `lane`, `at` or `start_us`, `after_latest_bits` or `like` | lane silent until `at`, or until its frame that starts at `start_us`, then ending this many bits after the latest lane, or with the phase and drift of lane `like` at its own whole-bit skew |
| `stop` | `lane`, `at`, `frames` | lane silent for `frames` frames |
| `slip` | `lane`, `at`, `frames`, `bits` | lane phase moved by `bits` for `frames` frames, with E expected back as the return rule below says |
| `drift` | `lane`, `at`, `frames`, `ps` | linear drift of `ps` over `frames` frames |
| `relock` | `at`, `frames`, `access` | reference held low for `frames` frames, released at a random time, with register accesses to every bridged domain while it is lost when `access` is set |
| `reset` | `domain`, `at`, `hold_ns`, `up_ns`, `path` | the net `path` of the design forced to 1 for `hold_ns`, with register accesses during the reset, across its end and `up_ns` after it |
| `table_write` | `at`, `stack`, `address`, `offset_change` | a geometry entry written with its offset moved, then read back |
| `spy_freeze` | `at`, `lane`, `block` | spy buffers frozen at a random point of the frame, the lane's 96 events read back in block reads of `block` addresses (320) and compared with the frames it was sent, then re-armed |
| `rgmii_reset` | `at`, `cut_after`, `stop_ns` | SCRATCH written twice, a third write cut after `cut_after` bytes by a receive clock stop of `stop_ns`, then read back |
| `shift` | `lane`, `at`, `after_latest_bits`, `until` | lane phase moved so that its frames end this many whole bits after the latest lane's own end, back at `until` when given |
| `register` | `at`, `address`, `value` | a register written, then read back |
| `config` | `at` and one of `window = [layer, wy, wa]`, `weight_yc = [boundary, y0, c]`, `weight_az = [boundary, a, z]`, `threshold = [boundary, value]` | one finder or merger register written in mid-traffic, then read back |
| `stale` | `lane`, `at`, `frames` | slot writes of the lane stopped for `frames` events while it stays aligned |
| `enable_toggle` | `lane`, `at`, `writes` (100), `spacing` (13) | the lane's `LANE_ENABLE` bit cleared and set again in turn, one write per request, `spacing` events apart from event `at`, each at a random time of its event period |

A reset with `access = false` makes no register accesses. The register accesses of a reset follow the interface document. The first
access to a bridged domain in reset must time out and the next must be
refused at once. One request of 100 reads is timed to run across the end of
the reset, so that one of them meets the first cycle after it; its reads
must fail until one succeeds and never fail again. After the reset, the
value a timed-out write may have left is read back, and a new value is
written and read.

Frames before the start-up limit and around a relock or reset are empty and
fault-free, apart from a `tag` fault with `until`, which starts at power-up
so that the first event after E is latched carries it. The generator adds
its own CRC and tag faults to the other events. The model gives every
event the tag that more than half of its source lanes carry (specification,
Event tag), so one wrong lane never sets it.

A `stale` fault forces the lane receiver's `buf_we` low from 120 ns after
the lane's frame end before event `at` to 120 ns after its frame end of
the last event. That is after the status and frame-end words of one frame
and before the first payload word of the next, so every slot is either
written whole or left as it was. The slot reader must drop the lane for
those events, since its slots carry an older event number.

## Rules judged by the runner

The testbench prints every event of a watched stretch whole, and
`run_tb.py` judges it after the simulation. A break of any rule fails the
case, and each is printed with its event.

Latency steps. A case with `shift` faults defines one state of the lane
ends per change, in event order, and E of a state is the latest lane end
under it. From two events before the first shift to the last checked event
every output frame must carry its own event's tag and start within one
bit period after E + 400 of the current or the next state. The first frame of each new state must carry
the latency-step flag and no other frame may. A forward step must come
within `realign_frames` + 4 events of its shift. A return must come after
the lane is aligned again, at least 96 events after its shift, since a
realignment scans 32 taps of at least three frames each, and within
`realign_frames` + 8 events. While another lane is dead or silent, E waits
4,096 frames (`RETURN_FRAMES`) instead, and the return must come 4,096 to
4,096 + `realign_frames` + 8 events after the shift. A slip fault returns
by the same rule, and the events around its return have no latency check.
A lane that realigns during a return leaves its time undefined, and the
runner stops such a case. No frame may be missing except the one
just before the first frame of a return, which the specification lets the
output leave out.

Configuration writes. The events from three before a `config` write to 25
after it must each equal the model's output with the old or the new
register value. The events that carry the table-written flag must form one
run of one to ten events. Unflagged events before the run must have the
old value, unflagged events after it the new one, and no event may go back
to the old value. The runner stops a case whose write changes no output of
its events, because the case would then prove nothing.

Drop counters. Between the two `drop_counts` reads, every lane's counter
must rise by the model's drops of that lane. The 30 counters are read one
bridge access at a time, so drops from six events before a read to 48
after it may fall on either side of it. A run shortened with `--events`
moves the last read to 48 events before its last checked event. A drifting lane must also count every
loss that the testbench attributed to it at the pins, and at most its loss
limit more, and no other lane may show a loss. A lost frame is therefore
placed on the lane whose counter rose, which the output header cannot show.

Spy read rate. A `spy_stream` sends one block read of `block` spy data
addresses every `period_ns`, going round the three blocks of each of the 34
spy lanes (offsets 0, 364 and 596 for blocks of 364). The data words are
not compared, because the buffers are not frozen, but every reply must
come from the board with all its words, and must end before the next
stream request is sent. The words returned, divided by the time from the
start of the first request to the end of the last reply, must reach the
rate of the interface's UDP timing section, 364 reads every 20 us (18.2
reads per us). The PHY model writes the send and reply times to
`host_times_SIM.txt`, and a missing time or an unparsed line fails the
case.

Lane enable writes. Every event from three before the first
`enable_toggle` write to eight after the last must equal the model's output
with the lane taken or with it left out, so it never carries the
lane-dropped flag. With `drop_counts` read before and after the writes,
the drop counter rule keeps the lane's counter still as well. Events
up to three before the one in which a write is sent must have the old
value, events from eight after it the new value, and between them the
value may change once and never go back. The runner stops a case whose
writes are closer than these windows, or whose lane would be dropped while
it is enabled.

Lane status. Both lanes of every `lane_status` pair must be aligned with a
bit edge found (`LANE_STATUS` bits 3 and 4), and their `frame_pos` must
differ by exactly the whole bits between their skews. A late lane that
takes its phase from lane `like` is paired with it, so the check shows
whether the lane aligned in the middle of the same eye.

Lane counters. At every `lane_counters` read, each lane's count of losses
of alignment (`LANE_COUNTERS` bits 23:16) must equal the count that the case
gives it, counted from the lane reset, and a lane that the case does not
name must have none. Both block reads must return 30 words with status OK.
The runner stops a case whose read is later than 48 events before its last
checked event, because its reply could not arrive in the run.

`tests/rtl/test_top_smoke.py` feeds each of these rules a good input and
bad ones that must fail. For the spy read rate it also runs
`full_rate_half_speed`, whose host asks at half that rate and which must
fail on the rate alone.

## Allowed losses

A reset of the right lane domain stops the framer at once, so the output
frame on the pins when the reset is forced can be cut. The events from the
third before the reset's own event on have no defined output, and the fourth
before may be missing only when the reset is forced less than 561 bit periods
after its input end E. Every earlier event must arrive, and a frame that
arrives whole is compared as usual.

A drifting lane may lose frames at its probes and delay steps. An event that
differs from the plain expectation passes only when it equals the model's
output with that lane's frame dropped, which carries the lane-dropped flag
and the tracks without the lane. The testbench fails when a lane loses more
than 3 x (ceil(N / 1,000) + 1) frames, where N is the number of events from
the start of the drift to the last checked event.

The loopback plants such losses with `--plusarg loop_lose=EVENT` and
`loop_lose_events=COUNT`, either as the design should send them
(`loop_lose_mode=0`), without the lane-dropped flag (`1`) or with the flag
and the plain tracks (`2`). `tests/rtl/test_top_smoke.py` runs the drift
case for 100 events, which allow six losses, with six losses of mode 0 that
must pass, and with one loss of mode 1, one of mode 2 and seven of mode 0
that must each fail.
