#!/usr/bin/env python3
"""Summary of one make signoff run, for its run record.

usage: runs/release_summary.py STEPS_LOG [MAKE_OUTPUT]

STEPS_LOG is the run's build/signoff_steps.log, and MAKE_OUTPUT what make signoff printed. The script prints, as
reStructuredText, each step with its start, duration and result, the run's wall time, and the verdict lines that the
steps printed (SIGNOFF, FLAT, CELLS, IR, SCAN, CLOCK CHECK, GDS CHECK, NETLIST FIGURES, XCHECK, PLACED CHECKS, the
floorplan checks' counts, READBACK, LEFGDS and handoff lines). A run that was stopped and resumed in the same folder has one
part for each make signoff, and the commit and span of each part are listed. It stops with an error on a line of the steps log that
it cannot read, on a step that started without ending when the run has ended, or on a log that holds no run.
"""
import re
import sys
from datetime import datetime, timedelta

STAMP = r"(\d{4}-\d\d-\d\dT\d\d:\d\d:\d\dZ)"
VERDICT = re.compile(r"^(SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)|FLAT (PASS|FAIL)|CELLS (PASS|FAIL)|IR REPORT (PASS|FAIL)"
                     r"|IR (PASS|FAIL)|SCAN (PASS|FAIL)|CLOCK CHECK (PASS|FAIL)|GDS CHECK (PASS|FAIL)"
                     r"|NETLIST FIGURES (PASS|FAIL)|XCHECK (PASS|FAIL)|PLACED CHECKS (PASS|FAIL)|check_\w+: \d+ passed|READBACK "
                     r"|LEFGDS (PASS|FAIL)|handoff: |make signoff: )")


def when(text):
    return datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ")


def minutes(delta):
    return f"{delta.total_seconds() / 60:.0f} min"


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    runs = []
    for number, line in enumerate(open(argv[1]), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        match = re.fullmatch(STAMP + r" make signoff at (\S+)", line)
        if match:
            runs.append({"start": when(match.group(1)), "commit": match.group(2), "steps": [], "end": None})
            continue
        if not runs:
            sys.exit(f"{argv[1]}:{number}: a line before any run: {line}")
        run = runs[-1]
        match = re.fullmatch(STAMP + r" make signoff ended, status (\d+)", line)
        if match:
            run["end"] = when(match.group(1))
            run["status"] = int(match.group(2))
            continue
        match = re.fullmatch(STAMP + r" (start|pass|FAIL) (.+)", line)
        if not match:
            sys.exit(f"{argv[1]}:{number}: cannot read: {line}")
        stamp, event, step = when(match.group(1)), match.group(2), match.group(3)
        if event == "start":
            run["steps"].append({"step": step, "start": stamp, "end": None, "result": None})
            continue
        open_steps = [s for s in run["steps"] if s["step"] == step and s["end"] is None]
        if not open_steps:
            sys.exit(f"{argv[1]}:{number}: {step} ends without a start")
        open_steps[-1]["end"], open_steps[-1]["result"] = stamp, event
    if not runs:
        sys.exit(f"{argv[1]}: no run")
    # A run that a session's end stopped goes on with make signoff in the same folder, which logs a new part. The steps
    # log lives in the run's build folder, which began empty, so every part in it belongs to one run, whatever commit
    # the clone stood at; the last part's steps are listed, and every part's commit and span.
    parts = runs
    if len(parts) > 1:
        print(f"The run has {len(parts)} parts in this log:\n")
        spans = []
        for number, part in enumerate(parts, 1):
            stamps = [stamp for step in part["steps"] for stamp in (step["start"], step["end"]) if stamp]
            stop = part["end"] or (max(stamps) if stamps else None)
            ended = "ended" if part["end"] else "stopped, last logged"
            span = f", {ended} {stop:%Y-%m-%d %H:%M} UTC, {minutes(stop - part['start'])}" if stop else ""
            print(f"- part {number}, at commit ``{part['commit']}``: started {part['start']:%Y-%m-%d %H:%M} UTC{span}")
            if stop:
                spans.append(stop - part["start"])
        bound = "at least " if any(part["end"] is None for part in parts) else ""
        print(f"\nThe parts ran for {bound}{minutes(sum(spans, timedelta()))} together (a stopped part counts to its "
              "last logged step start or end).")
        print()
    run = runs[-1]
    print(f"make signoff at commit ``{run['commit']}``, started {run['start']:%Y-%m-%d %H:%M} UTC.")
    if run["end"] is None:
        running = len([s for s in run["steps"] if s["end"] is None])
        print(f"The run has not ended: {running} {'step was' if running == 1 else 'steps were'} running when the log "
              "was read.")
    else:
        verdict = "every step passed" if run["status"] == 0 else "a step failed"
        print(f"Ended {run['end']:%Y-%m-%d %H:%M} UTC, wall time {minutes(run['end'] - run['start'])}: {verdict}.")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Step\n     - Start (UTC)\n     - Time\n     - Result")
    for step in run["steps"]:
        if step["end"] is None and run["end"] is not None:
            sys.exit(f"{step['step']} started and never ended, but the run ended")
        took = minutes(step["end"] - step["start"]) if step["end"] else "running"
        print(f"   * - ``{step['step']}``\n     - {step['start']:%H:%M}\n     - {took}\n     - {step['result'] or '-'}")
    if len(argv) == 3:
        lines = [line.rstrip() for line in open(argv[2], errors="replace") if VERDICT.match(line)]
        print("\nVerdict lines that the steps printed::\n")
        for line in lines or ["(none)"]:
            print("    " + line[:200])


if __name__ == "__main__":
    main(sys.argv)
