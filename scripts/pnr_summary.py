#!/usr/bin/env python3
# Place and route figures of every seed
"""Usage: pnr_summary.py [--committed SEED] FOLDER SEED...

Reads report-SEED.json, nextpnr-SEED.log and status-SEED from FOLDER, prints
one table of achieved clock frequencies, hold violations and utilization, writes
it to FOLDER/summary.md, and exits non-zero unless every seed routed, met every
clock and had no hold violation. With --committed, every seed must still be
reported, and it is enough that the committed seed and one other meet every
clock and hold.
"""
import json
import os
import re
import sys

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO"]


def clock_name(net):
    return net.replace("$glbnet$", "")


def main():
    arguments = sys.argv[1:]
    committed = None
    if arguments[:1] == ["--committed"]:
        committed, arguments = arguments[1] if len(arguments) > 1 else None, arguments[2:]
    if len(arguments) < 2 or (committed is not None and committed not in arguments[1:]):
        sys.exit(__doc__)
    folder, seeds = arguments[0], arguments[1:]
    results, problems = {}, []
    for seed in seeds:
        report = os.path.join(folder, f"report-{seed}.json")
        log = os.path.join(folder, f"nextpnr-{seed}.log")
        status_file = os.path.join(folder, f"status-{seed}")
        if not os.path.exists(status_file):
            problems.append(f"seed {seed}: no status file")
            continue
        status = open(status_file).read().strip()
        if not os.path.exists(report):
            problems.append(f"seed {seed}: no report (nextpnr exit {status})")
            continue
        data = json.load(open(report))
        if "fmax" not in data or "utilization" not in data:
            problems.append(f"seed {seed}: report without fmax or utilization")
            continue
        text = open(log).read() if os.path.exists(log) else ""
        routed = "Routing complete" in text
        # nextpnr prints the hold count only when it is not zero, after routing and ahead of the
        # final clock figures, so the section after "Routing complete" must hold those figures.
        after_route = text.split("Routing complete", 1)[1] if routed else ""
        hold = sum(int(count) for count in re.findall(r"(\d+) Hold/min time violations", after_route))
        results[seed] = {"status": status, "fmax": data["fmax"], "utilization": data["utilization"],
                         "routed": routed, "hold": hold}
        if not routed:
            problems.append(f"seed {seed}: routing did not finish (nextpnr exit {status})")
        elif "Max frequency for clock" not in after_route:
            problems.append(f"seed {seed}: no timing report after routing")
        if hold:
            problems.append(f"seed {seed}: {hold} hold violation(s)")

    if not results:
        sys.exit("pnr_summary: no seed produced a report\n" + "\n".join(problems))

    clocks = sorted({clock for result in results.values() for clock in result["fmax"]}, key=clock_name)
    lines = ["| Clock | Target (MHz) | " + " | ".join(f"seed {seed}" for seed in results) + " |",
             "|---|---|" + "---|" * len(results)]
    for clock in clocks:
        target = next(result["fmax"][clock]["constraint"] for result in results.values() if clock in result["fmax"])
        cells = []
        for seed, result in results.items():
            entry = result["fmax"].get(clock)
            if entry is None:
                cells.append("missing")
                problems.append(f"seed {seed}: no figure for {clock_name(clock)}")
                continue
            met = entry["achieved"] >= entry["constraint"]
            cells.append(f"{entry['achieved']:.1f}" + ("" if met else " (fail)"))
            if not met:
                problems.append(f"seed {seed}: {clock_name(clock)} {entry['achieved']:.1f} MHz "
                                f"below {entry['constraint']:.1f}")
        lines.append(f"| `{clock_name(clock)}` | {target:.1f} | " + " | ".join(cells) + " |")

    lines.append("| hold violations | 0 | " + " | ".join(str(r["hold"]) for r in results.values()) + " |")

    lines += ["", "| Cell | Available | " + " | ".join(f"seed {seed}" for seed in results) + " |",
              "|---|---|" + "---|" * len(results)]
    for cell in CELLS:
        available = next((r["utilization"][cell]["available"] for r in results.values()
                          if cell in r["utilization"]), None)
        if available is None:
            continue
        used = [str(r["utilization"].get(cell, {}).get("used", "missing")) for r in results.values()]
        lines.append(f"| {cell} | {available} | " + " | ".join(used) + " |")

    table = "\n".join(lines)
    print(table)
    with open(os.path.join(folder, "summary.md"), "w") as handle:
        handle.write(table + "\n")
    for problem in problems:
        print(f"pnr: {problem}")
    print(f"pnr: {len(results)} of {len(seeds)} seeds reported, {len(problems)} problem(s)")
    if committed is None:
        return 1 if problems else 0

    # Release rule: all seeds reported, the committed seed and one other clean
    clean = [seed for seed in seeds if not any(p.startswith(f"seed {seed}:") for p in problems)]
    others = [seed for seed in clean if seed != committed]
    reported = len(results) == len(seeds)
    print(f"pnr: committed seed {committed} {'meets' if committed in clean else 'misses'} every clock and hold, "
          f"{len(others)} of {len(seeds) - 1} other seeds do")
    return 0 if reported and committed in clean and others else 1


if __name__ == "__main__":
    sys.exit(main())
