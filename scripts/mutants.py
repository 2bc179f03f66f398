#!/usr/bin/env python3
# Planted-fault runs
"""Draw planted faults into tests/cases/mutants.csv, or run them.

  mutants.py draw --seed N --count K FILE...   add K rows drawn from FILEs
  mutants.py run [--only ID] [--jobs N]        plant each row in a copy and expect its check to fail
"""
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.csv")
FIELDS = ["id", "file", "line", "anchor", "operator", "check", "status", "note"]

# Fixed list of fault operators: name -> (pattern, replacement)
OPERATORS = {
    "eq_to_ne":      (r"==", "!="),
    "ne_to_eq":      (r"!=", "=="),
    "and_to_or":     (r"&&", "||"),
    "or_to_and":     (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    "bit_one_zero":  (r"1'b1", "1'b0"),
    "bit_zero_one":  (r"1'b0", "1'b1"),
    "invert_if":     (r"\bif \((.*)\)", r"if (!(\1))"),
    "lpf_frequency": (r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz", r"FREQUENCY \1 \2 10.0 MHz"),
    "lpf_site":      (r"SITE \"([A-Z]+)([0-9]+)\"", None),
    "lpf_iotype":    (r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
}

RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "plus_to_minus",
                 "bit_one_zero", "bit_zero_one", "invert_if"]
LPF_OPERATORS = ["lpf_frequency", "lpf_site", "lpf_iotype"]

# Checks that must catch a fault in each group of files
CHECKS = [
    (r"^constraints/", "pins"),
    (r"^rtl/link/", "link-test"),
    (r"^rtl/common/", "link-test"),
    (r"^rtl/core/(tracker|secded)", "tracker-dev-test"),
    (r"^rtl/core/", "core-dev-test"),
    (r"^rtl/", "tb"),
]


def check_for(path):
    for pattern, target in CHECKS:
        if re.search(pattern, path):
            return target
    raise SystemExit(f"mutants: no check for {path}")


def code_part(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def applies(operator, line):
    pattern = OPERATORS[operator][0]
    return re.search(pattern, code_part(line)) is not None


def mutate(operator, line):
    pattern, replacement = OPERATORS[operator]
    code = code_part(line)
    rest = line[len(code):]
    if operator == "lpf_site":
        match = re.search(pattern, code)
        number = int(match.group(2))
        new = f'SITE "{match.group(1)}{number + 1}"'
        return code[:match.start()] + new + code[match.end():] + rest
    return re.sub(pattern, replacement, code, count=1) + rest


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(handle)]
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"mutants: unparsed row in {TABLE}: {row}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    taken = {(row["file"], row["anchor"]) for row in rows}
    for _ in range(args.count):
        path = generator.choice(args.files)
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        candidates = [(number, operator) for number, text in enumerate(lines, 1)
                      for operator in operators
                      if applies(operator, text) and (path, text.strip()) not in taken]
        if not candidates:
            raise SystemExit(f"mutants: nothing to draw in {path}")
        number, operator = generator.choice(candidates)
        anchor = lines[number - 1].strip()
        taken.add((path, anchor))
        rows.append({"id": str(next_id), "file": path, "line": str(number), "anchor": anchor,
                     "operator": operator, "check": check_for(path), "status": "active", "note": ""})
        print(f"mutants: drew {next_id} {path}:{number} {operator}")
        next_id += 1
    write_table(rows)


def locate(row, lines):
    # Follow the line by its text, then by the closest rewritten line the operator still fits.
    operator = row["operator"]
    exact = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if exact:
        return min(exact, key=lambda index: abs(index + 1 - int(row["line"])))
    best, best_ratio = None, 0.0
    for index, text in enumerate(lines):
        if not applies(operator, text):
            continue
        ratio = difflib.SequenceMatcher(None, text.strip(), row["anchor"]).ratio()
        if ratio > best_ratio:
            best, best_ratio = index, ratio
    return best if best_ratio >= 0.75 else None


def plant(row, workdir):
    path = os.path.join(workdir, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate(row, lines)
    if index is None:
        return None
    mutated = mutate(row["operator"], lines[index])
    if mutated == lines[index]:
        return None
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, mutated.strip()


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if len(rows) < 3:
        raise SystemExit(f"mutants: only {len(rows)} active rows, at least 3 are needed")
    if not any(row["file"].startswith(("constraints/", "flow/", "mk/")) for row in rows):
        raise SystemExit("mutants: no row plants a fault in constraints or flow settings")
    if args.only:
        rows = [row for row in rows if row["id"] in args.only.split(",")]
    build = os.path.join(ROOT, os.environ.get("BUILD", "build"), "mutants")
    caught, missed, lost = 0, 0, 0
    for row in rows:
        workdir = os.path.join(build, row["id"])
        shutil.rmtree(workdir, ignore_errors=True)
        shutil.copytree(ROOT, workdir, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "obj_dir"))
        os.makedirs(os.path.join(workdir, "build"), exist_ok=True)
        planted = plant(row, workdir)
        if planted is None:
            print(f"mutants: row {row['id']} lost: no line of {row['file']} matches its anchor")
            lost += 1
            continue
        number, text = planted
        print(f"mutants: row {row['id']} planted {row['operator']} at {row['file']}:{number}: {text}")
        started = time.time()
        environment = dict(os.environ, BUILD="build")
        result = subprocess.run(["make", "-C", workdir, row["check"]], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        seconds = time.time() - started
        if result.returncode != 0:
            caught += 1
            print(f"mutants: row {row['id']} caught by make {row['check']} in {seconds:.0f} s")
        else:
            missed += 1
            print(f"mutants: row {row['id']} MISSED: make {row['check']} passed in {seconds:.0f} s")
            print("\n".join(result.stdout.splitlines()[-15:]))
        shutil.rmtree(workdir, ignore_errors=True)
    print(f"{caught} passed, {missed + lost} failed")
    return 0 if missed == 0 and lost == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only")
    run_parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
