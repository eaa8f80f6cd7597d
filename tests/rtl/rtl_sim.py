import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
INCLUDES = ["-Irtl/core", "-Irtl/common"]


def build_dir(name):
    path = os.path.join(ROOT, "build", "tests", name)
    os.makedirs(path, exist_ok=True)
    return path


def require(tool):
    assert shutil.which(tool), f"{tool} not found"


def icarus(name, sources, top, params=None, defines=None, plusargs=None, tag="sim", timeout=600, folder=None):
    require("iverilog")
    require("vvp")
    out = folder or build_dir(name)
    binary = os.path.join(out, tag + ".vvp")
    cmd = ["iverilog", "-g2012", "-o", binary, "-s", top] + INCLUDES
    for key, value in (params or {}).items():
        cmd.append(f"-P{top}.{key}={value}")
    for define in defines or []:
        cmd.append("-D" + define)
    cmd += sources
    subprocess.run(cmd, cwd=ROOT, check=True)
    run = subprocess.run(["vvp", "-n", binary] + ["+" + p for p in plusargs or []],
                         cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(out, tag + ".log"), "w") as f:
        f.write(run.stdout + run.stderr)
    return run.stdout + run.stderr


def verilator(name, sources, top, params=None, defines=None, plusargs=None, tag="vl", timeout=900, folder=None):
    require("verilator")
    out = os.path.join(folder or build_dir(name), tag)
    cmd = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", top, "--Mdir", out, "-o", "sim"] + INCLUDES
    for key, value in (params or {}).items():
        cmd.append(f"-G{key}={value}")
    for define in defines or []:
        cmd.append("-D" + define)
    cmd += sources
    build = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    run = subprocess.run([os.path.join(out, "sim")] + ["+" + p for p in plusargs or []],
                         cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(out, "run.log"), "w") as f:
        f.write(run.stdout + run.stderr)
    return run.stdout + run.stderr


def broken_copy(folder, sources, path, old, new, name=None):
    """The sources with path replaced by a copy in folder in which old is changed to new."""
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    assert old in text, f"the fault no longer matches {path}"
    broken = os.path.join(folder, name or os.path.basename(path))
    with open(broken, "w") as handle:
        handle.write(text.replace(old, new))
    return [os.path.relpath(broken, ROOT) if source == path else source for source in sources]


def passed(log, name):
    lines = log.splitlines()
    return any(line.startswith("PASS " + name) for line in lines) and not any(
        line.startswith("FAIL") for line in lines)
