# Routing attempts on the full device

None of the runs below reached a legal routing. The full design first
filled 84% of the logic cells, and after the carry chain fix and the
cycle-exact unit reductions it fills 72%, but router2 still stalls at about
42,000 overused wires. This record keeps what each run showed and the fixes
that followed from it. Every run used nextpnr-ecp5
0.11.1 with `--85k --package CABGA381 --speed 8`, the frozen pin list, no
allow-fail or allow-unconstrained option, and `--router2-heatmap` where the
congestion is quoted.

## Utilization after packing

| Netlist | Logic cells (of 83,640) | FFs | EBR (of 208) | MULT18X18D (of 156) |
|---|---|---|---|---|
| ab58cd2 | 69,955 (84%) | 56,993 | 120 | 135 |
| 1eb4788 | 69,862 (84%) | 56,633 | 120 | 135 |
| ffba965 | 70,690 (85%) | 56,873 | 120 | 135 |
| 4f9a914, carry map and tidy step | 66,162 (79%) | 56,914 | 120 | 135 |
| 508fb5a, reduced aligner, finder and merger | 61,033 (73%) | 56,585 | 152 | 135 |
| 19434b6, reduced spy, projection, resolution, sort, input end, output | 58,675 (70%) | 55,863 | 155 | 135 |
| 9716e2b, small synchronous resets in LUTs | 60,404 (72%) | 55,863 | 155 | 135 |

The netlist of ffba965 adds the one-frame probe dwell of the lane receiver
(b5e620d), about 40 logic cells per lane.

## Placement

Of the two placers tried, only the static placer legalised the design. The analytic
placer (`--placer heap`, default density 0.9) failed in strict legalisation
on four runs, with and without regions, each time on a register whose
control set it shares with no other register:

```
ERROR: Unable to find legal placement for cell 'lanes[27].receiver.align.shift_due_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'core.stack[0].finder.st_row[3]_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
```

With the attempt limit removed it made no progress in its first
legalisation in 25 minutes and was stopped.

The floorplan of `flow/floorplan.py` puts the lanes, their timelines and
their spy buffers on their own side of the device, the stacks and boundary
mergers in overlapping columns in stack order, the resolution and sort in
the middle, the output path on the right and the system unit at the top.
The static placer's global solution does not see the regions, so they act
through its legaliser and refinement. On the same netlist and seed they cut
the placed wirelength by 13% and raised every estimate:

| Run | Netlist | Floorplan | Placed wirelength | Right lane MHz | Left lane MHz | Core MHz | System MHz |
|---|---|---|---|---|---|---|---|
| A, seed 3 | ab58cd2 | none | 993,029 | 38.6 | 36.2 | 64.3 | 93.3 |
| B, seed 3 | ab58cd2 | sides, stacks, boundaries | 859,752 | 51.8 | 45.6 | 69.6 | 102.2 |
| C, seed 7 | ab58cd2 | sides, stacks, boundaries | 842,806 | 53.2 | 49.6 | 68.2 | 93.8 |
| D, seed 3 | 1eb4788 | sides, stacks, boundaries | 822,763 | 48.8 | 49.8 | 58.5 | 82.0 |
| E, seed 3 | 1eb4788 | as D, `--no-tmdriv` | 859,643 | 44.1 | 45.3 | 46.6 | 64.9 |
| H, seed 3 | ffba965 | as D | 838,031 | 47.5 | 54.5 | 67.3 | 84.9 |

The frequencies are the placer's estimates before routing (targets 100,
100, 120 and 125 MHz). Estimates of different netlists differ by the
critical path that the estimate happens to find, so only the wirelength
compares runs D and E with the others.

The placement of run H, from a placement-only run of the same netlist,
floorplan and seed (`--no-route`), with the mean tile of each group (X 0 to
126 from left to right, Y 0 to 95 from top to bottom):

![placement](pnr_floorplan_seed3.png)

| Group | Cells | Mean X | Mean Y | X range |
|---|---|---|---|---|
| Left lanes | 12,991 | 22.5 | 24.0 | 2 to 62 |
| Right lanes | 12,883 | 109.5 | 26.6 | 64 to 124 |
| Spy buffers | 5,969 | 66.3 | 23.0 | 2 to 117 |
| System unit | 6,683 | 56.9 | 8.4 | 19 to 96 |
| Slot reader | 7,845 | 65.3 | 40.3 | 2 to 124 |
| Projections | 13,167 | 60.6 | 60.9 | 2 to 124 |
| Finders | 35,592 | 59.1 | 73.0 | 2 to 124 |
| Mergers | 11,313 | 56.9 | 48.3 | 7 to 105 |
| Resolution | 3,753 | 58.7 | 83.2 | 28 to 88 |
| Sort | 3,551 | 76.6 | 65.0 | 42 to 100 |
| Output path | 2,553 | 96.4 | 40.8 | 74 to 117 |

