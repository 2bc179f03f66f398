#!/usr/bin/env python3
"""Tabulate the out-of-context place-and-route reports of the core units."""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: ooc_summary.py REPORT_DIR TARGET_MHZ UNIT...")
    folder = Path(sys.argv[1])
    target = float(sys.argv[2])
    units = sys.argv[3:]

    print("| Unit | LUTs | FFs | Distributed RAM | EBR | Fmax (MHz) |")
    print("|---|---|---|---|---|---|")
    missed = []
    for unit in units:
        path = folder / f"{unit}_report.json"
        if not path.is_file():
            sys.exit(f"ooc_summary: missing report {path}")
        report = json.loads(path.read_text())
        try:
            used = {name: cell["used"] for name, cell in report["utilization"].items()}
            clocks = report["fmax"]
            fmax = min(clock["achieved"] for clock in clocks.values())
        except (KeyError, ValueError, TypeError) as error:
            sys.exit(f"ooc_summary: cannot read {path}: {error}")
        if fmax < target:
            missed.append(unit)
        print(f"| {unit} | {used.get('TRELLIS_COMB', 0)} | {used.get('TRELLIS_FF', 0)} | "
              f"{used.get('TRELLIS_RAMW', 0)} | {used.get('DP16KD', 0)} | {fmax:.1f} |")

    if missed:
        sys.exit(f"ooc_summary: below {target:g} MHz: {' '.join(missed)}")


if __name__ == "__main__":
    main()
