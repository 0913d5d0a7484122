#!/usr/bin/env python3
"""Trace comparison of the two revisions, from the sign-off command's bench and gate-level runs of test=trace.

Reads the run folders of both configurations (bench/ for the RTL, gatesim/synth and gatesim/final for the netlists),
checks that every run of the trace passed on the same stimulus, that the hysteresis revision's runs were compared
with the base model at every compared cycle, and writes an excerpt table. A missing log, an unparsed summary, a
failed run or a stimulus that differs fails the script, and the table says which.
"""
import argparse
import glob
import os
import re
import sys

SUMMARY = re.compile(r"^summary trace: (\d+) cycles, (\d+) host packets, (\d+) descriptors, (\d+) assigned, "
                     r"(\d+) completed, (\d+) dropped$")
BASE_MODEL = re.compile(r"^summary trace: (\d+) cycles compared with the base model at margin 0, "
                        r"(\d+) compared with the patched model alone$")
HYSTERESIS = re.compile(r"^hysteresis: (\d+) cycles at margin 0 compared with the base model$")


def read_run(path, revision):
    """Figures of one run of test=trace, and the problems found in it"""
    run = {"log": path, "problems": []}
    if not os.path.isfile(path):
        run["problems"].append("log missing")
        return run
    lines = open(path, errors="replace").read().splitlines()
    command = open(path + ".cmd").read().split() if os.path.isfile(path + ".cmd") else []
    run["plusargs"] = " ".join(word for word in command if word.startswith("+") and "period_ns" not in word
                               and not word.startswith("+verilator"))
    start = re.match(r"run\.test=trace(?:,[^.]*)?\.(\w+)\.log$", os.path.basename(path))
    run["start"] = start.group(1) if start else "-"
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            run["stimulus"] = tuple(int(value) for value in match.groups())
        match = BASE_MODEL.match(line)
        if match:
            run["base_model"] = (int(match.group(1)), int(match.group(2)))
    if "BENCH PASS" not in lines:
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        run["problems"].append(failed[0] if failed else "no BENCH PASS line")
    if "stimulus" not in run:
        run["problems"].append("no trace summary line")
    if revision == "hysteresis":
        if "base_model" not in run:
            run["problems"].append("no base-model summary line")
        elif run["base_model"][1] != 0 or run["base_model"][0] == 0:
            run["problems"].append("not compared with the base model at every cycle")
    return run


def runs_of(folder, revision):
    """The RTL run and the gate-level runs of test=trace in one configuration's run folder"""
    # The sign-off command names a run's log by its plusargs: run.test=trace.log, or with more plusargs
    # run.test=trace,margin_zero=trace.log, and a gate-level run adds its start state before .log
    rtl = sorted(glob.glob(os.path.join(folder, "bench", "run.test=trace.log")) +
                 glob.glob(os.path.join(folder, "bench", "run.test=trace,*.log")))
    found = [("RTL", read_run(rtl[0] if len(rtl) == 1 else os.path.join(folder, "bench", "run.test=trace.log"),
                              revision))]
    if len(rtl) > 1:
        found[0][1]["problems"].append("more than one RTL run of test=trace: %s" % rtl)
    for netlist in ("synth", "final"):
        logs = sorted(glob.glob(os.path.join(folder, "gatesim", netlist, "run.test=trace*.log")))
        if not logs:
            found.append((netlist + " netlist", read_run(os.path.join(folder, "gatesim", netlist,
                                                                      "run.test=trace.log"), revision)))
        for log in logs:
            found.append((netlist + " netlist", read_run(log, revision)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="run folder of the base configuration")
    parser.add_argument("--hyst", required=True, help="run folder of the hysteresis configuration")
    parser.add_argument("--run", required=True, help="name of the run, for the table's heading")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revisions = [("base", runs_of(args.base, "base")), ("hysteresis", runs_of(args.hyst, "hysteresis"))]
    problems = []
    stimuli = set()
    for revision, runs in revisions:
        for view, run in runs:
            problems += ["%s, %s, %s: %s" % (revision, view, run["log"], problem) for problem in run["problems"]]
            if "stimulus" in run:
                stimuli.add(run["stimulus"])
    if len(stimuli) > 1:
        problems.append("the runs differ in stimulus: %s" % sorted(stimuli))

    hysteresis_line = "no hysteresis run found"
    for log in sorted(glob.glob(os.path.join(args.hyst, "bench", "run.test=*hysteresis*.log"))):
        for line in open(log, errors="replace"):
            if HYSTERESIS.match(line.strip()):
                hysteresis_line = "%s (%s)" % (line.strip(), os.path.basename(log))
    if hysteresis_line.startswith("no "):
        problems.append(hysteresis_line)

    out = []
    out.append("Trace comparison of the two revisions")
    out.append("=" * len(out[-1]))
    out.append("")
    out.append("Generated by ``eco/trace_comparison.py`` (``make trace_comparison``) from the sign-off command's runs of")
    out.append("``test=trace`` in run %s at commit %s. Do not edit." % (args.run, args.commit))
    out.append("")
    out.append("Each run below is the bench's ``test=trace``, a trace of link-choice traffic, with every")
    out.append("output of the engine compared at every cycle after reset with the reference model of its revision. The")
    out.append("RTL run is the sign-off command's bench check, and the netlist runs are its gate-level check, once with")
    out.append("unknowns at 1 (``ones``) and with three random start states. The base's final netlist and its frozen")
    out.append("RTL, and the ECO netlist and the patched RTL, are each compared with the same model on the same")
    out.append("stimulus, so they agree with each other at every compared cycle of it; no dump of one is compared with")
    out.append("a dump of the other directly. The hysteresis revision's runs hold the margin at 0 (``+margin_zero``) and")
    out.append("compare every cycle with the base's model as well, which is the comparison of the revision with the")
    out.append("base at the margin where the specification says they agree.")
    out.append("")
    header = ("revision", "simulation", "start", "plusargs", "cycles", "host packets", "descriptors", "base model cycles",
              "result")
    rows = []
    for revision, runs in revisions:
        for view, run in runs:
            stimulus = run.get("stimulus", ("-",) * 6)
            base = run.get("base_model")
            rows.append((revision, view, run.get("start", "-"), run.get("plusargs", "-") or "-", str(stimulus[0]), str(stimulus[1]),
                         str(stimulus[2]), "%d of %d" % (base[0], base[0] + base[1]) if base else "-",
                         "; ".join(run["problems"]) if run["problems"] else "PASS"))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out.append(rule)
    out.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")
    out.append("The revision's ``test=hysteresis`` run (RTL): " + hysteresis_line + ".")
    out.append("")
    if problems:
        out.append("FAIL:")
        out.append("")
        out += ["- " + problem for problem in problems]
    else:
        out.append("PASS: %d runs of one stimulus, every one passing; every run of the revision compared with the base"
                   % sum(len(runs) for _, runs in revisions))
        out.append("model at every compared cycle.")
    out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out[-4:]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
