import fcntl
import glob
import hashlib
import os
import subprocess
import sys

from rtl_sim import ROOT, broken_copy, build_dir


def model_key():
    digest = hashlib.sha256()
    for path in sorted(glob.glob(os.path.join(ROOT, "model", "*.py"))
                       + glob.glob(os.path.join(ROOT, "rtl", "tables", "*"))):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:12]


def read_hex(directory, name):
    with open(os.path.join(directory, f"{name}.hex")) as handle:
        return [int(line, 16) for line in handle.read().split("\n")
                if line and not line.startswith("//")]


def bus(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


class StackVectors:
    """Vector folders of one per-stack unit (finder or projection), one file a port."""

    def __init__(self, unit, events):
        self.unit = unit
        self.name = f"tm_{unit}"
        self.events = events

    def model_vectors(self):
        # Vectors are keyed by the model and the tables, so a change to either regenerates them.
        out = os.path.join(build_dir(self.name), "vectors_" + model_key())
        with open(out + ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if not os.path.exists(os.path.join(out, "s4", "items.hex")):
                subprocess.run([sys.executable, "-m", "model.vectors", "--unit", self.unit,
                                "--events", str(self.events), "--seed", "1", "--out", out],
                               cwd=ROOT, check=True)
        return out

    def write_hex(self, path, values, width):
        digits = (width + 3) // 4
        with open(path, "w") as handle:
            handle.write(f"// tests/rtl/test_{self.name}.py\n")
            for value in values:
                handle.write(f"{value:0{digits}X}\n")

    def short_copy(self, source, name, items=50):
        """A copy of a vector directory cut to its first items."""
        out = os.path.join(build_dir(self.name), name)
        os.makedirs(out, exist_ok=True)
        for file_name in os.listdir(source):
            with open(os.path.join(source, file_name)) as src, \
                    open(os.path.join(out, file_name), "w") as dst:
                dst.write(src.read())
        self.write_hex(os.path.join(out, "items.hex"), [items], 32)
        return out

    def broken_sources(self, sources, old, new):
        """The sources with the unit replaced by a copy in which old is changed to new."""
        return broken_copy(build_dir(self.name), sources, f"rtl/core/{self.name}.v", old, new,
                           name=f"{self.name}_x.v")
