#!/usr/bin/env python3
# Line coverage of the RTL from Verilator coverage files
"""Usage: coverage_summary.py LIMIT OUTPUT COVERAGE.dat...

Merges the line and branch coverage points of every file given and expands
each point to the source lines it stands for (its S field, or its line). A
line of a file in rtl/ is covered when any point that stands for it, in any
instance, was hit. Prints the share of lines covered for each RTL file and in
all, writes the table to OUTPUT, and exits non-zero if the total is below
LIMIT percent, no RTL line has a point, or a line of a coverage file does not
parse.
"""
import collections
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def source_lines(text, name, number):
    lines = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            sys.exit(f"coverage: {name}:{number}: line set {text!r} does not parse")
        lines.extend(range(int(low), int(high or low) + 1))
    return lines


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    limit, output, inputs = float(sys.argv[1]), sys.argv[2], sys.argv[3:]
    counts = collections.defaultdict(int)

    # Merge the points of every run
    for name in inputs:
        with open(name, encoding="latin-1") as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if not text or text.startswith("#"):
                    continue
                match = POINT.match(text)
                if not match:
                    sys.exit(f"coverage: {name}:{number}: line does not parse")
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
                if "f" not in fields or "l" not in fields or "page" not in fields:
                    sys.exit(f"coverage: {name}:{number}: point without file, line or page")
                if not fields["page"].startswith(("v_line", "v_branch")):
                    continue
                for line in source_lines(fields.get("S", fields["l"]), name, number):
                    counts[(fields["f"], line)] += int(match.group(2))
        print(f"coverage: read {name}", flush=True)

    # Sum per RTL file
    files = collections.defaultdict(lambda: [0, 0])
    for (path, _line), count in counts.items():
        index = path.find("rtl/")
        if index < 0:
            continue
        entry = files[path[index:]]
        entry[0] += 1
        entry[1] += count > 0
    if not files:
        sys.exit("coverage: no coverage point in rtl/")

    rows = ["| File | Lines | Covered | % |", "|---|---|---|---|"]
    total = hit = 0
    for path in sorted(files):
        points, covered = files[path]
        total += points
        hit += covered
        rows.append(f"| `{path}` | {points} | {covered} | {100.0 * covered / points:.1f} |")
    share = 100.0 * hit / total
    rows.append(f"| all | {total} | {hit} | {share:.1f} |")
    with open(output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if share < limit:
        sys.exit(f"coverage: {share:.1f} % of the RTL's lines covered, below {limit:.0f} %")
    print(f"coverage: {share:.1f} % of the RTL's lines covered, limit {limit:.0f} %")


if __name__ == "__main__":
    main()
