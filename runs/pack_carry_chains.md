# Carry chain overhead after packing

The whole design at 5f11fba synthesized to 41,764 LUT4, 9,853 CCU2C and 419
DPR16X4, which is 63,984 LUT4 positions, but nextpnr-ecp5 0.11.1 packed it
into 70,505 logic cells. The difference, 6,521 cells, is four cells for each
of the 1,629 carry chains of the netlist. The ECP5 packer adds a feed-in
CCU2C ahead of every chain whose CIN is connected, and Yosys ties the CIN of
every chain head to the constant CI. It also adds a feed-out CCU2C after a
chain whose last COUT is connected to a net, read or not, and Yosys leaves
that pin on a net in the JSON netlist. Only 84 of the 1,629 chains had their
last carry out read.

A single 8-bit adder shows it: 4 CCU2C, but 14 logic cells after packing,
and 12 once its unread COUT is set to `x` in the JSON.

## Fix

- `flow/carry_map.v` maps every `$alu` wider than four bits onto a CCU2C
  chain whose first half slice turns CI into the carry, with its LUT4 at
  zero, which is the configuration of the packer's own feed-in cell. Bit 0
  moves to the second half. A chain of N bits takes (N + 2) / 2 slices
  instead of (N + 1) / 2 plus the feed-in.
- `scripts/tidy_netlist.py` runs after Yosys. It sets a CCU2C's COUT to `x`
  when nothing reads it, and its CIN to `x` when the first half's LUT4 is
  zero for every value of its connected inputs and the first sum is not
  read, so that the carry arriving there reaches nothing.
- `tests/flow/test_carry_map.py` synthesizes adders, subtractors and compares
  of 3 to 13 bits, signed and unsigned, with the flow's own script, tidies
  the netlist and proves it equal to the RTL with a Yosys SAT miter, each
  opened carry input taken as a free input. It fails on a wrong carry-in
  half, on a wrong rebuilt carry out and on a tidy step that opens every
  carry input.

## Result

Whole design, RTL of 5f11fba, `nextpnr-ecp5 --pack-only`:

| Flow | LUT4 | CCU2C | Chains | Logic cells after packing |
|---|---|---|---|---|
| Yosys map (5f11fba) | 41,764 | 9,853 | 1,629 | 70,505 (84%) |
| Same netlist, unread COUT opened | 41,764 | 9,853 | 1,629 | 67,415 (81%) |
| Carry map and tidy step (4f9a914) | 41,947 | 10,754 | 1,632 | 66,162 (79%) |

The carry map costs 901 more CCU2C, an extra slice on every chain of even
width, and saves every feed-in. The remaining 193 added cells are the
feed-outs of the 88 chains whose carry out is read, mostly compares.

Out of context, `tm_lane_align` went from 567 to 527 logic cells with
`scripts/ooc.py` at d0f8fe3 (seed 1, 137.2 MHz at 133 MHz).

## Not checked

- The equivalence proof covers the test design of the CI test, not the
  whole netlist. On the whole design, the smoke case passed on the
  synthesized and tidied netlist (run 4 of `runs/tb_netlist_smoke.md`),
  which exercises only the chains that the case reaches.
- The chain head's ignored carry relies on the CCU2C behaviour of Yosys's
  simulation model, which the packer's own feed-in cell relies on as well.
  No device was programmed.
