# Routing attempts on the full device

The whole device routes for the first time with router1 on the flow's
placement (run AE, seed 3, recorded in `runs/pnr_seed3.md`), after every
router2 run had stalled. The full design first filled 84% of the logic
cells, and after the carry chain fix and the cycle-exact unit reductions it
fills 70%. router2 stalled at about 42,000 overused wires until the
multipliers and block RAMs were placed near their logic, and since then
stalls at about 15,000 to 16,500 on every seed and variant tried (runs T to
AD). router1 without timing weights finishes on the same placements. This
record keeps what each run showed and the fixes that followed from it.
Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA381 --speed
8`, the frozen pin list, no allow-fail or allow-unconstrained option, and
`--router2-heatmap` where the congestion is quoted.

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
| b95c94d, one payload copy in the slot reader | 59,927 (72%) | 52,982 | 155 | 135 |
| c1424b2, track index multiplexer in the output path | 58,868 (70%) | 52,982 | 155 | 132 |
| 9903cb8, registered strobe copies (reverted in 7e49225) | 58,929 (70%) | 53,506 | 155 | 132 |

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

### Multipliers and block RAMs near their logic (runs Q to X)

Run Q placed the netlist of b95c94d, whose slot reader keeps one payload
copy (2,881 fewer flip-flops), with the flow's options and `--no-route`,
and routed it with router2, the alternate weights and timing weights off as
in P2. Placed wirelength 720,668 (run L: 765,694), overused wires 59,529
at iteration 1, 37,597 at 5, 33,451 at 10, 31,761 at 15 and 31,566 at 19,
about 13% below P2 at equal iterations. It was stopped there.

The placed netlist of run Q showed where the wire goes. Half-perimeter
wirelength of each net, split by the kind of cell on it:

| Nets | Count | Share of wirelength | Mean (tiles) |
|---|---|---|---|
| with a MULT18X18D | 6,902 | 21.8% | 22.7 |
| with a DP16KD | 8,425 | 16.6% | 14.2 |
| logic only | 118,968 | 61.6% | 3.7 |

The multipliers have three rows of 52 sites, at Y 10, 34 and 58, and the
design uses 135 of them, so the placer spreads each kind of hard block
over its rows and the logic is pulled between rows 24 tiles apart. The
projections' multiplier nets averaged 28.3 tiles, the finders' 21.4 and
the mergers' 20.9. The lane buffers' block RAM nets averaged 21.0.

Two changes followed. Yosys had built an indexed part-select of the output
path as three MULT18X18D and a shifter; a multiplexer replaced it
(c1424b2, 132 multipliers, 1,059 fewer logic cells). And the flow now
places more than once. After each placement, every multiplier and block
RAM gets a target at the mean position of the logic on its nets (nets of
more than 64 ends left out), and the sites of each kind are matched to the
targets for the least total Manhattan distance (`flow/hard_sites.py`, an
exact assignment). The next placement starts with those cells fixed
(`TM_HARD_SITES_FROM` in `flow/floorplan.py`), and the logic gathers
around them. The runs below place the netlist of c1424b2 on seed 3, except
Q, and route with the settings of run Q.

| Run | Placement | Placed wirelength | MULT nets, mean (tiles) | DP16KD nets, mean (tiles) |
|---|---|---|---|---|
| Q | b95c94d, flow floorplan | 720,668 | 22.7 | 14.2 |
| R | flow floorplan | 717,883 | 23.0 | 14.1 |
| S | sites from run Q's placement | 666,464 | 18.1 | 12.5 |
| T | sites from run R's placement (the flow's second placement) | 652,297 | 17.3 | 12.5 |
| U | sites from run S's placement | 637,578 | 15.5 | 11.7 |

Run S took its sites from a placement of the b95c94d netlist with an
earlier assignment script whose solver was not exact, so T is the clean
one-pass case. Overused wires per router2 iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 8 | 10 | 13 |
|---|---|---|---|---|---|---|---|---|---|
| Q | 59,529 | 48,949 | 43,070 | 39,918 | 37,597 | 36,579 | 34,444 | 33,451 | 32,439 |
| R | 58,642 | 46,995 | 40,960 | 37,580 | 35,556 | 33,848 | 32,156 | 31,343 | |
| S | 55,453 | 41,847 | 35,031 | 31,319 | 28,752 | 26,699 | 24,514 | 22,727 | 22,057 |
| T | 55,064 | 40,943 | 33,498 | 29,291 | 26,767 | 24,738 | 22,441 | 21,033 | 19,188 |
| U | 54,725 | 40,932 | 33,742 | 29,468 | 26,832 | 25,010 | 22,707 | 21,428 | 20,396 |

Fixed hard blocks cut the overuse by a fifth at iteration 4 and by a
third at iteration 10 (T against R). A second pass (U) lowered the wirelength by
another 2%, but not the overuse in these iterations, and run U's first pass
came from another netlist. The placer's estimates of run T were 76.5 MHz for the right lane clock, 81.5 MHz for the left, 67.4 MHz for the core and 86.3 MHz for the system clock (run R: 83.3, 72.4, 69.6 and 91.4).

Three attempts at compact regions per unit failed before routing. Regions
per lane, stack, boundary, resolution, sort, output path and system unit
were drawn around the median of each unit's cells in run Q, sized for 80%
fill and grown where they overlapped. The static placer with them ran its
final strict legalisation for more than 15 minutes and was stopped, and the
analytic placer failed to legalise a flip-flop with them at 80% and at 65%
fill (`Unable to find legal placement for cell
'spy_buffers.lane[30].read_hold_TRELLIS_FF_Q_20'`). The region script was
not kept.

Routing without timing weights became part of the flow at fffee73, which
placed the design three times and routed the last placement. Run V was the
first `make pnr SEED=3 THREADS=4` with it. Its first two placements were
those of runs R and T, with the same wirelength to the unit, since the
static placer is deterministic for a netlist, floorplan and seed. Its third
had 657,234, more than the second, and it routed worse than T, with 22,907
overused wires at iteration 10 and 21,004 at 13. The flow now places twice.

router2 searches each arc inside the bounding box of its net plus a margin,
3 tiles unless the setting `router2/bbMargin/x` and `/y` says otherwise (as
read in nextpnr's router2 source). Run T's placement was routed again with
margins of 6, 12 and 40, each with 3 threads:

| Iteration | 5 | 10 | 13 | 16 | 20 | 25 | 30 | 39 |
|---|---|---|---|---|---|---|---|---|
| T, margin 3 | 26,767 | 21,033 | 19,188 | 18,953 | | | | |
| margin 6 | 26,039 | 20,623 | 19,262 | | | | | |
| margin 12 | 25,737 | 20,235 | 18,580 | 17,587 | 16,981 | 16,456 | 16,381 | 15,603 |
| margin 40 | 26,463 | 20,699 | 19,304 | 18,098 | 16,962 | | | |

Run T with margin 3 levelled off at about 19,000 from iteration 13, while
with margin 12 the overuse went on falling, slowly, to 15,603 at iteration
39. A margin of 40 gave the same as 12 at iteration 20 and took longer per
iteration, so the flow now routes with a margin of 12 (1b3b210).

Run W is `make pnr SEED=3 THREADS=4` at 1b3b210, the flow as it now
stands. Its two placements were those of runs R and T again (717,883 and
652,297). router2 with margin 12 and 4 threads had 19,877 overused wires
at iteration 10, 17,388 at 20, 16,184 at 30, 15,583 at 40, 15,289 at 50
and 14,661 at 56, its lowest, and then moved between 14,600 and 15,000
up to iteration 66, when it was stopped after 48 minutes of routing.
Run X is the same command with seed 1. Its first placement had 667,294,
less than seed 3's, and its second 666,833, so the fixed hard blocks
gained almost nothing on that seed. It routed worse, with 25,241 at
iteration 10, 22,348 at 20, 21,413 at 30 and 20,855 at 38, when it was
stopped. The placer's estimates of run X's second placement were 88.2 MHz
for the right lane clock, 79.1 MHz for the left, 64.9 MHz for the core and
94.3 MHz for the system clock. Neither run wrote a routed netlist, so no
run record of `scripts/pnr_report.py` exists for them.

At iteration 10 of run T the finders carried 19% of the remaining
overuse, the mergers 17%, the projections 10%, the lane receivers 6%, the
spy buffers 5% and the slot reader 5%. Against their share of the cells
the mergers and the slot reader's nets are the densest (see Next). The nets with the most overuse are the five issue selects of
stack 0's projection, each driving 96 LUTs, about 700 in all.

Run Y tried copies of such selects: each projection path got its own copy
of the issue select and each merger multiplier its own copy of the operand
select, equal to the original in every cycle (319 more flip-flops). The
projection, merger, core and netlist unit tests and all 21 short top-level
cases passed on it. With the flow of 1b3b210 on seed 3 its placements had
707,688 and 671,463, and router2 had 22,977 overused wires at iteration 10
and 19,419 at 29, worse than run W (19,877 and about 16,200). The second
placement's wirelength moved by 3% for a change of 319 flip-flops, so the
run says more about how much the placement varies with the netlist than
about the copies, and the change was not committed.

### Other seeds, block RAM rows, lanes at the edges and strobe copies (runs Z to AD)

Runs Z and AA are `make pnr` on seeds 2 and 4 at 1b3b210, the flow as it
stands, on the netlist of c1424b2. Both placed like seed 3 and stalled like
it:

| Run | Seed | First placement | Second placement | Iteration 10 | Iteration 20 | Lowest (iteration) |
|---|---|---|---|---|---|---|
| W | 3 | 717,883 | 652,297 | 19,877 | 17,388 | 14,661 (56) |
| Z | 2 | 714,647 | 655,451 | 20,520 | 18,048 | 15,471 (42) |
| AA | 4 | 708,691 | 658,527 | 20,996 | 17,524 | 16,370 (33) |

Z was stopped at iteration 44 and AA at 43, each still moving by a few
hundred wires between iterations. Seed 4 is not one of the release seeds
(3, 1, 2 and 7).

The overuse of run T at iteration 47 (`scripts/congestion.py`, added
with this record) lies mostly in rows 23 to 57, with its peaks in the rows
next to the block RAM rows at Y 22 and 46, and the hottest 8 by 8 blocks
are at X 40 to 71 and Y 32 to 55. Both of those block RAM rows are full
(52 of 52 sites), while the rows at Y 70 and 82 hold 35 and 16. Run AB
placed again from run R's first placement with at most 44 block RAMs in
each of the rows at Y 22 and 46 (evenly spaced sites taken out of the
assignment). Its wirelength rose to 680,731 and router2 had 24,445
overused wires at iteration 10 against 20,235 for run T with the same
router settings, so full rows are not what holds the router back, and the
cap was dropped.

Run AC gave the lanes, their spy buffers and timelines narrow columns at
the edges (X 1 to 24 and 102 to 125) instead of half the device each, to
leave the middle to the core. Its placements had 704,714 and 653,700, and
router2 followed run T's course (20,786 at iteration 10, 17,425 at 20 and
16,696 at 27, when it was stopped). The lanes' place is therefore not the
limit either.

Run AD placed the netlist of 9903cb8, which gave each projection path its
own issue select and load strobe, each merger multiplier its own operand
select, each lane its own capture enables and each stack its own copy of
the launch event number (524 more flip-flops, each copy equal to its
original in every cycle). These nets had carried the most overuse per net
(a projection issue bit about 100 overused wires, a merger select bit up
to 44, a launch event bit up to 42). The netlist placed longer on every
seed tried:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 7 |
|---|---|---|---|---|---|
| c1424b2, second placement | 666,833 | 655,451 | 652,297 | 658,527 | |
| 9903cb8, second placement | 692,609 | | 690,398 | | about 695,300 |

On seed 3 router2 had 26,318 overused wires at iteration 10 (run W:
19,877) and 23,654 at 21, and router1 (below) had 115,141 arcs left after
1,550 s against 59,694 after 1,549 s on run W's placement. The copies were
reverted (7e49225). Run Y's smaller set of copies had shown the same on
one seed.

In the hottest zone the estimated wire demand is 1.47 times the device
mean. By driving unit it comes from the finders (35%), the boundary
mergers (29%) and the core registers (14%), whose configuration outputs
reach every stack and merger from the middle of the device.

### router1 without timing weights (runs AE and AF)

router1 routes one arc at a time and rips up what blocks it, where router2
routes every net in each iteration. Runs AE and AF routed the second
placements of runs W (seed 3) and Z (seed 2) with router1, timing weights
off as in the flow, one thread each. Arcs left of 268,837, by router1's own
count of arcs routed:

| Arcs routed | 100,000 | 200,000 | 300,000 | 400,000 | 500,000 | 600,000 | 700,000 | 800,000 |
|---|---|---|---|---|---|---|---|---|
| AE, seed 3 | 178,598 | 124,769 | 90,714 | 64,578 | 41,515 | 25,366 | 16,958 | 1,942 |
| AF, seed 2 | 178,093 | 128,239 | 96,707 | 70,599 | 50,131 | 32,914 | 18,321 | 11,650 |

Run AE slowed to about 2 arcs per second near 16,500 arcs left, more than
half of each batch being ripped up again, and then came down quickly:

```
Info:     811899 |   272375     530031 |  422   458 |         0|      40.63    5281.78|
Info: Routing complete.
Info: Router1 time 5281.78s
Info: Checksum: 0xd81c13e3
```

This is the first legal routing of the whole device. Its record is
`runs/pnr_seed3.md`, written by `scripts/pnr_report.py` from run W's
placement logs and run AE's outputs; the bitstream packs with ecppack.
Run AF on seed 2 finished too, after 5,821 s (checksum 0xcd4cff43),
recorded in `runs/pnr_seed2.md`, and its bitstream packs as well. Both
routed designs:

| Run | Seed | Core MHz (120) | Left lane MHz (100) | Right lane MHz (100) | System MHz (125) | RGMII receive MHz (125) | Hold violations | Crossing check failures |
|---|---|---|---|---|---|---|---|---|
| AE | 3 | 74.2 | 88.9 | 85.5 | 100.9 | 168.2 | 3 | 174 |
| AF | 2 | 76.3 | 84.4 | 79.4 | 98.5 | 145.5 | 1 | 174 |

The flow now routes with router1 (`scripts/flow.py`), so `make pnr
SEED=3` places as run W and routes as run AE. router1 on the free
placement of run P (netlist of 56d4415) had 191,587 arcs left after 998 s,
where run AE had 83,827 left after 993 s.

### Flow runs, timing weights and the configuration port (runs AG to AJ)

Run AG is `scripts/flow.py pnr --seed 3 --router router1 --threads 4` at
7e49225. Its placements were run W's to the unit (717,883 and 652,297),
and router1 without timing weights finished in 5,574 s, with a routing
other than run AE's (checksum 0x11ad9e47 against 0xd81c13e3); AE's placed
file carried the threads setting 1 and AG's 4. Whether one command repeats
exactly was not checked. Run AH is the same command on seed 7 with 3
threads (706,924 and 655,924). Run AI is run AG's command on 7e49225 with
the configuration write port of 07be3df (655,417). Run AJ routed run W's
placement with router1 and timing weights, keeping the placement's
settings, and is the record `runs/pnr_seed3.md`; the flow routes that way
since 5bb0453.

| Run | Seed | Netlist | Routing | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | Hold violations | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| AE | 3 | c1424b2 | no timing, threads 1 | 5,282 | 74.2 | 88.9 | 85.5 | 100.9 | 3 | 174 |
| AF | 2 | c1424b2 | no timing, threads 1 | 5,821 | 76.3 | 84.4 | 79.4 | 98.5 | 1 | 174 |
| AG | 3 | c1424b2 | no timing, threads 4 | 5,574 | 79.9 | 76.0 | 79.5 | 95.6 | 2 | 174 |
| AH | 7 | c1424b2 | no timing, threads 3 | 7,547 | 68.1 | 91.2 | 80.0 | 93.6 | 0 | 174 |
| AI | 3 | configuration port | no timing, threads 4 | 3,864 | 77.2 | 89.8 | 87.4 | 96.1 | 1 | 168 |
| AJ | 3 | c1424b2 | timing-driven, threads 4 | 5,792 | 93.1 | 103.2 | 98.3 | 107.7 | 2 | 169 |

Timing weights cost no router time on seed 3 and gave the left lane clock
its target. The worst core path of every run is the slot reader's choice
of the lowest source lane's tag (10.7 to 14.7 ns), which ed730b0 keeps on
each side of the device. The configuration port routed 31% faster than
run AG on one seed. Neither change has been placed and routed together
with the other or with timing weights. Runs AH and AJ are recorded with
`scripts/pnr_report.py` (`runs/pnr_seed7.md`, `runs/pnr_seed3.md`); the
figures of AG and AI come from their logs and the two checks run by hand.

### Routing at the clock targets, and the analytic placer (runs AK to AM)

Every router1 run up to AJ was timed against 12 MHz: the route step loads a
placed netlist with `--no-pack`, which derives no PLL output constraint, and
the global nets that placement created carry no port constraint of the LPF.
Since b3bf8a5 the flow writes the targets of the placement's last timing
lines into `route_clocks.json`, and `flow/route_clocks.py` applies them
before routing, so the routing log states PASS or FAIL at 120, 100 and
125 MHz and the run record takes its targets from that log. The first
attempt stopped in the script (a net map iterator handed to a generator,
fixed in bbb9884), and the route of both placements was then run by hand
with the flow's options.

Runs AK and AL are `scripts/flow.py pnr` at b3bf8a5 on seeds 3 (threads 4)
and 1 (threads 3), the design RTL of 5f0de3a, which is the first routed
netlist with the slot reader's priority tree (ed730b0) and the
configuration write port (07be3df). Placed wirelength 700,325 and 655,357
(seed 3), 698,650 and 640,776 (seed 1).

| Run | Seed | Netlist | Routing | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | Hold violations | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| AK | 3 | 5f0de3a | timing-driven at the targets, threads 4 | 2,511 | 95.9 | 107.9 | 103.6 | 114.1 | 0 | 237 |
| AL | 1 | 5f0de3a | timing-driven at the targets, threads 3 | 2,436 | 93.0 | 101.5 | 98.4 | 128.6 | 0 | 236 |

Routing at the real targets took 42 minutes instead of 88 to 126. The right
lane clock meets on seed 3 and the system clock on seed 1, and the core
stays at 93 to 96 MHz. Hold now passes on both seeds with the common-path
credit of `scripts/check_hold.py` (without it, -0.234 ns on the core enable
synchronizer, clocked over fabric routing in this netlist). The crossing
check counts 237 failures on seed 3 because it now also takes delays into
logic cells from the SDF and treats every block RAM on two clocks as a
crossing: 150 unmarked `side_offset` bits, 65 block RAMs without a schedule
mark on their read data, and 22 output path bits over their bound.

The worst core path moved. On seed 3 it is the event counter walk of
`tm_core_regs` (10.43 ns: `walking` to the counter RAM address, the LUT RAM
read, a 32-bit carry chain and the RAM write, 6.88 ns of routing), which
5284f48 splits into two cycles. On seed 1 it is still the slot reader's
lowest tag choice (10.75 ns, 8.91 ns of routing), which the priority tree
shortened in logic but not in distance. The right lane clock's worst path
on seed 1 starts at the right register bridge's request capture (8.15 ns
of routing); the system clock's on seed 3 is still the spy read selection.

Run AM placed the same netlist with `--placer heap` (seed 3, first pass
only) to see whether the analytic placer keeps the units more local. Its
legalisation, which failed on control sets before 9716e2b, finished. The
placed wirelength was 789,594 against the static placer's 700,325 (13%
more), and the placement's timing estimate of the core was 63.9 MHz
against 69.3, so the static placer stays.

Run AN is `scripts/flow.py pnr --seed 3 --threads 4` at 5aad65d: the RTL
after the output path rewrite (E per event, block RAM outputs into fabric
registers), the counter write back of 5284f48, the second core clock DCCA
and the sampled reference, before the slot reader's pipelined checks. It
ran beside four other jobs, so its router time is not comparable.

| Run | Seed | Netlist | Routing | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) |
|---|---|---|---|---|---|---|---|---|
| AK | 3 | 5f0de3a | timing-driven at the targets, threads 4 | 2,511 | 95.9 | 107.9 | 103.6 | 114.1 |
| AN | 3 | 5aad65d | timing-driven at the targets, threads 4 | 3,417 | 108.5 | 106.8 | 108.0 | 118.4 |

Placed wirelength 691,046 and 642,053. The core rose by 13%, and its worst
path is now the slot reader's source check straight from a lane buffer's
block RAM output (4.26 ns clock to output, then six LUT levels of the
event number compare into `tag_source`, 9.22 ns). The block RAM output
register, or one fabric register on the read data before the compare,
takes that path off.

### The four-seed release run (runs AO to AR)

Runs AO to AR are one `make release` from a clean clone of 67c53d5: the
RTL of run AN plus the pipelined slot checks with their region copies
(reviewed, T1 and T2 fixed), the left grid alignment, and the schedule
marks of the spy buffer and receive FIFO block RAMs. Four seeds ran side
by side with 3 threads each, beside testbench runs. The netlist packs
into 59,678 logic cells (71%) and 58,458 FFs (69%).

| Run | Seed | Placed wirelength | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| AO | 3 | 750,027 and 708,042 | 6,219 | 106.2 | 108.4 | 108.0 | 112.3 | passes | 1 |
| AP | 1 | 773,682 and 694,682 | 3,924 | 104.0 | 113.9 | 107.9 | 110.4 | passes | 0 |
| AQ | 2 | 761,425 and 722,353 | 5,586 | 106.8 | 112.6 | 108.4 | 130.3 | passes | 1 |
| AR | 7 | 755,685 and 717,290 | 4,884 | 103.7 | 107.7 | 102.5 | 110.6 | passes | 1 |

The left and right lane clocks and the RGMII receive clock meet on every
seed, and the system clock on seed 2. The core reaches 103.7 to 106.8 MHz
against 120, with 1.3 to 2.7 ns of logic and 6.6 to 8.3 ns of routing on
its worst paths: the core register bridge's request capture into the core
registers (seeds 3, 2 and 7) and a finder's control (`phase` into `cb_next`,
seed 1). The slot reader no longer appears. The system clock's worst path
on every seed starts at `clocks.ref_pll_locked`, a status register
of the clocking unit read across the device (7.6 ns of routing on seed 1).
Hold passes on every seed, and no register is clocked over fabric routing
any more, so every clock arrives on the primary network. The crossing
check finds every mark and no unmarked crossing; its one failure on seeds
3, 2 and 7 is the output path's `summary_ok` capture over its 10 ns schedule
bound (10.04, 11.33 and 10.19 ns). Routing took 65 to 104 minutes, longer than
runs AK and AL, with 3,400 more FFs in the region copies and five jobs on
the machine.

### Every failing endpoint of runs AO to AR

nextpnr reports one path per clock, so a fix of that path shows the next
one only after another run. `scripts/setup_paths.py` times every endpoint
from the routed SDF of runs AO to AR, and on every seed its worst slack of
each clock agrees with nextpnr's critical path within 0.001 ns. The core
misses on 107 to 538 endpoints per seed, in a few groups:

| Launch | Capture | Failing endpoints (AO, AP, AQ, AR) | Worst slack ns | Cause |
|---|---|---|---|---|
| `core_bridge` | `core_regs` and the table write enables | 317, 11, 504, 499 | -1.31 | request decoded and multiplexed in the cycle that it crosses from the bridge (8 LUT levels, 7.4 to 7.8 ns routing) |
| `core.stack[N].finder.phase` | the finder's fit operands | 72, 48, 10, 10 | -1.28 | one phase window fans out to all six layers (5 levels, 8.3 ns routing) |
| `lanes[N].buffer` | `slot_reader.lane[N].tag_source` and stack word registers | 18, 13, 16, 20 | -0.97 | block RAM output (4.1 ns) into the number compare |
| `slot_reader.phase` | the projections' issue registers | 0, 21, 0, 8 | -0.58 | one `start` register for five stacks |
| `core_regs.lane_enable` | `slot_reader.lane[N].tag_source` | 1, 0, 0, 0 | -0.36 | configuration read across the device |
| `core.boundary[N].merger` | `decided` | 1, 2, 0, 1 | -0.18 | 35-bit carry chain of the pair decision |

The system clock misses on 7, 24, 0 and 12 endpoints, all from the lock
flags and the power reset into the clock sequencer. The left, right and
RGMII clocks have 0.24 to 2.67 ns of slack. Timed at 7.6 ns instead of
8.33, seed 1 adds the candidates into the sort (19 levels) and the sort's
own compare as the next group, so those have about 0.1 ns of margin.

### First fixes from the analysis (run AS)

Run AS is `scripts/flow.py pnr --seed 3 --threads 3` on ff76b33 (register
requests pipelined, finder windows registered, sequencer lock copies). It
reached core 107.0 MHz (106.2 on run AO), system 119.2 (112.3), right 107.6,
RGMII 177.5, and the left lane clock 96.2, which misses 100. Its setup,
hold and crossing reports were not made, so the new worst paths are not
known. The lane read registers, the start copies and the `tm_sys` changes
came after it and are not routed.

### The release run of 28bde2e (runs AT to AV)

Runs AT to AV are seeds 1, 2 and 7 of one `make release` from a clean
clone of 28bde2e: the RTL of run AS plus the lane read registers, the
per-stack start copies, the `tm_sys` read paths, the output buffer halves
that follow the launches with the plain `summary_ok` copy, and the
`DROP_COUNT` fix. Seed 3 of the same run stopped making progress in the
annealing refinement of its first placement, after iteration 10 (wirelength
822,967). A second run of seed 3 from another clone stopped at the same
iteration with the same figures, silent for 18 minutes where an iteration
takes about 26 seconds, and both were stopped by hand. nextpnr has an open
report of the same kind for its annealing placer on another device
("Hang in nextpnr-ice40 sa placer for SmolDVI design"). Seed 4 was started
from the second clone in place of seed 3 and had not finished routing
after about four hours, 39,354 arcs still to route, when it was
stopped. The flow now stops a tool that
writes nothing for 30 minutes, so such a seed fails instead of holding the
release run.

| Run | Seed | Placed wirelength | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| AT | 1 | 775,171 and 723,893 | 6,897 | 118.8 | 110.9 | 101.5 | 123.4 | 194.7 | passes | 2 |
| AU | 2 | 784,770 and 738,892 | 8,585 | 125.2 | 112.3 | 106.0 | 118.3 | 196.6 | passes | 0 |
| AV | 7 | 781,876 and 726,566 | 6,835 | 122.0 | 109.8 | 109.4 | 116.7 | 195.6 | passes | 0 |

The core clock meets 120 MHz on seeds 2 and 7 (slack 0.345 and 0.134 ns in
`scripts/setup_paths.py`). On seed 1 it misses on one endpoint by
0.085 ns, the pair decision of a boundary merger (`decided`, 26 levels of
which most are the carry chain), which 41c34c1 takes out of the chain's
end. The lane clocks and the RGMII receive clock meet on every seed, the left
lane clock among them (96.2 MHz on run AS). The system clock misses on every seed on 2, 3 and 7 endpoints, all inside the
clocking unit: from `clocks.ref_locked_copy` through the loss condition
and six LUT levels into the alignment part of the sequencer, with 4.7 ns of
routing in the first hop (the copy at (87,23), the alignment logic at
(40,76) on seed 7). 4c166ea registers the loss condition before the states.
Hold passes on every seed. The crossing check finds every mark and no
unmarked crossing; the `summary_ok` capture, now a plain copy, passes on
every seed. Seed 1 fails on two bits: the receive FIFO's write reset into
its RGMII-side synchronizer is routed at 8.30 ns against its 8.00 ns reset
bound.

```
AT  core_clk  -0.085 ns  core.boundary[0].merger.decided[0]_TRELLIS_FF_Q_16/M  (26 levels, 2.92 ns logic, 5.50 ns routing)
AV  sys_clk   -0.571 ns  clocks.ref_locked_copy -> clocks.align_part[3]          (6 levels, 1.48 ns logic, 7.10 ns routing)
AT  FAIL system_unit.rx_fifo.write_reset: routed delay 8.30 ns exceeds its reset bound 8.00 ns
```

Routing took 114 to 143 minutes, longer than runs AO to AR, beside five
other jobs on the machine.

### Seed 3 of 2dfe083 (run AW)

Run AW is `scripts/flow.py pnr --seed 3 --threads 3` on 2dfe083, which adds
to 28bde2e the MDIO change, the merger decision inside its carry chain and
the return-of-E fix, without the sort and clock sequencer changes. Seed 3
places on this netlist (wirelength 802,690 and 751,995), and routing took
7,426 s beside four other runs. Every clock meets its target, and hold
passes (`runs/pnr_seed3.md`):

| Clock | MHz | Target | Worst slack ns (`setup_paths.py`) |
|---|---|---|---|
| core | 124.0 | 120 | 0.267 |
| system | 133.3 | 125 | 0.499 |
| left lane | 109.9 | 100 | 0.903 |
| right lane | 108.6 | 100 | 0.788 |
| RGMII receive | 174.8 | 125 | 2.280 |

The crossing check fails on the same two bits as run AT, the receive
FIFO's write reset into its RGMII-side synchronizer, routed at 8.38 ns
against the 8.00 ns reset bound. The system clock meets here without the
sequencer change of 4c166ea, so its misses on runs AT to AV depend on the
placement of the lock flag copy. Run AW is one seed and not a release
run.

```
FAIL system_unit.rx_fifo.write_reset_sync.reset_chain[0]: routed delay 8.38 ns exceeds its reset bound 8.00 ns
```

### The release run of 2c73350 (runs AX to BA)

Runs AX to BA are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of 2c73350, which adds to run AW's RTL the sort rewrite, the
registered loss condition of the clock sequencer, the first-launch fix and
the receive FIFO's reset register. Every seed placed, seed 3 among them, and
router1 took 5,240 to 14,665 s beside the testbench runs.

| Run | Seed | Placed wirelength | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| AX | 3 | not kept | not kept | 122.5 | 112.3 | 101.4 | 132.9 | 171.8 | not checked | not checked |
| AY | 1 | 817,134 and 743,714 | 11,034 | 114.3 | 107.0 | 110.6 | 151.9 | 186.6 | passes | 0 |
| AZ | 2 | 810,232 and 726,101 | 5,240 | 116.3 | 110.7 | 116.3 | 148.8 | 192.8 | passes | 0 |
| BA | 7 | 807,185 and 748,882 | 14,665 | 125.8 | 109.8 | 99.9 | 130.0 | 182.9 | passes | 1 |

Seed 3 met every clock in its routing log (the figures above, read from
`nextpnr.log` when routing ended). Its record was lost. A second
`scripts/pnr_report.py --seed 3` was started by hand while the flow of that
seed was still writing its outputs, found no finished run, started the seed
again in the same folder and so removed the routed results, and the
release run's own report step then started it once more. Both were
stopped, so seed 3 has no hold or crossing check, no setup analysis and no
record, and `runs/pnr_seed3.md` is still run AW's. The report of a seed
must not be started before the flow of that seed has ended.

The system clock now meets on every seed (130.0 to 151.9 MHz, against
116.7 to 123.4 on 28bde2e), so the registered loss condition removed its
only failing path. The receive FIFO's reset crossing passes on seeds 1 and
2. The core clock misses on seeds 1 and 2 on one path only, the core
register read from `request_address` through the decode and the read
multiplexer into `access_read_word` (7 and 8 LUT levels, about 6.9 ns of
routing, the first hop from the request register at (63,9) to the decode at
(60,45)). 992f23d selects the read word from registered one-hot selects in
the reply cycle. The right lane clock misses on seed 7 by 0.011 ns on one
endpoint, from the right lane reset synchronizer of the clocking unit
through six LUT levels and 8.5 ns of routing into a lane aligner's `shift`
(lane 20). On the same seed the crossing check fails on the grid detector's
right sample, routed at 2.54 ns against its 2.50 ns phase bound.

```
AZ  core_clk  -0.262 ns  core_regs.request_address -> core_regs.access_read_word  (7 levels, 1.66 ns logic, 6.94 ns routing)
AY  core_clk  -0.416 ns  core_regs.request_address -> core_regs.access_read_word  (8 levels, 1.84 ns logic, 6.91 ns routing)
BA  right_clk -0.011 ns  clocks.right_reset -> lanes[20].receiver.align.shift  (6 levels, 1.48 ns logic, 8.54 ns routing)
BA  FAIL clocks.grid.right_sample[0]: routed delay 2.54 ns exceeds its phase bound 2.50 ns
```

### The stopped release run of 7f12031 (runs BB to BE) and three placement trials (runs BF to BH)

7f12031 adds to 2c73350 the sequencer change of ec5d1ac, the core register
read of 992f23d, a lane reset copy in each lane receiver and a floorplan
region of 6 by 6 tiles (X 40 to 45, Y 80 to 85) for the 14 cells of the grid
detector. Synthesis kept the 30 reset copies apart (69 loads each). All four
seeds of its `make release` stopped at the first placement's strict
legalisation, which wrote nothing for 1,800 s after
`Info: Strict legalising 79437 cells...`, so the flow's stall stop ended
them. The release target's report step then started seed 3 again in the
same folder, and it stopped at the same line. Nothing was routed.

Three placements of seed 3 on the same netlist, each from its own clone
and stopped after the first legalisation, found the cause:

| Run | Grid detector | Strict legalisation of the first placement |
|---|---|---|
| BF | free | ends in about one minute |
| BG | region of 12 by 12 tiles (X 34 to 45, Y 74 to 85) | ends in about one minute |
| BH | 14 cells on fixed sites in tiles (44,80), (45,80), (44,81) and (45,81) | ends in about one minute |

The strict legaliser searches for a free site around a cell's global
position, and the global placement does not see the regions, so a region
as small as 6 by 6 tiles, far from where the global placement put the
detector, is probably never reached. The source of the legaliser was not
read. 6b1aed5 fixes the detector's cells on sites,
one lane clock edge to a tile, and c3deea5 stops the release report from
starting a seed again.

### The release run of c3deea5 (runs BI to BL)

Runs BI to BL are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of c3deea5 (the RTL of 7f12031, the grid detector on fixed sites).
Seeds 3, 1 and 2 placed and routed. Seed 7 stopped in the simulated
annealing refinement of its first placement (no output after iteration 10
for 1,800 s), and a second run of the same seed in its own clone stopped at
the same iteration with the same costs. Without the grid detector's fixed
sites the same seed passed that iteration (a trial stopped at iteration 30),
so the fixed sites are the likely trigger; not confirmed.

| Run | Seed | Placed wirelength | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| BI | 3 | 840,532 and 749,409 | 4,920 | 125.2 | 106.7 | 111.7 | 123.8 | 200.6 | passes | 0 |
| BJ | 1 | 819,682 and 753,973 | 10,568 | 116.4 | 107.3 | 101.8 | 135.1 | 161.7 | passes | 0 |
| BK | 2 | 822,205 and 761,479 | 10,202 | 119.0 | 115.6 | 113.6 | 145.2 | 161.3 | passes | 0 |
| BL | 7 | placement stopped | | | | | | | | |

Hold and the crossing check pass on all three routed seeds, the grid
detector among them. The lane reset copies removed the right lane miss.
Each remaining miss is a domain reset routed from the clocking unit's
synchronizer across the device, or a slot reader path:

```
BI  sys_clk   -0.075 ns  clocks.monitor.rst (3,59) -> system_unit.mac_tx.frame_end LSR (63,16)  (3 levels, 6.85 ns routing)
BK  core_clk  -0.071 ns  clocks.core_reset -> core.stack[4].projection.tbl_we  (4 levels, 7.29 ns routing)
BJ  core_clk  -0.261 ns  slot_reader.side[N] -> slot_reader.lane[N]  (5 levels, 7.30 ns routing)
```

a63678a gives the system unit its own reset copy (not routed). A copy for
the core registers was tried and left out, because it broke the planted
fault anchors of the core interface test.

### The release run of 1308332 (runs BM to BP)

1308332 adds to c3deea5 the system unit's reset copy of a63678a, the core
register change of 085c3ac (the stacks' table write enables one LUT level
after one-hot access registers, with no decode after the core reset), a
copy of the event number in each slot reader lane (085c3ac), and a
floorplan that leaves the block RAMs and multipliers in no region
(1308332). The last follows a reading of the annealing refinement in the
nextpnr source: a new site is drawn in a window around the cell's place,
clamped into its region, until one of the cell's type inside the region
turns up, so a block RAM or multiplier left outside its region could draw
without end. That this is what stopped seed 7 of run BL was not confirmed;
no stack trace of the stopped run was taken.

Runs BM to BP are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of 1308332, with the synthesis folder of the same content copied in.
All four seeds placed and routed. Seed 7 passed the refinement (its first
placement reached iteration 15 within 11 minutes).

| Run | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| BM | 3 | 6,412 | 118.6 | 109.0 | 97.2 | 142.6 | 174.1 | passes | 0 |
| BN | 1 | 6,248 | 127.5 | 106.7 | 105.4 | 138.9 | 185.4 | passes | 0 |
| BO | 2 | 8,526 | 124.1 | 108.4 | 106.7 | 146.1 | 174.9 | passes | 0 |
| BP | 7 | 5,328 | 125.5 | 111.6 | 104.5 | 137.6 | 176.8 | passes | 0 |

Seeds 1, 2 and 7 meet every clock, hold and every crossing. Seed 3, the
committed seed, misses two clocks:

```
BM  core_clk   -0.101 ns  core.stack[1].finder.g_lane[0].square.mult (49,34) -> chi_large  (4 levels, 1.30 ns logic, 7.14 ns routing; two LUTs of the compare placed at (11,56) and (30,39))
BM  right_clk  -0.283 ns  right_bridge.request_capture -> right_regs.bus_error  (8 endpoints, 7 levels, 1.66 ns logic, 8.63 ns routing; the register decode shares LUTs with lane 29's aligner)
```

The system miss of run BI and the core misses of runs BJ and BK are gone
on every seed. Neither of seed 3's misses was read further.

### The release run of a9d8532 (runs BQ to BT)

a9d8532 fixes seed 3's two misses of run BM. The finder registers the
large flag of each residual square beside its multiplier and joins the six
flags a cycle later, in place of the delay register `chi_large_1`. The
right lane registers decode a request into registers and answer it one
cycle later, so neither the bridge's capture register nor the lane status
select carries the whole decode in one cycle. Out of context the finder
reaches 174.8 to 178.1 MHz at 160 (`runs/ooc_tm_finder.md`).

Runs BQ to BT are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of a9d8532, started at 15:06 UTC. Synthesis took 6 minutes and the
two placement passes 29 to 31 minutes.

| Run | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Hold | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| BQ | 3 | 7,545 | 130.8 | 108.9 | 114.0 | 136.4 | 173.2 | passes | 2 |
| BR | 1 | 4,834 | 131.3 | 113.5 | 103.0 | 131.4 | 165.1 | passes | 0 |
| BS | 2 | 13,406 | 122.9 | 106.6 | 109.3 | 135.9 | 181.9 | passes | 0 |
| BT | 7 | 15,145 | 124.5 | 105.2 | 114.7 | 144.5 | 171.7 | passes | 0 |

router1 took far longer than on 1308332 (4,834 to 15,145 s against 5,328
to 8,526 s), and the whole run about five hours. The cause was not looked
into.

Seed 3 meets every clock for the first time, with the finder's large flag
and the right register decode gone from the worst paths. Its worst core
path is now a finder's member RAM address into the Yl operand select (0.690
ns of slack, 6.53 ns of routing). Seeds 1, 2 and 7 meet every clock, hold
and every crossing.

Seed 3 fails the crossing check on two of the 1,048 marked bits. Both are
`SIDE_OFFSET`, which the left lanes took straight from the right lane
registers into their frame-end adders, with the capture registers
`right_pos` and `period_carry` marked `static:20.0`:

```
FAIL lanes[12].receiver.align.aligned_frame_LUT4_C_Z_LUT4_D_Z_LUT4_Z_5_D[0]: routed delay 20.03 ns exceeds its static bound 20.00 ns
FAIL lanes[10].receiver.align.aligned_frame_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_D[0]: routed delay 20.58 ns exceeds its static bound 20.00 ns
| clocks.right_divider.CDIVX | clocks.left_divider.CDIVX | side_offset[0] | static:20.0 | 11.04 | 20.58 |
```

That crossing had reached 17.41 to 19.16 ns on the four seeds of 1308332
and 18.09 to 19.78 ns on seeds 1, 2 and 7 here, so it was close on every run. The path crosses
the device from the right lane registers and passes the adder and the carry
logic of each left lane before its capture register. 53d4411 takes the
offset into one left lane register of the top level, `side_offset_left`,
marked `static:20.0`, so that the crossing is a single route per bit and the
adders are timed on the left lane clock. It is synthesized (the eight
marked flip-flops are in the netlist), but not placed or routed.

The release run also showed that `scripts/pnr_report.py` ended with exit
status 0 whatever the run gave, so `make release` did not fail on seed 3.
It now fails a seed that misses a clock, fails the crossing check or has no
passing hold check. Run on run BQ's folder, it wrote the same record and
ended with exit status 1 and "pnr_report: seed 3 does not close:
check_crossings.py exit status 1".

### The release run of e2d2d17 (runs BU to BX)

e2d2d17 carries the RTL of 53d4411, which takes `SIDE_OFFSET` into one left
lane register of the top level, `side_offset_left`, marked `static:20.0`,
before the left lanes' frame-end adders. The crossing is then one route per
bit, and the adders are timed on the left lane clock.

Runs BU to BX are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of e2d2d17, started at 20:34 UTC with the synthesis of 53d4411 taken
from the cache (the same content key). The two placement passes took 27 to
30 minutes, and the last seed finished routing at 00:24 UTC.

| Run | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Worst hold slack ns | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| BU | 3 | 11,409 | 126.2 | 121.5 | 102.1 | 132.4 | 201.9 | 0.359 | 0 |
| BV | 1 | 6,198 | **119.0** | 112.8 | 102.6 | 140.2 | 196.1 | 0.359 | 0 |
| BW | 2 | 7,837 | 127.2 | 111.1 | 113.7 | 136.2 | 175.3 | 0.359 | 0 |
| BX | 7 | 5,088 | 126.3 | 116.0 | 105.8 | 133.9 | 192.3 | 0.317 | 0 |

Seeds 3, 2 and 7 meet every clock, hold and crossing. Seed 1 meets hold
and every crossing and misses the core clock by 0.07 ns (8.41 ns against
8.33 ns): a finder's member RAM output (`st_member`) through four LUTs into
the Yl operand select of lane 3 of stack 4, 1.12 ns of logic and 7.29 ns of
routing, one route alone 4.5 ns. It is the path that was seed 3's worst in
run BQ (0.690 ns of slack there). The release condition, the committed seed
and at least one other meeting every clock and hold with every seed passing
the crossing check, is met.

The crossing check finds 906 marked bits on every seed, against 1,048
before: `SIDE_OFFSET` is now 8 bits into one register, where the lanes'
adders made their own destinations before. Its slowest bit takes 1.19 to
1.72 ns on the four seeds, against 18.09 to 20.58 ns on a9d8532. The worst static crossing is now the left lanes' `lane_pos` into
the right lane clock (8 bits, 9.72 to 11.23 ns on the four seeds, bound
20.0 ns); every other static crossing stays under 3 ns. The left lane clock
gained from the change (121.5 MHz on seed 3 against 108.9 in run BQ).

Seed 3's worst core path is the resolution's `remover` into `removal`
(0.408 ns of slack, 6.63 ns of routing), and its worst right lane path is
lane 29's aligner tap into its span register (0.209 ns of slack, 7.78 ns of
routing). router1 took 5,088 to 11,409 s, against 4,834 to 15,145 s on
a9d8532; the cause of the spread was not looked into.

`make release` ended with exit status 1 on this run because seed 1 missed
a clock, and so made no hand-off, although the release condition holds. The
release target now runs `scripts/release_check.py`, which reads the closure
status that `scripts/pnr_report.py` writes into each run folder and applies
the release condition. Run again on the finished folders of runs BU to BX
(the tree of e2d2d17 with the new `Makefile`, `scripts/pnr_report.py` and
`scripts/release_check.py`), `make release` found every stage cached, wrote
the same four records but for the run time that `scripts/setup_paths.py`
states, passed the release check (seed 1: "a clock misses its target";
seeds 3, 2 and 7 close) with exit status 0, and wrote `doc/handoff.rst`
from run BU.

### The release run of 50eee8f (runs BY to CB), not finished

Runs BY to CB are seeds 3, 1, 2 and 7 of one `make release` from a clean
clone of 50eee8f (majority expected tag, one `LANE_ENABLE` sample per
event, the repeated scan without a bit edge and the prompt return of E),
started at 19:48 UTC. Synthesis took about 6 minutes, and the two placement
passes ended at about 20:25. Seed 3 finished routing at 23:57, seed 7 at
00:05 and seed 1 at 00:18. Seed 2 was still routing when the session ended
(41,877 of 283,017 arcs left after 12,598 s of router1), so the release
check did not run.

| Run | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Worst hold slack ns | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| BY | 3 | 11,852 | **119.8** | **97.2** | **98.5** | 141.3 | 178.1 | 0.258 | 0 |
| BZ | 1 | 12,729 | **118.1** | 113.3 | 106.8 | 136.9 | 187.7 | 0.359 | 0 |
| CB | 7 | 12,340 | **110.3** | **99.9** | 110.8 | 147.6 | 174.2 | 0.317 | 0 |

The committed seed misses three clocks, so this RTL does not meet the
release condition whatever seed 2 gives. Records
`runs/pnr_50eee8f_seed3.md`, `pnr_50eee8f_seed1.md` and
`pnr_50eee8f_seed7.md`.

- Core clock. On all three seeds the worst path is the slot reader's count
  of source lanes per tag bit in cycle 3 after the launch: a lane's
  `tag_source` register, a route across the side (2.56 ns on seed 3 from
  lane 16, 3.03 ns on seed 1 from lane 1, 3.19 ns on seed 7 from lane 0)
  and the four adder levels of the count into `side[c].ones` (8.35, 8.47
  and 9.07 ns). Out of
  context the same step met 160 MHz, where the lanes are not spread over
  the device. The count has to start from registers next to it, which takes
  one more check cycle than the 12 that the projection load allows, or a
  count and compare merged into one cycle at the side.
- Left lane clock on seed 3. Lane 4's `rescan` term (the repeated scan)
  joins `restart`, and `clear` then reaches the `aligned` register's LSR
  over a 4.39 ns route, 10.29 ns in all. Registering the rescan request
  before `restart` takes it out of that cone. On seed 7 the worst left path
  is the left bridge's request capture into the register read data
  (10.01 ns, 8.18 ns of routing), logic that this RTL did not change.
- Right lane clock on seed 3. Lane 16's `word_group` register was placed
  about 60 tiles from the rest of its aligner, and its frame loss path into
  the `losses` counter took 10.15 ns (7.84 ns of routing). That logic did
  not change either.
- Hold passes on seeds 3, 1 and 7 (worst 0.258, 0.359 and 0.317 ns), and
  the crossing check finds all 906 marked bits with no failure on each. The interface figures of seed 3 from
  `scripts/io_timing.py` keep every budget positive (LVDS output transfer
  3.092 ns, RGMII receive 1.313 ns and transmit 1.516 ns, MDIO read margins
  190.556 and 20.570 ns), but they are not taken into the specification,
  because the run does not close.

### The release run of dbd6016 (runs CC to CF), not finished

Runs CC, CD and CE are seeds 3, 1 and 7 of one `make release SEEDS="3 1 7"`
from a clean clone of dbd6016 (the slot reader's counts from side copies,
the registered scan repeat and left register reads answered a cycle later
from registers), started at 00:58 UTC. Seed 2 (run CF) was started by hand
at 02:17, after seed 3 had stopped, with `scripts/flow.py pnr --seed 2
--threads 3` in the same clone. Seed 2 was left out of the first command
because it had not finished routing in the run before. Synthesis took
about 9 minutes.

- Run CC, seed 3: the first placement pass stopped. nextpnr printed
  `Strict legalising 81411 cells...` at 01:13 and then nothing for 1,800 s,
  and the flow stopped it (`wrote nothing ... for 1800 s and was stopped`).
  A second run of the same pass with `--debug-placer`, outside the flow,
  reached the same state with the same wirelength (hpwl 837,481.875 at
  iteration 499) and printed nothing in its strict legalisation for 8
  minutes before it was stopped. The nextpnr binary has no symbols, so a
  stack trace does not name the cell that the legaliser is placing, and the
  cause was not found. Seeds 1, 7 and 2 passed the same step, and on the
  netlists of the earlier release runs strict legalisation ended in about
  a minute.
- A third run of the same pass, outside the flow, took a copy of
  `flow/floorplan.py` that leaves the side copies of the lane bits
  (`slot_reader.side[c].bit_copy`, `source_copy` and `vote_copy`, new in
  dbd6016) in no region. It printed `Strict legalising 81411 cells...` at
  05:04, its annealing refinement was running by 05:10, and the pass
  ended normally. Half of each
  side's copies hold the other side's lanes, whose registers sit in the
  other region, so the global placement, which does not see the regions,
  can put such a copy far from its own side. A copy left far outside its
  region is the kind of cell that made the legaliser write nothing in runs
  BB to BE. That one run supports this cause but does not prove it: the
  global placement also changed (hpwl 829,811 against 837,481 at iteration
  499).
- Runs CD (seed 1) and CE (seed 7): the two placement passes took 48 and
  45 minutes, and router1 started at about 01:56 and 01:53. At 04:56
  27,499 and 24,361 of 283,018 arcs were left after 10,833 s and 11,028 s,
  about 20% slower than the seeds of 50eee8f at the same count. Seed 7
  finished routing after 13,534 s of router1, and its record was written
  at 05:42 (`runs/pnr_dbd6016_seed7.md`). Seed 1 still had 638 arcs left
  after 16,299 s at 06:28, having gone between 629 and 638 for the last
  300 s, and it was not recorded.
- Run CF, seed 2: the two placement passes took 37 minutes, router1
  started at about 02:55, and 46,447 arcs were left after 7,261 s at
  04:56. It was not recorded.

| Run | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Worst hold slack ns | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|
| CE | 7 | 13,534 | **115.8** | 101.8 | 104.0 | 137.1 | 174.7 | 0.359 | 0 |

- Seed 7 misses only the core clock, at one endpoint (4 register pairs,
  worst slack -0.302 ns): boundary 3's merger operand select into its
  multiplier's A16 input, 0.98 ns of logic and 7.66 ns of routing, one
  route of 4.80 ns from tile (81,76) to (97,11). The second placement pass
  fixed that multiplier 65 rows from the select logic. The slot reader has
  no failing path, and both lane clocks, which 50eee8f missed on seeds 3
  and 7, now pass on seed 7. A merger's operand select into a multiplier
  is also the worst path of `tm_core` out of context (README known issue
  11).
- Hold passes (worst 0.359 ns) and the crossing check finds all 906 marked
  bits with no failure.

The committed seed has no placement, so this run cannot meet the release
condition whatever the other seeds give.

### The release runs of e2bb78d (runs CG to CJ) and 400c2bf (runs CK to CN)

Runs CG to CJ are seeds 3, 1, 2 and 7 of `make release` from a clean clone
of e2bb78d (the RTL of dbd6016, with the slot reader's side copies in no
region), started at 07:27 UTC. Runs CK to CN are seeds 3, 1, 2 and 7 of
`make release` from a clean clone of 400c2bf, started at 07:31 beside the
first. 400c2bf differs from e2bb78d only in the hard sites of the second
placement: the 32 merger multipliers, whose operands pass through LUTs,
take their sites before the 100 that are loaded from registers. Both runs
reused the synthesis of dbd6016 (`synth-07942154cec66edd`, same key). The
make processes were stopped once the eight place-and-route runs had
started, and each seed was recorded with `scripts/pnr_report.py --seed N
--threads 3 --finished` as soon as its run folder was finished.

- Placement: both passes ended on every seed, seed 3 included, in 39 to 50
  minutes. The first pass of seed 3 passed strict legalisation in both
  runs, with the side copies in no region (README known issue 36).
- The merger multipliers in the row at Y 10 after the second pass: 0, 0,
  4 and 2 on seeds 1, 2, 3 and 7 of e2bb78d, none on any seed of 400c2bf.
- Seed 3 was the slowest seed of e2bb78d. Router1 had 22,605 arcs left after
  13,722 s in run CG and 19,105 after 13,428 s in run CK, against fewer
  than 20,000 after 7,300 s on the other seeds, and it removed only about
  1,000 to 1,400 in the 1,700 s before. Run CK then finished after
  15,304 s. Run CG had 16,679 arcs left after 15,695 s at 12:30 and was
  not recorded. Where seed 3's congestion lies was not examined.

| Run | Commit | Seed | router1 s | Core MHz (120) | Left MHz (100) | Right MHz (100) | System MHz (125) | RGMII MHz (125) | Worst hold slack ns | Crossing failures |
|---|---|---|---|---|---|---|---|---|---|---|
| CK | 400c2bf | 3 | 15,304 | 128.0 | 106.4 | 119.5 | 134.5 | 179.8 | 0.359 | 0 |
| CL | 400c2bf | 1 | 9,083 | 128.0 | 106.1 | 111.0 | 136.7 | 169.2 | 0.359 | 0 |
| CM | 400c2bf | 2 | 11,950 | 130.2 | 114.1 | 110.5 | 134.9 | 182.6 | 0.359 | 0 |
| CN | 400c2bf | 7 | 16,255 | 126.2 | 114.3 | 111.4 | 134.3 | 191.6 | 0.359 | 0 |
| CH | e2bb78d | 1 | 9,420 | 126.6 | 105.5 | 109.9 | 134.6 | 165.4 | 0.359 | 0 |
| CI | e2bb78d | 2 | 12,008 | 128.1 | 107.3 | 121.1 | 129.4 | 173.4 | 0.359 | 0 |
| CJ | e2bb78d | 7 | 13,549 | 120.3 | **98.8** | 101.5 | 138.9 | 191.3 | 0.263 | 0 |

- Seed 7 of e2bb78d misses the left lane clock (10.13 ns against 10.00):
  lane 3's `word_group` register was placed at tile (57,54) and the rest
  of the path, seven LUTs and a carry into `span`, at (18,2) to (23,9),
  with one route of 3.92 ns. The right lane miss of seed 3 of 50eee8f was
  the same kind, a `word_group` register about 60 tiles from its aligner.
  In the second placement every net of that register (its data input,
  output, clock enable and reset) ends within tiles (20,5) to (28,14). The
  other four `word_group` registers and the three `word_low` registers,
  which share its reset net, fill slices A to D of tile (22,8) with one
  more register. Why the legaliser put the fifth `word_group` register 81
  tiles away was not found. The core clock passes at 120.3 MHz.
- Seed 7 of 400c2bf (run CN) had 716 arcs left after 15,619 s and
  finished after 16,255 s, at 12:44. Run at 12:37, before it finished, the
  release check failed on it (`flow: seed 7 has no finished run`). After
  its record was written, the release check in the clone of 400c2bf:

```
python3 scripts/release_check.py --committed 3 --seeds 3 1 2 7 --threads 3
release_check: seed 3: closes
release_check: seed 1: closes
release_check: seed 2: closes
release_check: seed 7: closes
release_check: PASS: seed 3 and seeds 1, 2, 7 meet every clock, hold and crossing, and every seed passes the crossing check
```

- All four seeds of 400c2bf and seeds 1 and 2 of e2bb78d meet every
  clock, hold and every crossing. With the merger multipliers placed first, seeds
  1 and 2 reach 128.0 and 130.2 MHz on the core clock against 126.6 and
  128.1. Two seeds do not show whether that gain is general.
- On the four seeds of 400c2bf, `SIDE_OFFSET` crosses in at most 1.36 to
  2.79 ns against its static bound of 20.0 ns, and the slowest static
  crossing is `lane_pos` at 10.06 to 11.31 ns (the largest `Max ns` of a
  static crossing in the `crossings.md` that `scripts/check_crossings.py`
  wrote into each seed's run folder, which is not committed: 11.31, 10.66,
  10.57 and 10.06 ns on seeds 1, 2, 3 and 7). On seeds 1, 2 and 7 of e2bb78d the
  slowest is `lane_pos` at 10.50 to 11.34 ns.

Records: `runs/pnr_seed3.md`, `pnr_seed1.md`, `pnr_seed2.md` and
`pnr_seed7.md` (runs CK to CN), `runs/pnr_e2bb78d_seed1.md`, `pnr_e2bb78d_seed2.md` and
`pnr_e2bb78d_seed7.md`, each with its placement picture. The interface
figures of run CK are in `runs/io_timing_seed3.md`, and `doc/handoff.rst`
was generated from run CK with `make handoff SEED=3` in the clone of
400c2bf. The release check of e2bb78d was not run, since its seed 3 has no
routed result.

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

- The placement pictures are drawn from placement-only netlists: run H's
  in `pnr_floorplan_seed3.png`, run P's in `pnr_placed_56d4415.png` and the
  second placement of run W (identical to run T) in
  `pnr_placed_1b3b210.png`.

- Runs AE, AF and AJ were recorded with `scripts/pnr_report.py` from run
  folders outside the flow, with the placement logs of runs W and Z. Run
  AJ's record replaced run AE's as `runs/pnr_seed3.md`.
- Seeds other than 1, 2, 3, 4 and 7 were not placed with the floorplan and
  fixed hard blocks, seed 1 was not routed with router1, and only seed 3
  was routed with timing weights.
- The router settings of runs Q to AD other than the margin were not
  varied: the history and present congestion weights of router2 stay at
  their defaults. router1 ran with its defaults.
