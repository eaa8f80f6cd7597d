import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))

import flow  # noqa: E402


def test_synthesize_and_pack():
    result = subprocess.run([sys.executable, "scripts/flow.py", "pack"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    lines = [l for l in result.stdout.splitlines() if l.startswith("pack: ")]
    used = {l.split()[1]: int(l.split()[2]) for l in lines}
    assert used.get("TRELLIS_IO", 0) == 51, f"one I/O cell per top-level port expected: {used}"
    assert used.get("EHXPLLL", 0) == 3, f"expected three PLLs: {used}"
    # 8 per projection, 12 per finder and 8 per boundary merger; any other is an inferred one
    assert used.get("MULT18X18D", 0) == 132, f"expected the 132 planned multipliers: {used}"

    # the packed netlist's synthesis, which the pack step has just made or found
    with open(os.path.join(flow.synth(start=False), "tm_top.json")) as f:
        cells = json.load(f)["modules"]["tm_top"]["cells"]
    assert copies_missing(cells) == {}, "reset copies merged by synthesis"


# Registers copied on purpose, which opt_merge would fold into one
RESET_COPIES = {r"lanes\[\d+\]\.receiver\.lane_rst_TRELLIS_FF_Q": 30,
                r"system_unit\.unit_rst_TRELLIS_FF_Q": 1,
                r"system_unit\.rx_fifo\.read_reset_copy_TRELLIS_FF_Q": 1}


def copies_missing(cells):
    found = {pattern: 0 for pattern in RESET_COPIES}
    for name, cell in cells.items():
        for pattern in RESET_COPIES:
            if cell["type"] == "TRELLIS_FF" and re.fullmatch(pattern, name):
                found[pattern] += 1
    return {pattern: count for pattern, count in found.items() if count != RESET_COPIES[pattern]}


def test_merged_reset_copies_fail():
    merged = {"lanes[0].receiver.lane_rst_TRELLIS_FF_Q": {"type": "TRELLIS_FF"},
              "system_unit.unit_rst_TRELLIS_FF_Q": {"type": "TRELLIS_FF"}}
    assert set(copies_missing(merged)) == {r"lanes\[\d+\]\.receiver\.lane_rst_TRELLIS_FF_Q",
                                           r"system_unit\.rx_fifo\.read_reset_copy_TRELLIS_FF_Q"}
