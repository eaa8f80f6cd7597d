#!/usr/bin/env python3
"""Planted faults: draw them into a committed table, and check that each is caught."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.tsv")
FIELDS = ["id", "file", "anchor", "operator", "mutated", "check", "equivalent"]
COMPARE = [("<=", ">"), (">=", "<"), ("==", "!="), ("!=", "=="), ("<", ">="), (">", "<=")]


def op_compare(line):
    code = line.split("//")[0]
    if "<=" in code and re.search(r"\w\s*<=\s*[^=]", code) and not re.search(r"[(?]", code.split("<=", 1)[1]):
        return None  # a plain nonblocking assignment
    for old, new in COMPARE:
        match = re.search(r"(?<![<>=!])" + re.escape(old) + r"(?![=<>])", code)
        if match and (old not in ("<", ">") or "<<" not in code and ">>" not in code):
            return line[:match.start()] + new + line[match.end():]
    return None


def op_constant(line):
    code = line.split("//")[0]
    match = re.search(r"(\d+)'d(\d+)|(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match:
        return None
    if match.group(1):
        start, end = match.span(2)
        value = int(match.group(2)) + 1
    else:
        start, end = match.span(3)
        value = int(match.group(3)) + 1
    return line[:start] + str(value) + line[end:]


def op_logic(line):
    code = line.split("//")[0]
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in code:
            index = line.index(old)
            return line[:index] + new + line[index + len(old):]
    return None


def op_invert(line):
    match = re.match(r"^(\s*[\w\[\]:+ ]+<=\s*)(.+);(.*)$", line)
    if match and "?" not in match.group(2):
        return f"{match.group(1)}~({match.group(2)});{match.group(3)}"
    return None


def op_negate(line):
    match = re.match(r"^(\s*(?:else\s+)?if\s*)\((.+)\)(\s*(?:begin)?\s*(?://.*)?)$", line)
    if match:
        return f"{match.group(1)}(!({match.group(2)})){match.group(3)}"
    return None


def op_lpf_site(line):
    match = re.match(r'^(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";.*)$', line)
    if match:
        return f"{match.group(1)}{match.group(2)}{int(match.group(3)) + 1}{match.group(4)}"
    return None


def op_lpf_drop(line):
    return "" if line.startswith(("FREQUENCY", "IOBUF")) else None


OPERATORS = {"compare": op_compare, "constant": op_constant, "logic": op_logic, "invert": op_invert,
             "negate": op_negate, "lpf_site": op_lpf_site, "lpf_drop": op_lpf_drop}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    for row in rows:
        row["equivalent"] = row.get("equivalent") or ""
    return rows


def append_row(rows, path, anchor, operator, mutated, check):
    rows.append({"id": f"M{len(rows) + 1:03d}", "file": path, "anchor": anchor, "operator": operator,
                 "mutated": mutated, "check": check, "equivalent": ""})


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    candidates = []
    for path in args.files:
        with open(os.path.join(ROOT, path)) as f:
            lines = f.read().splitlines()
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", "#", "`")) or lines.count(line) != 1:
                continue
            for name in args.operators:
                mutated = OPERATORS[name](line)
                if mutated is not None and mutated != line:
                    candidates.append((path, line, name, mutated))
    rng.shuffle(candidates)
    used = {(r["file"], r["anchor"]) for r in rows}
    added = 0
    for path, line, name, mutated in candidates:
        if added == args.count:
            break
        if (path, line) in used:
            continue
        append_row(rows, path, line, name, mutated, args.check)
        used.add((path, line))
        added += 1
    if added < args.count:
        sys.exit(f"mutants: only {added} of {args.count} faults could be drawn")
    write_table(rows)
    print(f"mutants: {added} rows added to {os.path.relpath(TABLE, ROOT)}")


def add(args):
    """Append the fault of one operator on one named line."""
    rows = read_table()
    with open(os.path.join(ROOT, args.file)) as f:
        lines = f.read().splitlines()
    if lines.count(args.anchor) != 1:
        sys.exit(f"mutants: the line is found {lines.count(args.anchor)} times in {args.file}, not once")
    if any((r["file"], r["anchor"]) == (args.file, args.anchor) for r in rows):
        sys.exit(f"mutants: the table already has a fault on that line of {args.file}")
    mutated = OPERATORS[args.operator](args.anchor)
    if mutated is None or mutated == args.anchor:
        sys.exit(f"mutants: {args.operator} does not change the line")
    append_row(rows, args.file, args.anchor, args.operator, mutated, args.check)
    write_table(rows)
    print(f"mutants: {rows[-1]['id']} added to {os.path.relpath(TABLE, ROOT)}")


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def mark_equivalent(args):
    rows = read_table()
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None:
        sys.exit(f"mutants: no row {args.id}")
    row["equivalent"] = args.reason
    write_table(rows)


def copy_tree(dest):
    shutil.rmtree(dest, ignore_errors=True)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    for name in filter(None, files):
        if name.startswith("build/") or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        os.makedirs(os.path.join(dest, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), os.path.join(dest, name))


def run_check(tree, command, timeout):
    try:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, (result.stdout + result.stderr)[-1500:]


def run(args):
    rows = [r for r in read_table() if not args.id or r["id"] in args.id]
    if not rows:
        sys.exit("mutants: no rows to run")
    failures = 0
    for row in rows:
        tree = os.path.join(ROOT, "build", "mutants", row["id"])
        copy_tree(tree)
        status, output = run_check(tree, row["check"], args.timeout)
        if status != 0:
            print(f"{row['id']} BROKEN: the check fails on the unmodified design ({status})\n{output}")
            failures += 1
            continue
        target = os.path.join(tree, row["file"])
        with open(target) as f:
            lines = f.read().split("\n")
        places = [i for i, line in enumerate(lines) if line == row["anchor"]]
        if len(places) != 1:
            print(f"{row['id']} BROKEN: anchor found {len(places)} times in {row['file']}; "
                  "update the row to follow the line")
            failures += 1
            continue
        lines[places[0]] = row["mutated"]
        with open(target, "w") as f:
            f.write("\n".join(lines))
        status, output = run_check(tree, row["check"], args.timeout)
        if status is None:
            print(f"{row['id']} UNDECIDED: the check timed out")
            failures += 1
        elif status == 0 and row.get("equivalent"):
            print(f"{row['id']} EQUIVALENT: {row['file']}: {row['operator']}, {row['equivalent']}")
        elif status == 0:
            print(f"{row['id']} SURVIVED: {row['file']}: {row['operator']} not caught by {row['check']}")
            failures += 1
        else:
            print(f"{row['id']} CAUGHT: {row['file']}: {row['operator']}")
        shutil.rmtree(tree, ignore_errors=True)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--check", required=True)
    d.add_argument("--operators", nargs="+", choices=sorted(OPERATORS), required=True)
    d.add_argument("files", nargs="+")
    a = sub.add_parser("add", help="plant the fault of one operator on one named line")
    a.add_argument("--file", required=True)
    a.add_argument("--anchor", required=True, help="the whole line, indentation included")
    a.add_argument("--operator", choices=sorted(OPERATORS), required=True)
    a.add_argument("--check", required=True)
    e = sub.add_parser("equivalent", help="record why a surviving fault cannot change any output")
    e.add_argument("id")
    e.add_argument("reason")
    r = sub.add_parser("run")
    r.add_argument("--id", action="append")
    r.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "add":
        add(args)
    elif args.command == "equivalent":
        mark_equivalent(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
