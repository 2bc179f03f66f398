#!/usr/bin/env python3
"""Plant each fault of a table in a copy of the RTL and expect the testbench to fail."""
import csv
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

table, build, flags = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
sources = sys.argv[4:]
rows = list(csv.DictReader(open(table)))
print(f"mgmt-dev-planted: {len(rows)} faults from {table}", flush=True)


def run(row):
    folder = build / row["name"]
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "src").mkdir(parents=True)
    copies = []
    for source in sources:
        copy = folder / "src" / pathlib.Path(source).name
        text = open(source).read()
        if source == row["file"]:
            if text.count(row["from"]) != 1:
                return row["name"], "does not apply", ""
            text = text.replace(row["from"], row["to"])
        copy.write_text(text)
        copies.append(str(copy))
    build_log = folder / "build.log"
    command = ["verilator"] + flags.split() + ["--top-module", "tb_mgmt", "-Mdir", str(folder / "obj"), "-o", "tb"]
    if subprocess.run(command + copies, stdout=open(build_log, "w"), stderr=subprocess.STDOUT).returncode != 0:
        return row["name"], "does not build", ""
    run_log = folder / "run.log"
    subprocess.run(["timeout", "900", str(folder / "obj" / "tb"), "+verilator+quiet", "+seed=1"],
                   stdout=open(run_log, "w"), stderr=subprocess.STDOUT)
    text = run_log.read_text()
    counts = re.findall(r"^mgmt-dev: (\d+) passed, (\d+) failed$", text, re.M)
    first = next((line.strip() for line in text.splitlines() if "FAIL" in line), "")
    if not counts:
        return row["name"], "no count line", first
    return row["name"], "caught" if int(counts[-1][1]) > 0 else "missed", first


missed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    for name, outcome, first in pool.map(run, rows):
        print(f"mgmt-dev-planted: {name}: {outcome}  {first}", flush=True)
        missed += outcome != "caught"
print(f"mgmt-dev-planted: {len(rows) - missed} of {len(rows)} caught", flush=True)
sys.exit(1 if missed else 0)
