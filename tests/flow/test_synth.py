import json
import os
import subprocess
import sys


def test_synthesize_and_pack():
    result = subprocess.run([sys.executable, "scripts/flow.py", "pack"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    lines = [l for l in result.stdout.splitlines() if l.startswith("pack: ")]
    used = {l.split()[1]: int(l.split()[2]) for l in lines}
    assert used.get("TRELLIS_IO", 0) == 51, f"one I/O cell per top-level port expected: {used}"
    assert used.get("EHXPLLL", 0) == 3, f"expected three PLLs: {used}"
    # 8 per projection, 12 per finder and 8 per boundary merger; any other is an inferred one
    assert used.get("MULT18X18D", 0) == 132, f"expected the 132 planned multipliers: {used}"
