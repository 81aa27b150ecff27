#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.eE+]+)\s*$")


def fail(level, reason):
    print(f"NETLIST FIGURES FAIL {level}: {reason}")
    sys.exit(1)


def bench_goals(limits_path, level):
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    goals = [goal for goal in limits.get("goal", []) if goal["figure"].startswith("bench_")]
    if not goals:
        fail(level, f"{limits_path} sets no bench figure")
    return goals


def read_run(path, level):
    if not os.path.isfile(path):
        fail(level, f"missing log {path}")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(level, f"the run did not pass (see {path})")
    return {match.group(1): float(match.group(2)) for match in map(FIGURE.match, lines) if match}


# RUNS OF THE SIGN-OFF COMMAND
# Its report keeps the bench figures of the RTL runs only, so the gate-level figures are read from the logs of the
# final-netlist runs that it names, after its own verdict on each of them.
def signoff_runs(folder, tests, level):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(level, f"missing report {report_path}")
    with open(report_path) as stream:
        report = json.load(stream)
    gatesim = report.get("checks", {}).get("gatesim")
    if gatesim is None:
        fail(level, f"{report_path} has no gatesim check (not run: {', '.join(report.get('not_run', []))})")
    items = {item["name"]: item for item in gatesim.get("items", [])}
    # Figures of an older database would not stand for the one in the build folder now.
    netlists = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    for path in netlists:
        if not os.path.isfile(path):
            fail(level, f"the sign-off run judged {path}, which is gone")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != report["inputs"][path]:
            fail(level, f"{path} has changed since the sign-off run judged it")
    print(f"sign-off run {folder}: verdict {report.get('verdict')}, gatesim {gatesim.get('status')}, "
          f"final netlist from {', '.join(netlists) or 'an unnamed database'}")
    runs = []
    for test in tests:
        item = items.get(f"final/test={test}")
        if item is None:
            fail(level, f"{report_path} has no item final/test={test}")
        print(f"  final/test={test}: {item['status']}, {item['text']}")
        if item["status"] != "pass":
            fail(level, f"the sign-off run failed final/test={test}")
        logs = sorted(glob.glob(os.path.join(folder, "gatesim", "final", f"run.test={test}.*.log")))
        if not logs:
            fail(level, f"no final-netlist log of test={test} in {folder}/gatesim/final")
        runs.extend(logs)
    return runs, report.get("figures", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", help="sign-off output folder whose final-netlist runs are read")
    parser.add_argument("--tests", default="", help="comma-separated bench runs, with --signoff")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()

    goals = bench_goals(args.limits, args.level)
    logs = list(args.logs)
    rtl = {}
    if args.signoff:
        runs, rtl = signoff_runs(args.signoff, [test for test in args.tests.split(",") if test], args.level)
        logs += runs
    if not logs:
        fail(args.level, "no run given")

    # FIGURES AGAINST THE GOALS
    # Every goal must be printed by some run, and every run that prints it must meet it.
    seen = {goal["figure"]: [] for goal in goals}
    for path in logs:
        run = path.removesuffix(".log")
        for name, value in read_run(path, args.level).items():
            if f"bench_{name}" in seen:
                seen[f"bench_{name}"].append((run, value))
            else:
                print(f"  {name} {value:g} ({run})")
    misses = []
    for goal in goals:
        bound = " and ".join(f"{'at most' if key == 'max' else 'at least'} {goal[key]:g}"
                             for key in ("min", "max") if key in goal)
        if not seen[goal["figure"]]:
            misses.append(f"{goal['figure']} missing")
            print(f"{goal['figure']}: missing, {bound}")
            continue
        if goal["figure"] in rtl:
            print(f"{goal['figure']} {rtl[goal['figure']]:g} (RTL bench, in the sign-off report)")
        for run, value in seen[goal["figure"]]:
            met = goal.get("min", value) <= value <= goal.get("max", value)
            print(f"{goal['figure']} {value:g} ({run}), {bound}{'' if met else ': MISS'}")
            if not met:
                misses.append(f"{goal['figure']} {value:g} in {run}")
    if misses:
        fail(args.level, ", ".join(misses))
    print(f"NETLIST FIGURES PASS {args.level}: {', '.join(goal['figure'] for goal in goals)} "
          f"met in {len(logs)} runs")


if __name__ == "__main__":
    main()
