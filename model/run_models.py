#!/usr/bin/env python3
"""Protocol model runs"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent

# core reset runs: one slice is enough, because a reset acts on every slice alike
RESET = {"RESET": "true", "SLICES": "1"}

# cover points that a configuration cannot reach
TWO_SLICES = ["one slice holds every fill slot while the other slice waits for one"]
RESET_ONLY = ["a core reset finds a fill outstanding"]

# name, model file, constants, expected outcome (None for a clean run, else a pattern of the
# error), cover points that the configuration cannot reach
RUNS = [
    ("messages", "zc_messages.m", {}, None, RESET_ONLY),
    ("messages-reset", "zc_messages.m", RESET, None, TWO_SLICES),
    ("pipeline", "zs_pipeline.m", {}, None, []),

    # the fr queue must be shallower than the misses that one slice can have in flight
    ("messages-dr01-ready", "zc_messages.m",
     {"FAULT": "FAULT_DR01_READY", "FR_CREDITS": "1"}, r"DR-01", []),
    ("messages-dr02-record-late", "zc_messages.m",
     {"FAULT": "FAULT_DR02_RECORD_LATE"}, r"DR-02|R3:", []),
    ("messages-r2-no-wait", "zc_messages.m",
     {"FAULT": "FAULT_R2_NO_WAIT"}, r"DR-02|R3:", []),
    ("messages-r1-early-fill", "zc_messages.m",
     {"FAULT": "FAULT_R1_EARLY_FILL"}, r"R1:", []),
    ("messages-slot-order", "zc_messages.m",
     {"FAULT": "FAULT_SLOT_ORDER"}, r"order:|R1:|DR-02|R3:", []),
    ("messages-dr06-no-walk", "zc_messages.m",
     dict(RESET, FAULT="FAULT_DR06_NO_WALK"), r"data:|deadlock", []),
    ("messages-dr07-port-kept", "zc_messages.m",
     dict(RESET, FAULT="FAULT_DR07_PORT_KEPT"), r"slot with no (read|write) outstanding|ID reused", []),

    ("pipeline-dr03-release-no-wait", "zs_pipeline.m",
     {"FAULT": "FAULT_DR03_RELEASE_NO_WAIT"}, r"DR-03:", []),
    ("pipeline-dr04-ready-at-allocation", "zs_pipeline.m",
     {"FAULT": "FAULT_DR04_READY_AT_ALLOCATION"}, r"DR-04:", []),
    ("pipeline-dr04-deadlock", "zs_pipeline.m",
     {"FAULT": "FAULT_DR04_READY_AT_ALLOCATION", "RULE_CHECKS": "false"}, r"^deadlock$", []),
    ("pipeline-dr05-fill-behind-lookup", "zs_pipeline.m",
     {"FAULT": "FAULT_DR05_FILL_BEHIND_LOOKUP"}, r"DR-05:", []),
    ("pipeline-dr05-deadlock", "zs_pipeline.m",
     {"FAULT": "FAULT_DR05_FILL_BEHIND_LOOKUP", "RULE_CHECKS": "false"}, r"^deadlock$", []),
    ("pipeline-no-forward", "zs_pipeline.m",
     {"FAULT": "FAULT_NO_FORWARD"}, r"ownership:|DR-04:", []),
    ("pipeline-no-reread", "zs_pipeline.m",
     {"FAULT": "FAULT_NO_REREAD"}, r"ownership:|deadlock", []),
    ("pipeline-no-interlock", "zs_pipeline.m",
     {"FAULT": "FAULT_NO_INTERLOCK"}, r"order:", []),
    ("pipeline-ready-at-first-half", "zs_pipeline.m",
     {"FAULT": "FAULT_READY_AT_FIRST_HALF"}, r"line-ready:|data:", []),
]


def set_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*%s\s*:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda m: m.group(1) + value + ";", text, count=1)
        if count != 1:
            raise SystemExit("constant %s not found" % name)
    return text


def parse_log(log):
    result = {"states": None, "rules": None, "error": None, "uncovered": []}
    match = re.search(r"^\s*(\d+) states, (\d+) rules fired in \d+s\.", log, re.MULTILINE)
    if match:
        result["states"] = int(match.group(1))
        result["rules"] = int(match.group(2))
    match = re.search(r"The following is the error trace for the error:\s*\n\s*\n\s*(.+)", log)
    if match:
        message = match.group(1).strip()
        message = re.sub(r"^Assertion failed: \S+: ", "", message)
        message = re.sub(r'^invariant "(.*)" failed$', r"\1", message)
        result["error"] = message
    result["uncovered"] = re.findall(r'cover "(.*)" not hit', log)
    result["errors"] = 0 if "No error found." in log else None
    match = re.search(r"^\s*(\d+) error\(s\) found\.", log, re.MULTILINE)
    if match:
        result["errors"] = int(match.group(1))
    return result


def trace_steps(log):
    steps = []
    for line in log.splitlines():
        if line.startswith("Rule ") or line.startswith("Startstate "):
            steps.append(line.replace(" fired.", ""))
    return steps


def run(name, model, constants, expect, unreachable, args, build):
    source = set_constants((MODEL_DIR / model).read_text(), constants)
    variant = build / (name + ".m")
    variant.write_text(source)
    checker_c = build / (name + ".c")
    checker = build / name
    log_path = build / (name + ".log")

    # generate and compile the checker; a fault run uses one thread, so that its counterexample
    # is a shortest one and the same on every run
    threads = args.threads if expect is None else 1
    print("[%s] generating the checker" % name, flush=True)
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--pack-state", "off",
                    "--set-capacity", "268435456", "--output", str(checker_c), str(variant)], check=True)
    print("[%s] compiling" % name, flush=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(checker), str(checker_c), "-lpthread"],
                   check=True)

    # run it
    print("[%s] checking (limit %d s)" % (name, args.timeout), flush=True)
    start = time.monotonic()
    try:
        completed = subprocess.run([str(checker)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=args.timeout)
        log = completed.stdout
        timed_out = False
    except subprocess.TimeoutExpired as stopped:
        log = stopped.stdout.decode() if stopped.stdout else ""
        timed_out = True
    wall = time.monotonic() - start
    log_path.write_text(log)
    result = parse_log(log)
    result["wall"] = wall

    # compare with the expected outcome
    if timed_out:
        verdict = "FAIL: time limit"
    elif expect is None:
        missed = [c for c in result["uncovered"] if c not in unreachable]
        if result["error"]:
            verdict = "FAIL: " + result["error"]
        elif missed:
            verdict = "FAIL: not reached: " + "; ".join(missed)
        elif result["errors"] != len(result["uncovered"]):
            verdict = "FAIL: checker reports %s errors" % result["errors"]
        elif result["states"] is None:
            verdict = "FAIL: no summary in the log"
        else:
            verdict = "ok: no error"
    elif result["error"] and re.search(expect, result["error"]):
        verdict = "ok: counterexample"
    else:
        verdict = "FAIL: expected /%s/, got %s" % (expect, result["error"] or "no error")

    # keep the counterexample as a list of steps
    if result["error"]:
        steps = trace_steps(log)
        (build / (name + ".trace")).write_text(result["error"] + "\n" + "\n".join(steps) + "\n")
        print("[%s] %s after %d steps, trace in %s" % (name, result["error"], len(steps) - 1,
                                                       build / (name + ".trace")), flush=True)
    print("[%s] %s, %s states in %.0f s" % (name, verdict, result["states"], wall), flush=True)
    return name, result, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/model", help="folder for checkers and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--faults", action="store_true", help="only the seeded-fault runs")
    group.add_argument("--clean", action="store_true", help="only the runs without a fault")
    group.add_argument("--only", nargs="+", metavar="NAME", help="the named runs")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="extra run of --model with these constants, expected to pass")
    parser.add_argument("--model", choices=["zc_messages.m", "zs_pipeline.m"])
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        print("MODEL FAIL: rumur not found (install the Debian package: apt-get install -y rumur)")
        return 1
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if args.defines:
        if not args.model:
            parser.error("-D needs --model")
        constants = dict(item.split("=", 1) for item in args.defines)
        label = "custom-" + "-".join("%s_%s" % item for item in constants.items()).lower()
        runs = [(label, args.model, constants, None, RESET_ONLY + TWO_SLICES)]
    elif args.only:
        runs = [r for r in RUNS if r[0] in args.only]
        if len(runs) != len(args.only):
            parser.error("unknown run name")
    elif args.faults:
        runs = [r for r in RUNS if r[3] is not None]
    elif args.clean:
        runs = [r for r in RUNS if r[3] is None]
    else:
        runs = RUNS

    results = [run(*item, args, build) for item in runs]

    # summary
    print()
    print("%-36s %10s %12s %8s  %s" % ("run", "states", "rules fired", "seconds", "result"))
    for name, result, verdict in results:
        states = "-" if result["states"] is None else str(result["states"])
        rules = "-" if result["rules"] is None else str(result["rules"])
        print("%-36s %10s %12s %8.0f  %s" % (name, states, rules, result["wall"], verdict))
    failed = [name for name, _, verdict in results if not verdict.startswith("ok")]
    if failed:
        print("\nMODEL FAIL: " + ", ".join(failed))
        return 1
    print("\nMODEL PASS: %d runs" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