The colours are those of `scripts/placement_png.py`: lanes brown (left) and
peach (right), finders purple, projections cyan, mergers yellow, sort
orange, resolution blue, system unit teal. The lanes fill the upper half of
their sides, and the finders spread over the full width of the lower half,
with the mergers, sort and resolution between them and the lanes.

## Routing

router2 removes most of the overuse in three iterations and then stalls
between 60,000 and 80,000 overused wires:

| Iteration | A | B | C | D | E |
|---|---|---|---|---|---|
| 1 | 132,306 | 123,417 | 122,270 | 118,837 | 121,867 |
| 2 | 106,325 | 87,560 | 86,786 | 83,607 | 85,669 |
| 3 | 97,058 | 72,793 | 71,166 | 67,476 | 71,262 |
| 4 | 96,760 | 67,013 | 65,507 | 61,473 | 67,928 |
| 5 | | 67,146 | 65,439 | 60,550 | |
| 6 | | 70,588 | 67,709 | 62,303 | |
| 7 | | 75,288 | | | |
| 8 | | 80,741 | | | |

An iteration took 3 to 18 minutes depending on the load of the machine.
Runs A, B, C and E were stopped once the overuse stopped falling. Run H, on
the netlist of ffba965, gave 122,430, 87,965, 72,344 and 66,308 over its
first four iterations, the same course as D, and was stopped.

Two more runs used the placement of run D (the static placer is
deterministic for a given netlist, floorplan and seed):

- F, router1. It had 241,852 of 301,625 arcs left after 221 s, 183,960 after
  1,326 s, 154,395 after 3,774 s and 134,916 after 6,395 s, when it was
  stopped. Its rate had fallen from about 130 to about 7 arcs per second.
- G, router2 with `--router2-alt-weights`. It starts much lower and falls
  further than the other router2 runs, but it too stalls, at about 54,000
  overused wires from iteration 11 on:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| G, overused wires | 73,954 | 67,917 | 64,320 | 61,560 | 60,086 | 58,482 | 57,635 | 56,506 |

| Iteration | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|
| G, overused wires | 56,204 | 55,016 | 54,459 | 54,780 | 54,108 | 54,093 | 54,482 |

G was stopped after iteration 15. The alternate weights reached the lowest
overuse of any run, so the flow now uses them with router2, but no router
setting tried here brings the design near a legal routing.

The heatmap of run B shows where the router fails. By coordinate, the
overuse is spread over the middle of the device, X 24 to 100 and Y 24 to 64,
while the left and right eighths, where the lane receivers sit, stay light.
By wire type, the shortest wires run out first, and the longer ones follow
as the router detours (iteration 8, wires with two or more users):

| Wire type | Wires with two or more users |
|---|---|
| V02 | 17,983 |
| H02 | 15,576 |
| H06 | 11,911 |
| NONE (tile-internal) | 11,855 |
| V06 | 9,265 |
| H01 | 5,362 |
| V01 | 3,897 |
| H00 | 3,350 |

By net, the most congested nets of run B were the four payload capture
enables of the slot reader (each driving 960 registers), its status and
load strobes, the spy member select and the three domain resets. Together
they are a few percent of the overuse. The rest is spread over the finders
(18% of the overuse in run E), the boundary mergers (12%), the projections
(12%), the lane receivers (11%) and the slot reader (6%).

## Reduced netlists

The runs below used the flow's options (static placer, the floorplan,
router2 with the alternate weights, seed 3, `make pnr SEED=3 THREADS=3` or
4) in work trees of the named commits, except where a row says otherwise.

| Run | Netlist | Placer, floorplan, router | Placement | Placed wirelength | Router |
|---|---|---|---|---|---|
| I | 4f9a914 | flow | legalised | 803,392 | router2 stalled, 50,317 overused wires at iteration 12, stopped |
| J | 508fb5a | flow | final strict legalisation of 77,050 cells ran 62 minutes without end, stopped | | |
| K | 19434b6 | flow | the same, 18 minutes on 74,972 cells, stopped | | |
| L | 9716e2b | flow | legalised at once | 765,694 | router2 stalled, 42,291 at iteration 15, stopped |
| M | 9716e2b | analytic placer (`--placer heap`), floorplan, router2 | legalised | 824,654 | router2 at 71,773 at iteration 5, stopped |
| N | 9716e2b | flow placement, router1 | as L | 765,694 | 162,689 of 277,900 arcs left after 3,122 s, falling by about 13 arcs per second, stopped |
| O | 9716e2b | narrower stack columns with the slot reader's per-stack registers in them (variant of the floorplan, not committed), router2 | legalised | 766,127 | router2 at 59,853 at iteration 3 (L: 55,948), stopped |

