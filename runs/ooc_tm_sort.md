# tm_sort out of context

The sort keeps a 16-entry array of ranks sorted by {empty, key} and inserts
two candidates per cycle, in index order, for 15 cycles. A new candidate
goes before an entry only on a strictly smaller key, because every entry
already in the array has a lower index, so the compares are 13 bits wide and
carry no index. Each entry moves down by the number of new candidates ranked
before it, or takes one of them. Empty entries hold key 0 and index 0 under
the empty flag, and an invalid candidate never goes before one, so unused
ranks carry index 0, as in the model. `done` rises 16 cycles after `start`,
and the outputs are loaded from the array's next state on the last
insertion.

The compares are made a cycle ahead. Each entry holds two flags that say
whether the even and the odd candidate of the pair being inserted go before
it. In the same cycle each entry compares its value with the next pair, and
the results move into the flags through the same selects as the values. The
order within the next pair and its four compares with the current pair are
registered a cycle ahead too. Start sets every flag, which places pair 0 on
entries 0 and 1 of the cleared array, so an invalid candidate of pair 0 is
given key 0 and an odd one index 0.

The inputs are captured in the start cycle. Pairs 0, 1 and 2 go into the
current, next and upcoming pair registers, pair 3 into its staging register
and pairs 4 to 14 into stash registers, from which each moves into its own
staging register in the cycle before it is upcoming. The upcoming register
is loaded from the OR of the staging registers.

## Compares a cycle ahead (the sort change on 28bde2e)

### Cause

The setup analysis of the routed runs AO to AR in
`runs/pnr_routing_attempts.md`, timed at 7.6 ns instead of 8.33, puts two
sort groups next after the ones already fixed: the middle copy of the
candidates (`candidates.c` in tm_core) through the 12-bit negate of
`magnitude` into the first pair and its order compare (19 levels), and the
insertion compare (`entry[N].take_own`, `take_two`, `merged`). Out of
context, 28bde2e shows both kinds:

```
Info:    routing  1.02  4.59 Net feed[0] (83,35) -> (85,37)
Info:      logic  0.33  5.61 Source $nextpnr_CCU2C_0$CCU2_COMB0.F
Info:      logic  0.18  6.51 Source feed_odd_first_LUT4_Z.F
Info: 2.13 ns logic, 4.68 ns routing
ERROR: Max frequency for clock 'clk': 146.71 MHz (FAIL at 160.00 MHz)
```

That is seed 1, from a staging register through three LUT4 of the feed into
the pair order compare, its feed-out cell and a LUT. Seed 2 runs from an
entry value through a compare, `take_even` and two multiplexer LUTs (6.03
ns, 4.16 of it routing).

### Fix

- Each entry compares its value with the next pair and passes the results
  through its word multiplexer as two more bits, so the flags of the next
  cycle follow the entries. The insertion step is one select LUT and two
  multiplexer LUTs after the flag registers, and the compare path is one
  seven-cell chain and two multiplexer LUTs.
- A third pair register (upcoming) takes the OR tree, and the order within
  the next pair and its four compares with the current pair are taken from
  the next and upcoming registers on the same seven-cell chains. They reach
  the entries as registers, one copy per half of the array.
- The next pair has four copies, one per group of four entries.
- In the start cycle, pairs 0 and 1 are compared on five chains of their own
  straight from the ports, and `start` only selects between those and the
  pipeline compares in the LUT in front of the order registers. The ports
  otherwise reach only registers, through at most one LUT, and `start` only
  reaches LSR and CE inputs and LUTs in front of registers. A port compare
  of the two pairs is ANDed with the valid flag of the candidate that goes
  ahead, because an invalid candidate of pair 1 could otherwise go before an
  invalid one of pair 0 on its key.
- In tm_core the key is registered in `magnitude` (360 flip-flops). The
  middle copy is loaded in cycle 42 and holds until the next event's, and
  the sort takes the keys in cycle 81, so the schedule does not move.

Pair 0 is inserted in the first cycle after start, as before, and `done`
still rises 16 cycles after `start`.

### Result

`scripts/ooc.py` at 160 MHz, two seeds side by side and the third after,
on an export of 28bde2e and on the working tree of the change:

```
python3 scripts/ooc.py --top tm_sort --freq 160 --seed N --out build/ooc/sort_v3/sN rtl/core/tm_sort.v
```

| Version | Fmax seeds 1, 2, 3 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 28bde2e | 146.7 (fail), 165.9, 166.7 | 1555 | 1083 | 234 | 1166 |
| the sort change on 28bde2e | 227.9, 224.8, 238.8 | 1822 | 1226 | 297 | 1232 |

