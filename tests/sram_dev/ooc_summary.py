#!/usr/bin/env python3
"""Tabulate the out-of-context run of the SRAM controller and check it against its targets."""
import argparse
import json
import re
import sys
from pathlib import Path

DELAY_LINE = re.compile(r"Info: Max delay (.+?) -> (.+?): (\d+\.\d+) ns$")


def parse_pair(text, what):
    name, separator, value = text.rpartition("=")
    if not separator or not name:
        sys.exit(f"ooc_summary: cannot read {what} '{text}'")
    try:
        return name.strip(), float(value)
    except ValueError:
        sys.exit(f"ooc_summary: cannot read {what} '{text}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("log", type=Path)
    parser.add_argument("--target", action="append", default=[], help="clock=MHz")
    parser.add_argument("--bound", action="append", default=[], help="'from -> to'=ns")
    args = parser.parse_args()

    for path in (args.report, args.log):
        if not path.is_file():
            sys.exit(f"ooc_summary: missing {path}")

    report = json.loads(args.report.read_text())
    try:
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
        fmax = {name: clock["achieved"] for name, clock in report["fmax"].items()}
    except (KeyError, TypeError) as error:
        sys.exit(f"ooc_summary: cannot read {args.report}: {error}")

    # Cross-domain delays, one line each in the log
    delays = {}
    for line in args.log.read_text().splitlines():
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line.strip())
            if not match:
                sys.exit(f"ooc_summary: cannot read '{line}'")
            pair = f"{' '.join(match.group(1).split())} -> {' '.join(match.group(2).split())}"
            delays[pair] = float(match.group(3))

    print("| LUTs | FFs | Distributed RAM | EBR |")
    print("|---|---|---|---|")
    print(f"| {used.get('TRELLIS_COMB', 0)} | {used.get('TRELLIS_FF', 0)} | "
          f"{used.get('TRELLIS_RAMW', 0)} | {used.get('DP16KD', 0)} |")
    print()

    failures = []
    print("| Clock | Target (MHz) | Fmax (MHz) |")
    print("|---|---|---|")
    for text in args.target:
        clock, target = parse_pair(text, "target")
        if clock not in fmax:
            failures.append(f"no Fmax for {clock}")
            continue
        print(f"| {clock} | {target:g} | {fmax[clock]:.1f} |")
        if fmax[clock] < target:
            failures.append(f"{clock} at {fmax[clock]:.1f} MHz, below {target:g} MHz")
    print()

    print("| Path | Routed delay (ns) | Bound (ns) |")
    print("|---|---|---|")
    bounds = dict(parse_pair(text, "bound") for text in args.bound)
    for pair, delay in sorted(delays.items()):
        bound = bounds.get(pair)
        print(f"| {pair} | {delay:.2f} | {'' if bound is None else f'{bound:g}'} |")
        if bound is not None and delay > bound:
            failures.append(f"{pair} at {delay:.2f} ns, above {bound:g} ns")
    for pair in bounds:
        if pair not in delays:
            failures.append(f"no delay reported for {pair}")

    if failures:
        sys.exit("ooc_summary: " + "; ".join(failures))


if __name__ == "__main__":
    main()