router2, overused wires per iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 8 | 10 | 12 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|
| I | 74,167 | 66,419 | 60,816 | 57,720 | 55,615 | 54,720 | 52,868 | 50,706 | 50,317 | |
| L | 70,282 | 61,180 | 55,948 | 52,025 | 49,661 | 47,834 | 45,665 | 43,680 | 42,932 | 42,291 |

The placer's estimates of run L were 43.8 MHz for the right lane clock,
65.4 MHz for the left, 67.3 MHz for the core and 102.3 MHz for the system
clock.

### Legalisation and the reset groups

Runs J and K hung in the static placer's last step, which places every
cell greedily and rips up neighbours until each sits on a legal site. The
analytic placer had failed the same step on every earlier netlist with
registers whose control set they share with nobody. A two-register test
design shows the rule behind it: nextpnr-ecp5 refuses two flip-flops with
different LSR nets in one tile, in the same slice or not, while two tiles
side by side take them.

```
ERROR: Bel 'X2/Y2/SLICEA.FF0' of type 'TRELLIS_FF' is not valid for cell 'q1_TRELLIS_FF_Q' of type 'TRELLIS_FF'
```

Yosys had built a synchronous reset into the LSR pin of every register that
had one, so 19434b6 had 1,610 LSR groups, 1,265 of them with fewer than the
eight flip-flops of a tile. Each such group needs whole tiles. The flow now
runs `dfflegalize -minsrst 8` before the flip-flop mapping, which builds
such resets in the LUTs. The groups fell to 357, the tiles that the groups
need at least from 8,015 to 7,095, and the logic cells rose by 1,729. Run L
then legalised at once, and so did the analytic placer (run M) for the
first time.

### Where the wire goes

The routing demand is spread over the whole fabric. In the third router2
iteration of run O, at 72% of the logic cells, 74% of the device's V02
wires are in use, 66% of the H02, 64% of the V06, 62% of the H06, 67% of
the H00 and 66% of the V01, against the counts of each type in nextpnr's
chip database. An earlier run at 84% had 80% of the V02 and 72% of the H02
in use at the same iteration. Cutting the logic from 79% to 72% of the
cells lowered the stall from about 50,000 to about 42,000 overused wires,
far less than the cut.

Overused wires of run O's fourth iteration, summed over blocks of 16 by 16
tiles (X from left to right, Y from top to bottom):

| Y, X | 0-15 | 16-31 | 32-47 | 48-63 | 64-79 | 80-95 | 96-111 | 112-127 |
|---|---|---|---|---|---|---|---|---|
| 0-15 | 590 | 599 | 964 | 1,032 | 1,125 | 1,271 | 606 | 328 |
| 16-31 | 1,618 | 2,000 | 3,408 | 3,425 | 4,768 | 5,977 | 2,480 | 1,416 |
| 32-47 | 2,635 | 4,176 | 4,461 | 5,841 | 7,192 | 8,868 | 5,183 | 2,305 |
| 48-63 | 1,361 | 2,577 | 2,607 | 4,512 | 3,888 | 4,200 | 3,494 | 1,086 |
| 64-79 | 1,503 | 1,575 | 1,478 | 1,787 | 1,996 | 2,388 | 1,911 | 1,231 |
| 80-95 | 935 | 713 | 609 | 1,669 | 1,617 | 891 | 660 | 862 |

The worst band, Y 32 to 47 and X 64 to 95, is where the lower edge of the
lane receivers meets the core. The slot reader lay there too in run H (80%
of its cells between Y 23 and 65, across the whole width), with the 3,840
tracklet bits on their way from both sides to the five stack columns. Half-perimeter wirelength by driving unit, from the placement of
run H (ffba965):

| Nets driven by | Share of wirelength | Mean half-perimeter (tiles) |
|---|---|---|
| projections and finders | 39.8% | 5.6 |
| lane receivers | 23.9% | 6.7 |
| boundary mergers | 9.2% | 5.1 |
| slot reader | 6.1% | 6.5 |
| core registers | 3.3% | 16.0 |
| spy buffers | 3.4% | 4.1 |

Nearly all of it runs inside a unit, and the units are spread far wider
than their size needs. A projection of about 2,600 cells lies over 28 by 50
tiles (10% to 90% of its cells), and several lane receivers of about 820
cells stretch over 40 tiles across. The static placer's global solution
does not see the regions, so its legaliser moves cells a long way into
them. Placement locality, not volume, is where the next gain lies.