The cell counts were equal on all seeds. The worst path is now the compare
path of the flags on every seed, from a next pair copy through one chain and
two multiplexer LUTs (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source group[3].next_copy_TRELLIS_FF_Q_22.Q
Info:    routing  1.25  1.65 Net next_pair[15] (80,59) -> (81,55)
Info:      logic  0.29  2.58 Source entry[13].compare[1].slice[6].chain$CCU2_COMB1.F
Info:    routing  0.94  3.52 Net next_odd_before[13] (82,55) -> (87,56)
Info:      logic  0.18  3.70 Source entry[14].word_bit[0].lower_entry.shift_lut.F
Info:      logic  0.18  4.33 Source entry[14].word_bit[0].lower_entry.merge_lut.F
Info: 1.68 ns logic, 2.77 ns routing
Info: Max frequency for clock 'clk': 224.77 MHz (PASS at 160.00 MHz)
```

Two versions between were not committed. With the order compares left to
the adder mapping and `start` selecting their operands, seeds 1 and 2 gave
207.9 and 212.2 MHz at 1,762 cells, with the worst path through that
operand LUT, the adder compare and its feed-out cell. A first version that
gave every invalid candidate key 0 at the ports gave 223.7 and 222.5 MHz
but 2,026 cells, 264 LUT4 of them for the masks.

The ports are not timed out of context, so we timed the start cycle in a
harness outside the repository that registers `start`, `valid` and `key`
in front of the sort: `scripts/ooc.py` on seed 1, nextpnr again on the same
netlist and seed with `--sdf` added, and `scripts/setup_paths.py` on that
SDF at a short period, which lists every endpoint. Each rerun gave the Fmax
of its `scripts/ooc.py` run.

| Path of the harness, seed 1 | 28bde2e | The sort change on 28bde2e |
|---|---|---|
| Fmax (MHz) and worst path | 166.3, insertion | 217.6, flag compare |
| `start` into the pair order (ns) | 5.24 | 2.70 |
| `key` into the pair order (ns) | 5.09 | 4.01 |
| `valid` into the pair order (ns) | 4.87 | 3.56 |
| slowest other path from `start` (ns) | 3.78 (pair register) | 3.90 (staging register reset) |

Every start-cycle path is now shorter than the flag compare path (4.60 ns in
this run).

The 267 extra logic cells (17%) are 63 CCU2C for the ten order chains, which
replace one adder compare, 84 LUT4 for the two flag bits in the multiplexer
of every entry below entry 1, and 52 LUT4 for the start multiplexers of the
current and next pair registers. The 66 extra flip-flops are the 32 flags
and the pair copies, less the stash and staging registers that pairs 1 to 3
no longer use.

### Tests

- `python3 -m pytest -q -n 2 tests/rtl/test_tm_sort.py tests/rtl/test_tm_core.py
  tests/rtl/test_interface_core.py` passes (22 tests), and so does
  `tests/rtl/test_netlist_units.py -k sort` (the sort netlist on 2,000
  vectors and its planted carry fault) and the whole-design lint.
- Four faults planted by hand in copies of the RTL each fail the 3,000
  vectors of `test_sort_verilator` in the unit testbench: the port compares
  without the valid flag, pair 0 without the key mask, the odd index bit
  set to 1, and start clearing the flags instead of setting them (491, 721,
  1,484 and 4,403 errors).
- A lockstep harness outside the repository, like that of the earlier
  runs, ran the RTL of 28bde2e under a renamed module beside the new RTL
  in Verilator, compared every output in every cycle, and checked every
  `done` against a plain top-16 of the inputs of the start 16 cycles
  before. Input seeds were 11 for the shorter runs and 23 to 25 for the
  longer ones.

| Stimulus | Events | Cycles | Outputs that differ | Wrong at `done`, 28bde2e and new |
|---|---|---|---|---|
| starts 16 to 55 cycles apart, inputs scrambled outside the start cycle | 20,000 and 100,000 | 0.72 and 3.80 million | none | 0 and 0 |
| the same with resets at random cycles | 20,000 and 100,000 | 0.75 and 3.73 million | none | 0 and 0 |
| starts 1 to 30 cycles apart | 20,000 and 100,000 | 0.34 and 1.68 million | 104,556 and 521,409 cycles | 3,233 and 0, 16,128 and 0 |

The last row differs on purpose. The new RTL clears every staging register
at a start, where 28bde2e kept a loaded one and merged it into the next
event's pairs, so a start before `done` now gives the top 16 of the new
event. tm_core never starts the sort before it is done.

### Not checked

- The whole device was not placed or routed with the change, so the routed
  figures of the two sort groups are not known. tm_core out of context is
  in `runs/ooc_tm_core.md`.
- The key registers of `magnitude` are not in a floorplan region, because
  `flow/floorplan.py` places `core.sort` and `core.candidates.` in the
  middle but not `core.magnitude`.
- The specification's resource table still gives the sort 1,555 LUTs and
  1,166 flip-flops.
- The harness and the planted faults are not part of the repository or CI.
- The start-cycle paths were timed with registers in front of the ports,
  not from the resolution's `done` and `survive` and the key registers in
  their places in the core.
- The lockstep runs used the RTL branch of the compares and multiplexers.
  The synthesis branch was checked only through the netlist test.

## Insertion with the compare in the step (7e52009)

### Result

Commit 7e52009, `scripts/ooc.py` at 160 MHz, three seeds side by side:

```
python3 scripts/ooc.py --top tm_sort --freq 160 --seed N --out build/sort/v8/sN rtl/core/tm_sort.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 160.1 | 1737 | 1133 | 233 | 1166 |
| 2 | 160.4 | 1737 | 1133 | 233 | 1166 |
| 3 | 157.3 (fail) | 1737 | 1133 | 233 | 1166 |

The worst path of seed 3 runs from a copy of the pair register through one
compare, one select and three LUTs of the entry multiplexer:

```
Info:    routing  1.53  1.92 Net odd_lower[2] (73,61) -> (83,57)
Info:      logic  0.29  2.85 Source entry[9].take_own_LUT4_Z_D_CCU2C_S1$CCU2_COMB1.F
Info:      logic  0.18  3.79 Source entry[11].take_two_LUT4_Z.F
Info:      logic  0.18  6.24 Source entry[11].merged_LUT4_Z.F
Info: 2.04 ns logic, 4.32 ns routing
ERROR: Max frequency for clock 'clk': 157.26 MHz (FAIL at 160.00 MHz)
```

The test `tests/rtl/test_tm_sort.py` passes on this commit: 3,000 cases in
Verilator, 400 in Icarus and 2,000 from `python3 -m model.vectors --unit
sort`, with ties, none, 16, 17 and all 30 valid, and inputs scrambled after
the start cycle. Its planted wrong expectation fails as it should.

### Before and after

| Version | Commit | TRELLIS_COMB | TRELLIS_FF | Fmax, seeds 1 to 3 (MHz) |
|---|---|---|---|---|
| Pruned network | bb9d676 | 8926 | 6251 | 160.4, 162.4, 160.2 |
| Insertion, 15-way pair multiplexer | not committed | 1832 | 801 | 135.1 on seed 1 |
| Insertion, staged pairs and OR tree | a94208d | 1678 | 1139 | 138.5, 141.5, 139.9 |
| Order decided ahead, selects kept, fanout split | 7e52009 | 1737 | 1166 | 160.1, 160.4, 157.3 |

Insertion sort does 32 compares per cycle, about 15 logic cells each with
the carry-in and carry-out cells that nextpnr adds, and every entry bit needs
a five-way multiplexer of three LUT4s under `-nowidelut`. Those two make up
about 1,400 of the cells. The 15-way multiplexer that fed the pairs cost
about 290 LUTs. Staging each pair in a register that is zero outside its turn
replaced it by an OR tree of about 130.

The first versions missed 160 MHz by 12 to 15%. Their worst paths ran
through the pair order compare on the feed, and through five LUT levels
after a compare, because abc spread the selects over the multiplexer. The
order is now registered a cycle ahead, the compares are subtraction borrows
that leave the chain as a sum bit, and the selects and the first multiplexer
level are kept nets. That gave 150 to 154 MHz at 1,739 cells. The rest came
from a second copy of the pair register for entries 8 to 15, which halves its
fanout. The copy differs in its enable only, because Yosys
merges identical flip-flops even with a keep attribute. A third copy, for
entries 11 to 15, gave 158.8, 163.1 and 162.7 MHz on seeds 1 to 3 but 1,975
cells, because abc mapped the multiplexers differently, so it was not kept.

### Not checked or not met

- The target of about 1,500 logic cells is missed by 237 cells (16%).
- Seed 3 misses 160 MHz by 1.7%, and seeds 1 and 2 pass by less than 0.3%.
- The start-cycle path from the ports through the pair order compare was not
  timed, because the ports are not constrained out of context. In tm_core it
  starts at the resolution's outputs and the key magnitude.
- The whole design was not synthesized or placed with the new sort.

## Pruned network, the earlier version

The sort ranks 18-bit elements: the invalid bit, the 12-bit key |C| and the
5-bit global index, so one unsigned compare gives key ascending, then index
ascending, with invalid candidates last. Candidates 0 to 15 and 16 to 29
(with two padding elements of all ones) are each sorted by Batcher's
odd-even merge sort in ten stages. The 16 smallest of all 30 are then the
element-wise minima of one half and the other half reversed, a bitonic
sequence that four stages of half-cleaners sort. That is 2 × 63 + 16 + 32 =
174 compare-exchanges, one stage per cycle, and the output register makes
`done` rise 16 cycles after `start`. Only keys and indices travel, so the
network has no payload multiplexer. Unused ranks carry index 0, as in the
model.

### Result

Commit bb9d676 (the sort is unchanged since f8515fd), `scripts/ooc.py` at
160 MHz, three seeds (1 and 2 side by side, 3 later):

```
python3 scripts/ooc.py --top tm_sort --freq 160 --seed N --out build/ooc/tm_sort_sN rtl/core/tm_sort.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 160.4 | 8926 | 5712 | 1272 | 6251 |
| 2 | 162.4 | 8926 | 5712 | 1272 | 6251 |
| 3 | 160.2 | 8926 | 5712 | 1272 | 6251 |

LUT4 and CCU2C are from the Yosys `stat`, the rest from the nextpnr report.
A first run at commit 320f713, before the survivor count was taken from the
start cycle only, gave 164.9 MHz on seed 1 with 5736 LUT4.

The worst path is one compare-exchange of a half sorter. Yosys maps some
compares to LUT chains rather than carry chains and steers the result into
the flip-flops' set and reset inputs:

```
Info:    routing  1.51  1.91 Net half_data[4529] (107,31) -> (105,14)
Info:    routing  0.22  5.95 Net half_stage[7].position[23].value_TRELLIS_FF_Q_1_LSR (101,...
Info:      setup  0.29  6.24 Source half_stage[7].position[23].value_TRELLIS_FF_Q_1.LSR
Info: Max frequency for clock 'clk': 160.39 MHz (PASS at 160.00 MHz)
```

### Size

The requirements estimate 6,000 LUTs for the sort. The network takes about
5,700 LUT4 for the exchanges (two 2:1 multiplexers of 18 bits each) and
1,272 CCU2C for the compares, about 8,300 LUT equivalents. The design
review's full 32-input network with a parallel payload fetch came to about
14,500. We did not narrow the element to 17 bits by folding the invalid bit
into the key, because the unit port allows keys up to 4095 and the model
vectors use them.

### Not checked

- All three seeds pass 160 MHz by less than 2%.
- Whether Yosys removes the compare-exchanges that meet a padding element
  was not checked in the netlist.

## Fewer logic cells (ddb9b1f, 7b14ef6, 2339804)

With the carry map and netlist tidy step that `scripts/ooc.py` now runs,
the RTL of 508fb5a packs into 1,905 logic cells (1,369 LUT4, 266 CCU2C).
By output net names the LUT4 went to the entry multiplexer (about 1,090),
the feed (130), the selects (93), inverters on the valid flags (about 45)
and the count. The CCU2C are the 32 entry compares at eight cells each and
the pair order compare. Three steps, each with the same outputs in every
cycle:

- **Entry multiplexer (ddb9b1f).** abc ignored the kept selects and rebuilt
  them from the compares inside each bit, four LUT4 a bit. Below entry 1
  every bit is now three instantiated LUT4 on the selects: shift by one,
  the new pair, and a third that adds the shift by two. Entries 0 and 1
  are left to abc.
- **Valid flag (7b14ef6).** The candidates carry valid instead of empty
  from the ports on. The compares subtract `{valid_own, key_new}` minus
  `{valid_new, key_own}`, which ranks by {~valid, key} with no inverted
  flag. An idle staging register holds set flags and the feed ANDs them,
  so a stale staging register that merges into the feed after a second
  start still gives the same pair as before.
- **Seven-cell compares (2339804).** Each entry compare is a chain of seven
  instantiated CCU2C. The first half takes the carry of bit 0 from its
  LUT2 with its LUT4 at zero, so the tidy step opens the carry in, twelve
  halves pass the carry where the bits are equal, and the last half puts
  out the inverted carry, the borrow, as a sum bit. The adder mapping
  spent an eighth cell on the carry in.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 508fb5a | 1905 | 1369 | 266 | 1166 | 160.1, 159.7, 156.2 |
| ddb9b1f entry multiplexer | 1664 | 1128 | 266 | 1166 | 161.3, 157.1, 156.9 |
| 7b14ef6 valid flag | 1618 | 1082 | 266 | 1166 | 161.9, 161.5, 163.1 |
| 2339804 seven-cell compares | 1555 | 1083 | 234 | 1166 | 168.5, 162.5, 164.3 |

The runs used the command of the result section at 160 MHz with seeds 1,
2 and 3, each into its own folder, and the cell counts were equal on all
seeds. 2339804 is 350 logic cells (18.4%) below 508fb5a, which misses the
1,524 cells of a 20% cut by 31. All three seeds now pass 160 MHz. The worst
path of seed 2 runs from a staging register through three LUT4 of the
feed and the pair order compare, whose carry out nextpnr takes through a
feed-out cell:

```
Info:    routing  0.82  4.13 Net feed[0] (85,33) -> (85,35)
Info:      logic  0.33  5.15 Source $nextpnr_CCU2C_0$CCU2_COMB0.F
Info: 2.13 ns logic, 4.02 ns routing
Info: Max frequency for clock 'clk': 162.47 MHz (PASS at 160.00 MHz)
```

What is left is close to the LUT4 count of the method. A five-way select
of one-hot inputs needs three LUT4 a bit, 18 bits in 16 entries, the feed
is an OR of 15 registers, and the 32 compares take 224 CCU2C. A shift
register in place of the stash and staging registers would save 364
flip-flops but needs a LUT4 a bit for the load.

### Lockstep comparison

A harness outside the repository ran the RTL of 508fb5a under a renamed
module and each new version side by side in Verilator 5.046, and compared
`done`, `rank_index`, `rank_valid` and `truncated` after every rising edge,
in every cycle. Its stimulus was:

- the 3,000 vectors of `test_sort_verilator` and the 2,000 model vectors of
  `test_sort_model_vectors`, each as an event with the inputs scrambled
  after the start cycle in half of them;
- then random events of six kinds: clean, inputs scrambled after the start
  cycle, a second start 1 to 18 cycles after the first, a reset at a random
  cycle (with `start` in half of them), back-to-back starts 16 and 17
  cycles apart, and 30 cycles of random inputs with `start`
  in one cycle of five and `rst` in one of forty. Keys were 0, 4095, small
  or random, with all, none, 16, 17 or a random set valid.

The builds with `SYNTHESIS` defined simulate the instantiated LUT4 and
CCU2C from their INIT values, with the CCU2C behaviour of the Yosys model.

| Run | Random events | Cycles | Result |
|---|---|---|---|
| ddb9b1f with the pair order taken on ties | 20,000 | 690,928 | fails, 154,215 cycles differ, the first at cycle 129 |
| ddb9b1f with `SYNTHESIS` and a wrong INIT in the merge LUT4 | 2,000 | 68,713 | fails, 50,006 cycles differ |
| ddb9b1f, seed 1, and seed 31 with the vectors | 20,000 and 200,000 | 0.69 and 7.01 million | pass |
| ddb9b1f with `SYNTHESIS`, seeds 2 and 32 | 20,000 and 200,000 | 0.69 and 7.02 million | pass |
| 7b14ef6, seeds 3 and 33, and with `SYNTHESIS` seed 34 | 20,000 and 200,000 | up to 7.02 million | pass |
| 2339804, seeds 5 and 35, and with `SYNTHESIS` seeds 6 and 36 | 20,000 and 200,000 | up to 7.02 million | pass |
| 2339804 with `SYNTHESIS` and a wrong INIT in the compare CCU2C | 2,000 | 69,214 | fails, 53,354 cycles differ |
| tidied netlist of 2339804 (seed 1 run), seeds 7 and 37 | 5,000 and 50,000 | 226,844 and 1,813,086 | pass |

A 200,000-event run had about 571,000 starts, 69,500 resets and 297,000
completed events, 127,000 of them truncated. The netlist runs used the
Yosys ECP5 cell models. `tests/rtl/test_tm_sort.py` and
`tests/rtl/test_tm_core.py` passed on each commit (9 tests).

### Not checked

- The target of 20% fewer logic cells is missed by 31 cells.
- The pair order compare is still an adder compare with a feed-out cell.
  The seven-cell chain would fit it too and was not tried.
- The whole design was not packed or placed with these commits.
- The harness is not part of the repository or CI.
