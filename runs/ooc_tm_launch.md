# tm_launch out of context

`tm_launch` turns E into the core's launch slot, LAT_LANE_RX + 1 +
floor(3 e_pos / 10), through a three-stage pipeline, and compares it with the
core slot count. A first run mapped the scaling by 205 to a MULT18X18D, so the
product is now written as shifts and adds.

## Result

Commit 43965d5, `scripts/ooc.py` at 160 MHz, two seeds run side by side:

```
python3 scripts/ooc.py --top tm_launch --freq 160 --seed N --out build/ooc/tm_launch_sN rtl/clock/tm_launch.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 203.0 | 258 | 74 | 0 | 0 |
| 2 | 195.2 | 258 | 74 | 0 | 0 |

```
Info: Max frequency for clock 'clk': 203.05 MHz (PASS at 160.00 MHz)
```

Before the change the same unit took one MULT18X18D, 179 TRELLIS_COMB and
reached 193.1 MHz (seed 1).

## Launch windows

`tm_launch` now takes E at core slot 4 of every frame and launches each
event once in its own window, from core slot 11 to slot 10 of the next
frame (the Launch section of the specification). It no longer takes E half
a frame away from the launch slot. The RTL of this change with parent
b3bf8a5, at 160 MHz, seeds 1 and 2 side by side with the command above:

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 212.2 | 251 | 85 | 0 | 0 |
| 2 | 215.4 | 251 | 85 | 0 | 0 |

```
Info: Max frequency for clock 'clk': 212.22 MHz (PASS at 160.00 MHz)
```

The unit has 11 more flip-flops for the E of the window before, the window
flags and the 7-bit launch cycle, and 7 fewer logic cells.

## Launches skipped after a return of E

A window whose E is before the E of the window before now gets no launch,
and such a window counts as launched from its first cycle (the Launch
section of the specification). Working tree of the change on 28bde2e, at
160 MHz, seed 1 with the command above:

| Seed | Fmax (MHz) | Logic cells | TRELLIS_FF |
|---|---|---|---|
| 1 | 205.2 | 237 | 85 |

Seed 2 was not run.
