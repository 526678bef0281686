#!/usr/bin/env python3
"""Planted faults: draw them into the fault table, apply them to a copy, and check that CI catches each."""

import argparse
import csv
import random
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "before", "after", "check", "status", "note"]

# Operators, fixed. Each finds candidate spots in one line and rewrites one.
RTL_OPERATORS = {
    "relational": (r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}),
    "constant": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "logical": (r"(&&|\|\|)", {"&&": "||", "||": "&&"}),
    "arithmetic": (r"(?<=[\w)\]] )([+-])(?= [\w(])", {"+": "-", "-": "+"}),
    "condition": (r"\bif \((.*)\)", None),
}
DECLARATIONS = ("input", "output", "inout", "logic", "wire", "reg", "parameter", "localparam", "typedef",
                "module", "import", "function", "task")
LPF_OPERATORS = {
    "frequency": (r"FREQUENCY (?:PORT|NET) \"[^\"]+\" ([0-9.]+) MH[Zz]", None),
    "io_type": (r"IO_TYPE=(LVDS|LVCMOS33|LVCMOS25)", {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}),
    "site": (r"LOCATE COMP \"[^\"]+\" SITE \"([A-Z]+)(\d+)\"", None),
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t", quoting=csv.QUOTE_NONE, quotechar=None))


def write_table(rows):
    header = "# Planted faults, drawn by scripts/mutate.py draw; rows are only ever added\n"
    with TABLE.open("w", newline="") as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n", quoting=csv.QUOTE_NONE,
                                quotechar=None)
        writer.writeheader()
        writer.writerows(rows)


def mutations(line, operators):
    """Every (operator, before, after, span) that applies to one line."""
    found = []
    code = line.split("//")[0].split("#")[0] if not line.lstrip().startswith("LOCATE") else line
    condition = re.search(r"\bif \((.*)\)", code)
    for name, (pattern, swap) in operators.items():
        # A relational fault goes into an if condition only, where <= cannot be an assignment
        scope = condition.group(1) if name == "relational" and condition else code
        if name == "relational" and not condition:
            continue
        for match in re.finditer(pattern, scope):
            before = match.group(0)
            if name == "constant":
                value = int(match.group(1))
                after = str(value + 1)
            elif name == "condition":
                after = "if (!(" + match.group(1) + "))"
            elif name == "frequency":
                value = float(match.group(1))
                after = before.replace(match.group(1), f"{value * 0.5:g}")
            elif name == "site":
                after = before.replace(match.group(1) + match.group(2), match.group(1) + str(int(match.group(2)) + 1))
            else:
                after = before.replace(match.group(1), swap[match.group(1)], 1)
            if after != before:
                found.append((name, before, after))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = max([int(row["id"][1:]) for row in rows] or [0]) + 1
    for spec in args.draw:
        path, count, check = spec.split(":", 2)
        text = (ROOT / path).read_text().splitlines()
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        spots = []
        for number, line in enumerate(text):
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", "#")):
                continue
            # Faults go into logic, not into declarations, whose changes mostly fail to build
            if stripped.startswith(DECLARATIONS):
                continue
            for name, before, after in mutations(line, operators):
                spots.append((number, stripped, name, before, after))
        rng.shuffle(spots)
        taken = 0
        for number, stripped, name, before, after in spots:
            if taken == int(count):
                break
            occurrence = sum(1 for line in text[:number] if line.strip() == stripped)
            rows.append({"id": f"F{next_id:03d}", "file": path, "anchor": stripped, "occurrence": occurrence,
                         "operator": name, "before": before, "after": after, "check": check,
                         "status": "drawn", "note": ""})
            next_id += 1
            taken += 1
    write_table(rows)


def apply_fault(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    seen = -1
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            seen += 1
            if seen == int(row["occurrence"]):
                if row["before"] not in line:
                    raise SystemExit(f"{row['id']}: '{row['before']}' not on its line")
                lines[index] = line.replace(row["before"], row["after"], 1)
                path.write_text("".join(lines))
                return
    raise SystemExit(f"{row['id']}: anchor line not found in {row['file']}; update the row to follow the line")


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).is_file():
            shutil.copy2(ROOT / name, target)


def run_check(check, tree, timeout):
    """Run one check in its own tree; a time-out counts as a failure."""
    try:
        result = subprocess.run(check, shell=True, cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"time-out after {timeout} s"
    return result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]


def run(args):
    rows = [row for row in read_table() if row["status"] in ("drawn", "caught", "missed")]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        raise SystemExit("no faults to run")

    # A check that fails without the fault proves nothing, so each one must pass first.
    # Every run has a tree of its own, so the runs can go side by side.
    checks = sorted({row["check"] for row in rows})
    trees = {}
    for number, check in enumerate(checks):
        trees[check] = Path(args.work) / f"baseline{number}"
        copy_tree(trees[check])
    for row in rows:
        copy_tree(Path(args.work) / row["id"])
        apply_fault(row, Path(args.work) / row["id"])

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = {check: pool.submit(run_check, check, trees[check], args.timeout) for check in checks}
        faulted = {row["id"]: pool.submit(run_check, row["check"], Path(args.work) / row["id"], args.timeout)
                   for row in rows}
        broken = False
        for check in checks:
            passed, tail = baseline[check].result()
            if passed:
                print(f"baseline '{check}' passes")
            else:
                print(tail)
                print(f"baseline '{check}' fails without any fault")
                broken = True

        caught = missed = 0
        for row in rows:
            passed, _ = faulted[row["id"]].result()
            if not passed:
                caught += 1
                print(f"{row['id']} caught by '{row['check']}' ({row['operator']} in {row['file']})")
            else:
                missed += 1
                print(f"{row['id']} MISSED by '{row['check']}' ({row['operator']} in {row['file']}: "
                      f"'{row['before']}' -> '{row['after']}')")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or broken else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("draw", nargs="+", help="FILE:COUNT:CHECK-COMMAND")
    p_run = sub.add_parser("run")
    p_run.add_argument("--work", default=str(ROOT / "build" / "faults"))
    p_run.add_argument("--timeout", type=int, default=900)
    p_run.add_argument("--jobs", type=int, default=4)
    p_run.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
