#!/usr/bin/env python3
"""Murphi model checks"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Model runs, each at one size
ORDERING = {"REQUESTS": "4", "RESETS": "0"}
ORDERING_RESET = {"REQUESTS": "3", "RESETS": "1"}
ORDERING_LAZY_FREE = {"REQUESTS": "3", "RESETS": "0", "LAZY_FREE": "true"}
CHAIN = {"LINES": "2", "BUCKETS": "1", "BUCKET_NODES": "2", "NODES": "3", "REQUESTS": "4"}
FULL_BUCKET = {"LINES": "2", "BUCKETS": "1", "BUCKET_NODES": "1", "NODES": "3", "REQUESTS": "4"}
TWO_BUCKETS = {"LINES": "3", "BUCKETS": "2", "BUCKET_NODES": "2", "NODES": "3", "REQUESTS": "3"}
SLICE = {}
# Three lines in a bucket of three, with the requests fixed and the timing free
SLICE_DIRECTED = {"LINES": "3", "NODES": "3", "BUCKET_NODES": "3", "REQUESTS": "5",
                  "CORRECTIONS": "5", "AGE_LIMIT": "20", "REUSE_DELAY": "20", "SCRIPT": "1"}
# A node between two others freed while a read of a fourth line walks
SLICE_MIDDLE = {"LINES": "4", "NODES": "3", "BUCKET_NODES": "3", "REQUESTS": "6",
                "CORRECTIONS": "1", "SCRIPT": "2"}
# A head node freed and reused while a slow read holds the word that names it
SLICE_REUSE = {"LINES": "4", "NODES": "3", "BUCKET_NODES": "3", "REQUESTS": "5",
               "CORRECTIONS": "5", "AGE_LIMIT": "20", "REUSE_DELAY": "20", "SCRIPT": "3"}

RESET_COVERS = {"core reset", "response from before a core reset dropped"}
# A bucket of two nodes never fills with two lines, or with the third line
# of the other bucket.
OVERFLOW_COVERS = {
    "line found on the overflow list",
    "new line put on the overflow list",
    "overflow line moved into its bucket",
    "overflow line freed",
    "unlink walks again after its node left the overflow list",
}
# Only a lazy free leaves a resend waiting when its entry is deleted, and then the
# delete, never the later free, cancels it.
LAZY_FREE_COVERS = {"resend cancelled by a delete"}
FREE_COVERS = {"resend cancelled by a free"}
# A one-node bucket never has another node linked ahead of the one unlinked.
ONE_NODE_BUCKET = {"unlink walks again after an insert at the head"}
# A bucket of two nodes has no node between two others.
TWO_NODE_CHAIN = {"node between two others unlinked"}
# The directed scripts never stall a write.
SCRIPTED = {"stalled write released"}

RUNS = [
    ("ordering", "ordering.m", ORDERING, [], RESET_COVERS | LAZY_FREE_COVERS),
    ("ordering_reset", "ordering.m", ORDERING_RESET, [], LAZY_FREE_COVERS),
    ("ordering_lazy_free", "ordering.m", ORDERING_LAZY_FREE, [], RESET_COVERS | FREE_COVERS),
    ("pipeline_chain", "pipeline.m", CHAIN, [], OVERFLOW_COVERS),
    ("pipeline_full_bucket", "pipeline.m", FULL_BUCKET, [], ONE_NODE_BUCKET),
    ("pipeline_two_buckets", "pipeline.m", TWO_BUCKETS, [], OVERFLOW_COVERS),
    ("ordering_liveness", "ordering.m",
     {"REQUESTS": "3", "RESETS": "1", "CHECK_LIVENESS": "true"}, [], LAZY_FREE_COVERS),
    ("pipeline_liveness_chain", "pipeline.m",
     dict(CHAIN, REQUESTS="3", CHECK_LIVENESS="true"), [], OVERFLOW_COVERS),
    ("pipeline_liveness_full_bucket", "pipeline.m",
     dict(FULL_BUCKET, REQUESTS="3", CHECK_LIVENESS="true"), [], ONE_NODE_BUCKET),
    ("slice_pipeline", "slice_pipeline.m", SLICE, [], TWO_NODE_CHAIN),
    ("slice_pipeline_directed", "slice_pipeline.m", SLICE_DIRECTED, [], SCRIPTED),
    ("slice_pipeline_middle", "slice_pipeline.m", SLICE_MIDDLE, [], SCRIPTED),
    ("slice_pipeline_reuse", "slice_pipeline.m", SLICE_REUSE, [], SCRIPTED),
]

SLICE_ORDER_ERRORS = [
    "request left ahead of an older write of its line",
    "read left while an older write of its line is outstanding",
    "write left ahead of an older read of its line",
    "read left after a younger write of its line",
]
SLICE_TABLE_ERRORS = [
    'invariant "bucket count matches its chain"',
    'invariant "a line has one node at most"',
    "node unlinked with a live write or a stalled request",
]

MIDDLE_ERRORS = ["request stalled on a freed node", "request stalled on a node of another line"]


def rule_off(name):
    return [(f"  {name}: true;", f"  {name}: false;")]


DATA_ERRORS = [
    "older write performed after a newer one",
    "read returned other data than the last write before it",
    'invariant "every line ends with its last write"',
]

# Planted bugs, each with the errors that may report it
PLANTED = [
    ("old_rule6", "ordering.m", ORDERING,
     [("  RELEASED_WRITE_CLASS: 2;", "  RELEASED_WRITE_CLASS: 1;")],
     DATA_ERRORS),
    ("resend_any_write", "ordering.m", ORDERING,
     [("    & !entries[e].superseded\n", "\n"),
      ("  return Retained(e) & !entries[e].superseded;", "  return Retained(e);")],
     DATA_ERRORS),
    ("resend_superseded", "ordering.m", ORDERING,
     [("  return Retained(e) & !entries[e].superseded;", "  return Retained(e);")],
     DATA_ERRORS),
    ("resend_after_acknowledgment", "ordering.m", ORDERING_LAZY_FREE,
     [("  return entries[e].state = OUTSTANDING & entries[e].crossed;\n",
       "  return (entries[e].state = OUTSTANDING | entries[e].state = DETACHED) & entries[e].crossed;\n"),
      ("              undefine resend;\n              cover \"resend cancelled by a delete\" true;\n",
       "              cover \"resend cancelled by a delete\" true;\n")],
     DATA_ERRORS),
    ("fence_one_early", "ordering.m", ORDERING,
     [("    if Sub(frontier[r].value, frontier[r].fence) < SEQ_MOD / 2 then",
       "    if Sub((frontier[r].value + 1) % SEQ_MOD, frontier[r].fence) < SEQ_MOD / 2 then")],
     ["fence completed before an earlier write was acknowledged"]),
    ("generation_unchecked", "ordering.m", ORDERING,
     [("  if ep = epoch & entries[e].state = OUTSTANDING & entries[e].generation = g then",
       "  if ep = epoch & entries[e].state = OUTSTANDING then")],
     DATA_ERRORS + ["fence completed before an earlier write was acknowledged",
                    "forwarded write does not own an outstanding entry"]),
    ("epoch_unchecked", "ordering.m", ORDERING_RESET,
     [("  if ep = epoch & entries[e].state = OUTSTANDING & entries[e].generation = g then",
       "  if entries[e].state = OUTSTANDING & entries[e].generation = g then")],
     DATA_ERRORS + ["fence completed before an earlier write was acknowledged",
                    "forwarded write does not own an outstanding entry"]),
    ("frontier_set_race", "ordering.m", {"REQUESTS": "3", "RESETS": "1"},
     [("      & !host[r].needs_set & !host[r].set_waiting\n",
       "      & !host[r].needs_set\n")],
     ["write dropped: frontier not set"]),
    ("writer_not_holding", "ordering.m", ORDERING,
     [("  & reached\n", "\n")],
     ["read returned other data than the last write before it"]),
    ("freed_at_push", "ordering.m", ORDERING,
     [("  read_written := Step(read_written);\n", "  read_written := Step(read_written);\n  freed := Step(freed);\n"),
      ("      freed := Step(freed);\n", "")],
     ["read returned other data than the last write before it"]),
    ("decided_at_crossing", "ordering.m", ORDERING,
     [("      decided := Step(decided);\n", ""),
      ("  read_written := Step(read_written);\n", "  read_written := Step(read_written);\n  decided := Step(decided);\n")],
     ["read returned other data than the last write before it"]),
    ("read_ignores_own_line", "slice_pipeline.m", SLICE, rule_off("READ_WAITS_FOR_OWN_LINE"),
     SLICE_ORDER_ERRORS),
    ("write_passes_own_read", "slice_pipeline.m", SLICE, rule_off("WRITE_WAITS_FOR_OWN_READ"),
     ["write left ahead of an older read of its line"]),
    ("writers_out_of_order", "slice_pipeline.m", SLICE, rule_off("WRITERS_IN_ORDER"),
     SLICE_TABLE_ERRORS),
    ("two_writer_contexts", "slice_pipeline.m", SLICE, rule_off("ONE_WRITER_CONTEXT"),
     ["read waited for a walk context longer than a read walk"]),
    ("side_queue_not_joined", "slice_pipeline.m", SLICE, rule_off("SIDE_QUEUE_JOIN"),
     SLICE_ORDER_ERRORS),
    ("head_before_link", "slice_pipeline.m", SLICE, rule_off("LINK_BEFORE_HEAD"),
     SLICE_ORDER_ERRORS + ["request stalled on a node of another line"]),
    ("middle_free_known", "slice_pipeline.m", SLICE_MIDDLE, rule_off("MIDDLE_FREE_HOLDS_BUCKET"),
     MIDDLE_ERRORS, SCRIPTED),
    ("middle_ack_known", "slice_pipeline.m", SLICE_MIDDLE,
     [("  return (commit[k].op.kind = ACK | commit[k].op.kind = UNLINK)",
       "  return commit[k].op.kind = UNLINK")],
     MIDDLE_ERRORS, SCRIPTED),
    ("middle_unlink_known_in_walk", "slice_pipeline.m", SLICE_MIDDLE,
     [("  return o.kind != ACK & (o.kind != UNLINK | !MIDDLE_FREE_HOLDS_BUCKET);",
       "  return o.kind != ACK;")],
     MIDDLE_ERRORS, SCRIPTED),
    ("ack_passes_older_read", "slice_pipeline.m", SLICE_MIDDLE,
     [("    if WRITE_WAITS_FOR_OWN_READ & o.kind != OTHER\n",
       "    if WRITE_WAITS_FOR_OWN_READ & o.kind = WRITE\n")],
     MIDDLE_ERRORS, SCRIPTED),
    ("node_reused_early", "slice_pipeline.m", SLICE_REUSE,
     [("  REUSE_DELAY: 20;", "  REUSE_DELAY: 6;")],
     SLICE_ORDER_ERRORS, SCRIPTED),
    ("engine_without_snapshot", "slice_pipeline.m", SLICE, rule_off("ENGINE_SNAPSHOT"),
     SLICE_TABLE_ERRORS + ["deadlock"]),
    ("engine_line_not_held", "slice_pipeline.m", SLICE, rule_off("ENGINE_HOLDS_LINE"),
     SLICE_TABLE_ERRORS + SLICE_ORDER_ERRORS + ["deadlock"]),
    ("engine_ignores_commit_stage", "slice_pipeline.m", SLICE, rule_off("ENGINE_WAITS_FOR_COMMIT"),
     SLICE_TABLE_ERRORS + ["deadlock"]),
    ("engine_unlinks_in_place", "slice_pipeline.m", SLICE, rule_off("ENGINE_OWN_UNLINK"),
     SLICE_TABLE_ERRORS),
    ("decided_not_reloaded", "ordering.m", ORDERING_RESET,
     [("  decided := read_written;\n", "")],
     ["deadlock"]),
    ("no_same_line_bypass", "pipeline.m", CHAIN,
     [("  if (op.kind = PROBE | op.kind = INSERT) & bypass_valid then",
       "  if false then")],
     ["read forwarded before an earlier write was acknowledged",
      "a line has one node at most and none while on the overflow list"]),
    ("bucket_read_before_commit", "pipeline.m", CHAIN,
     [("  op := incoming;\n", "  op := incoming;\n  ReadBucket(op);\n"),
      ("  -- Issue, reading the bucket word as this cycle's commit left it\n  ReadBucket(op);\n",
       "  -- Issue\n")],
     ["read forwarded before an earlier write was acknowledged"]),
    ("unlink_unchecked", "pipeline.m", CHAIN,
     [("    if !holds then", "    if false then")],
     ['invariant "a node is linked once in its line\'s bucket or free once"',
      'invariant "bucket count matches its chain"',
      "read forwarded before an earlier write was acknowledged"]),
    ("detached_entry_acknowledged", "pipeline.m", CHAIN,
     [("    if PositionSub(entry[op.entry].position, node[n].oldest_position)\n"
       "       < PositionSub(node[n].next_position, node[n].oldest_position) then",
       "    if true then")],
     ["acknowledgment completed an already completed write"]),
    ("unlink_never_commits", "pipeline.m", dict(CHAIN, REQUESTS="3", CHECK_LIVENESS="true"),
     [("    if !holds then", "    if true then")],
     ['liveness property "every request completes" violated'],
     OVERFLOW_COVERS | {"node unlinked"}),
    ("release_without_wake", "pipeline.m", FULL_BUCKET,
     [("  if HeadReleasable(n) then\n    wake[n] := true;\n  end;\nend;",
       "end;")],
     ["deadlock"]),
    ("empty_node_kept", "pipeline.m", CHAIN,
     [("  if Empty(n) then\n    unlink[n] := true;\n  end;", "")],
     ["deadlock"]),
]


def fail(message):
    print(f"run_murphi: FAIL: {message}", flush=True)
    sys.exit(1)


def make_copy(name, model, constants, edits, unreachable, options):
    try:
        with open(os.path.join(options.models, model)) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{name}: {error}")

    # Set the size
    for key, value in constants.items():
        pattern = re.compile(rf"^  {key}: [^;]*;$", re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{name}: constant {key} not found once in {model}")
        text = pattern.sub(f"  {key}: {value};", text)

    # Drop the covers this size cannot reach, because the checker skips its
    # liveness check after any cover that is not hit.
    for message in sorted(unreachable):
        pattern = re.compile(rf'^ *cover "{re.escape(message)}" true;\n', re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{name}: cover {message!r} not found once in {model}")
        text = pattern.sub("", text)

    # Plant the bug
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"{name}: planted edit does not match once in {model}: {old!r}")
        text = text.replace(old, new)

    path = os.path.join(options.build, f"{name}.m")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(command, log, timeout=None):
    print("  $ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            fail(f"tool not found: {command[0]}")


def parse(name, path):
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"{name}: checker output does not parse: {error}")
    if root.tag != "rumur_run":
        fail(f"{name}: unexpected checker output root {root.tag}")

    result = {"covers": {}, "errors": [], "summary": None}
    for element in root:
        if element.tag in ("information", "progress"):
            continue
        if element.tag == "cover_result":
            result["covers"][element.get("message")] = int(element.get("count"))
        elif element.tag == "error":
            message = element.findtext("message")
            if message is None:
                fail(f"{name}: error without a message")
            trace = []
            for step in element:
                if step.tag == "transition":
                    label = (step.text or "").strip()
                    parameters = [f"{p.get('name')}={p.text}" for p in step.findall("parameter")]
                    if parameters:
                        label += " (" + ", ".join(parameters) + ")"
                    trace.append(label)
                elif step.tag not in ("message", "state"):
                    fail(f"{name}: unexpected element {step.tag} in a trace")
            result["errors"].append((message.strip(), trace))
        elif element.tag == "summary":
            result["summary"] = {key: int(element.get(key))
                                 for key in ("states", "rules_fired", "errors", "duration_seconds")}
        else:
            fail(f"{name}: unexpected element {element.tag} in checker output")
    if result["summary"] is None:
        fail(f"{name}: checker output has no summary")
    return result


def check(name, model, constants, edits, unreachable, options):
    print(f"{name}: generating and compiling {model}", flush=True)
    source = make_copy(name, model, constants, edits, unreachable, options)
    verifier = os.path.join(options.build, name)
    if run(["rumur", "--output-format", "machine-readable", "--deadlock-detection", "stuck",
            "--pack-state", "off", "--set-capacity", "2000000000", "--threads", str(options.threads),
            "--output", verifier + ".c", source], verifier + ".rumur.log") != 0:
        fail(f"{name}: rumur failed, see {verifier}.rumur.log")
    if run(["gcc", "-std=gnu11", "-O2", "-mcx16", "-o", verifier, verifier + ".c", "-lpthread"],
           verifier + ".gcc.log") != 0:
        fail(f"{name}: gcc failed, see {verifier}.gcc.log")

    print(f"{name}: checking, limit {options.time_limit} s", flush=True)
    start = time.monotonic()
    code = run([verifier], verifier + ".xml", timeout=options.time_limit)
    elapsed = time.monotonic() - start
    if code is None:
        fail(f"{name}: time-out after {options.time_limit} s")
    if code < 0:
        fail(f"{name}: checker crashed with signal {-code}")
    result = parse(name, verifier + ".xml")
    if code not in (0, 1) or (code == 0) != (result["summary"]["errors"] == 0):
        fail(f"{name}: exit code {code} does not match {result['summary']['errors']} errors")
    result["elapsed"] = elapsed

    # Keep the traces
    for index, (message, trace) in enumerate(result["errors"]):
        with open(f"{verifier}.trace{index}.txt", "w") as handle:
            handle.write(f"Generated by scripts/run_murphi.py from {name}: {message}\n")
            handle.write("\n".join(trace) + "\n")
    return result


def line(name, result):
    summary = result["summary"]
    return (f"| {name} | {summary['states']} | {summary['rules_fired']} | "
            f"{result['elapsed']:.0f} |")


def main():
    parser = argparse.ArgumentParser(description="Run the Murphi models and the planted bugs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", default=os.path.join(ROOT, "model", "murphi"))
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("--only", help="run only the runs whose name contains this")
    parser.add_argument("--model", action="append",
                        help="run only the runs of this model file (repeatable)")
    parser.add_argument("--threads", type=int, default=1,
                        help="verifier threads, 0 for every hardware thread")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    table = ["| Run | States | Rules fired | Seconds |", "|---|---|---|---|"]

    # Check the models
    for name, model, constants, edits, unhit in RUNS:
        if (arguments.only and arguments.only not in name) or (arguments.model and model not in arguments.model):
            continue
        result = check(name, model, constants, edits, unhit, arguments)
        for message, trace in result["errors"]:
            fail(f"{name}: {message} (trace in {arguments.build}/{name}.trace0.txt)")
        never = sorted(message for message, count in result["covers"].items() if count == 0)
        if never:
            fail(f"{name}: covers not hit {never}")
        if result["summary"]["errors"] != 0:
            fail(f"{name}: {result['summary']['errors']} errors reported")
        table.append(line(name, result))
        print(f"{name}: pass, {result['summary']['states']} states", flush=True)

    # Each planted bug must be found
    for name, model, constants, edits, expected, *unreachable in PLANTED:
        if (arguments.only and arguments.only not in name) or (arguments.model and model not in arguments.model):
            continue
        result = check(name, model, constants, edits, set().union(*unreachable), arguments)
        if not result["errors"]:
            fail(f"{name}: planted bug not found")
        message = result["errors"][0][0]
        if not any(e in message for e in expected):
            fail(f"{name}: found '{message}', expected one of {expected}")
        table.append(line(name, result))
        print(f"{name}: planted bug found: {message}", flush=True)

    if len(table) == 2:
        fail("no run matches the selection")
    with open(os.path.join(arguments.build, "summary.md"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    print("run_murphi: PASS", flush=True)


if __name__ == "__main__":
    main()