### Router settings on one placement (run P)

nextpnr's router2 scales the congestion terms of every arc by
max(0.05, 1 - crit^2), where the criticality of an arc is its path length
over the longest path of its clock domain (as read in nextpnr's router2 and
timing analyser source, not checked against the 0.11.1 build). The
criticality therefore does not depend on the target frequency, and every
arc on a long path pays little for overuse. Run P placed the netlist of
56d4415 once with the flow's options and `--no-route` (placed wirelength
765,694 and the same estimates as run L, so the same placement), and then
routed copies of that placement side by side with `--no-pack --no-place`,
3 threads each. A placed netlist keeps the router settings of the run that
wrote it, and they override the command line, so each copy had its
`router`, `timing_driven` and `router2/alt-weights` settings set in the
file.

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| P1, router2, alternate weights, timing-driven (the flow) | 67,730 | 59,415 | 52,871 | 49,550 | 46,894 | 45,078 | 44,174 |
| P2, router2, alternate weights, not timing-driven | 63,317 | 52,771 | 47,643 | 44,161 | 41,990 | 40,734 | 39,827 |
| P3, router2, default weights, not timing-driven | 109,093 | 69,572 | 52,291 | 45,773 | 44,211 | 45,539 | 48,521 |

P2 reaches in 7 iterations less overuse than run L did in 15 (42,291),
and then stalls too: 38,174 at iteration 10, 36,873 at 15 and 36,123 at
19, its lowest, with 36,467 at 21. P1, with the flow's settings, had
41,432 at iteration 10, 40,376 at 15, 38,783 at 19 and 38,481 at 23, lower
than run L at the same iterations, so part of the gap to run L is not the
setting. At equal iterations P2 is 7% to 9% below P1. P3 turned back up
from iteration 6 (66,754 at 11).
router1 without timing (P4) had 191,587 of 278,364 arcs left after 998 s,
about 87 arcs per second, against 162,689 of 277,900 after 3,122 s in run N
with timing. All four runs were stopped, none near a legal routing. The placement is
in `pnr_placed_56d4415.png`, drawn from the placed netlist by
`scripts/placement_png.py`. Routing without criticality gains 7% to 9% of
the overuse, not a legal routing, so the placement locality and the smaller
slot reader below remain the fixes. The flow still routes with timing
weights.

### Next

- A placement that keeps each unit compact: regions per lane receiver and
  per stack that the global placement respects, or placement of the units
  out of context with the positions carried into the full run.
- The slot reader's per-stack registers placed with their stack. A run with
  narrower stack columns and those registers in them (run O) had a placed
  wirelength of 766,127, the same as run L, and routed worse.
- Fewer registers that only hold data. The slot reader keeps every
  tracklet twice (7,680 flip-flops, the flip-flops of 960 tiles) so that
  the projections can read it while the next event is captured; reading
  the lane buffers in the projections' issue order would remove both
  copies but changes the interface between the two units.
- router1 on a placement with less overlap between the units, since it
  kept falling where router2 stalled.

## Fixes

- The floorplan, now applied by the flow before placement.
- Per-stack copies of the slot reader's capture enables and strobes, and
  per-group copies of the spy member select (commit 1eb4788). Yosys merged
  the copies back into one flip-flop each in the netlists of 1eb4788 and
  ffba965, because the keep attribute of a register reaches only its wire.
  The gain of run D over run B (4% of the placed wirelength, 5,300 to 8,300
  overused wires in iterations 3 to 6) therefore came from the rest of that
  change, the registered enables in place of decoded ones and the load
  without its reset term; which part helped was not separated. The
  synthesis script now sets keep on the flip-flops of such registers, and
  the copies have one process each, so later netlists keep them. No run has
  placed such a netlist yet.
- Neither is enough. The overuse is spread over the whole core, so the
  next fix is less logic: the requirements estimate is 53,200 LUTs and the
  design packs into 69,955 logic cells, with the lane receiver (about 500
  logic cells per lane against 220) as the largest excess. A shared
  alignment engine per side is the planned change.

## Not run or not checked

- No placement picture of the reduced netlists is committed, because every
  run above was stopped before nextpnr wrote its netlist. The picture of
  run H stays.

- router1 on the floorplanned placement is recorded separately if it
  finishes.
- No run reached a routed netlist, so no routed frequency, hold figure,
  LLC PLL route delay or crossing check exists from these runs.
- Seeds other than 3 and 7 were not placed with the floorplan.
