#!/usr/bin/env python3
# Release rule of the place and route summary on made-up seed reports
import json
import os
import subprocess
import sys
import tempfile

SUMMARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pnr_summary.py")


def write_seed(folder, seed, core_mhz, hold=0, routed=True):
    report = {"fmax": {"$glbnet$core_clk": {"achieved": core_mhz, "constraint": 90.0}},
              "utilization": {"TRELLIS_COMB": {"available": 83640, "used": 50000}}}
    with open(os.path.join(folder, f"report-{seed}.json"), "w") as handle:
        json.dump(report, handle)
    log = "Info: Routing complete.\n" if routed else "Info: Placing\n"
    if hold:
        log += f"Warning: {hold} Hold/min time violations (-0.1 ns)\n"
    log += f"Info: Max frequency for clock '$glbnet$core_clk': {core_mhz:.2f} MHz\n"
    with open(os.path.join(folder, f"nextpnr-{seed}.log"), "w") as handle:
        handle.write(log)
    with open(os.path.join(folder, f"status-{seed}"), "w") as handle:
        handle.write("0\n" if routed else "124\n")


def run(seeds, expected, name):
    with tempfile.TemporaryDirectory() as folder:
        for seed, figures in seeds.items():
            if figures is not None:
                write_seed(folder, seed, *figures)
        result = subprocess.run([sys.executable, SUMMARY, "--committed", "1", folder] + list(seeds),
                                capture_output=True, text=True)
    verdict = "pass" if result.returncode == 0 else "fail"
    print(f"pnr-summary-selftest: {name}: {verdict}, expected {expected}")
    return verdict == expected


cases = [
    ({"1": (95.0,), "2": (85.0,), "3": (92.0,), "4": (80.0,)}, "pass", "committed and one other meet"),
    ({"1": (85.0,), "2": (95.0,), "3": (92.0,), "4": (93.0,)}, "fail", "committed seed misses"),
    ({"1": (95.0,), "2": (85.0,), "3": (80.0,), "4": (70.0,)}, "fail", "no other seed meets"),
    ({"1": (95.0,), "2": (95.0, 2), "3": (80.0,), "4": (70.0,)}, "fail", "the other seed has hold violations"),
    ({"1": (95.0,), "2": (95.0,), "3": (80.0,), "4": None}, "fail", "a seed is not reported"),
    ({"1": (95.0,), "2": (95.0,), "3": (80.0, 0, False), "4": (70.0,)}, "pass", "a stalled seed counts as failed"),
]
failed = [name for seeds, expected, name in cases if not run(seeds, expected, name)]
if failed:
    sys.exit("pnr-summary-selftest: wrong verdict for: " + ", ".join(failed))
print(f"pnr-summary-selftest: {len(cases)} cases passed")
