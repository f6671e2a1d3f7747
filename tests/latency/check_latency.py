#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency.py : barrier and acknowledge latency of the netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as nl

# Bench figures and the limits file's goals that bound them
FIGURES = {
    "barrier_to_write_cycles":  "bench_max_barrier_to_write_cycles",
    "completion_to_ack_cycles": "bench_max_completion_to_ack_cycles",
}


def read_limits(path):
    with open(path, "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
    limits = {}
    for figure, goal in FIGURES.items():
        found = [entry["max"] for entry in goals if entry.get("figure") == goal and "max" in entry]
        if len(found) != 1:
            raise SystemExit(f"latency: {path} holds {len(found)} goals with a max for {goal}")
        limits[figure] = found[0]
    return limits


def run_name(plusargs):
    return "_".join(arg.lstrip("+").split("=", 1)[-1] for arg in plusargs.split() if arg.startswith("+test=")) \
        + "_" + "_".join(arg.split("=", 1)[-1] for arg in plusargs.split() if arg.startswith("+seed="))


def run_bench(sim, plusargs, period_ns, seed, log_path, timeout):
    command = [sim] + plusargs.split() + [f"+period_ns={period_ns}"]
    if "+verilator+rand+reset+" not in plusargs:
        command += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def parse_log(log_path):
    figures = {}
    epochs  = {}
    verdict = None
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = int(fields[2])
            elif line.startswith("bench:") and "latency measured on" in line:
                epochs[fields[3]] = int(fields[-2])
            elif line.startswith("BENCH PASS"):
                verdict = "pass"
            elif line.startswith("BENCH FAIL"):
                verdict = "fail"
    return figures, epochs, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", help="bench built against the netlist; without it the logs in --out are judged")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/mra_1250.limits.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--logs", help="run logs to judge, default --out")
    parser.add_argument("--skip", default="", help="runs whose plusargs hold one of these words are left out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    skip      = args.skip.split()
    runs      = [run for run in design["bench"]["plusargs"]
                 if not any(arg.lstrip("+") in skip for arg in run.split())]
    skipped   = [run for run in design["bench"]["plusargs"] if run not in runs]
    period_ns = design["clocks"][0]["period_ns"]
    limits    = read_limits(args.limits)
    logs      = args.logs or args.out
    os.makedirs(args.out, exist_ok=True)

    # Every bench run of design.json, as the sign-off bench check runs them
    durations = {}
    if args.sim:
        def one(item):
            index, plusargs = item
            return run_bench(args.sim, plusargs, period_ns, index + 1,
                             os.path.join(logs, f"{run_name(plusargs)}.log"), args.timeout)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for plusargs, result in zip(runs, pool.map(one, enumerate(runs))):
                durations[plusargs] = result

    failures = []
    worst    = {figure: None for figure in FIGURES}
    lines    = [f"latency: limits from {args.limits}: " +
                ", ".join(f"{figure} <= {limit}" for figure, limit in limits.items()),
                "latency: run                         verdict  barrier (epochs)  ack (epochs)  seconds"]
    lines.insert(1, f"latency: runs left out: {', '.join(run_name(run) for run in skipped) or 'none'}")
    for plusargs in runs:
        log_path = os.path.join(logs, f"{run_name(plusargs)}.log")
        status, seconds = durations.get(plusargs, (0, 0.0))
        if not os.path.exists(log_path):
            failures.append(f"{run_name(plusargs)}: no log")
            continue
        figures, epochs, verdict = parse_log(log_path)
        if status != 0 or verdict != "pass":
            failures.append(f"{run_name(plusargs)}: exit {status}, BENCH {verdict or 'line missing'}")
        for figure in FIGURES:
            if figure in figures and (worst[figure] is None or figures[figure] > worst[figure][0]):
                worst[figure] = (figures[figure], run_name(plusargs))
        if "test=workload" in plusargs and any(figure not in figures for figure in FIGURES):
            failures.append(f"{run_name(plusargs)}: prints {sorted(set(FIGURES) & set(figures))} of both figures")
        cells = [f"{figures.get(figure, '-')} ({epochs.get(kind, 0)})"
                 for figure, kind in zip(FIGURES, ("barrier", "acknowledge"))]
        lines.append(f"latency: {run_name(plusargs):27s} {verdict or '-':8s} {cells[0]:>16s}  {cells[1]:>12s}  "
                     f"{seconds:7.1f}")

    for figure, limit in limits.items():
        if worst[figure] is None:
            failures.append(f"{figure} printed by no run")
            continue
        value, run = worst[figure]
        lines.append(f"latency: worst {figure} {value} in {run}, limit {limit}")
        if value > limit:
            failures.append(f"{figure} {value} in {run} above the limit of {limit}")

    summary = ", ".join(f"{figure} {worst[figure][0]} <= {limits[figure]}" for figure in FIGURES if worst[figure])
    summary = f"{summary}, worst over {len(runs)} bench runs, every run BENCH PASS"
    if skipped:
        summary += f", {', '.join(run_name(run) for run in skipped)} left out"
    if failures:
        lines.extend(f"latency: FAIL {failure}" for failure in failures)
        summary = f"{len(failures)} failures, first: {failures[0]}"
    return nl.write_result(args.out, "latency", not failures, summary, lines)


if __name__ == "__main__":
    sys.exit(main())
