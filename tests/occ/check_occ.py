#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_occ.py : capture pulses and functional clocks of both OCCs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as nl

# Test clocks of occ_tb.sv, in picoseconds: period and high time
CLOCKS = {"fab": (800, 400), "rx": (1000, 500)}
GUARD  = 20000                      # scan_clk is low this long around each scan_en edge
BURST  = 8                          # shift pulses per burst in occ_tb.sv
PROBES = ("mux", "flop", "gate", "macro")
REG    = ("mux", "flop")            # probes of the reg_clk domain, which has no OCC

# Start phases of fab_clk and rx_clk, one simulation each
PHASES = [(137, 611), (503, 77), (821, 349)]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(sim, phases, windows, seed, log_path, timeout):
    command = [sim, f"+fab_phase_ps={phases[0]}", f"+rx_phase_ps={phases[1]}", f"+windows={windows}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    edges, marks = {}, {}
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "EDGE":
                edges.setdefault(fields[1], []).append((int(fields[3]), fields[2]))
            elif len(fields) == 4 and fields[0] == "MARK":
                marks[(fields[1], int(fields[2]))] = int(fields[3])
    return status, edges, marks


def rises(edges, start, end):
    return [time for time, value in edges if value == "1" and start <= time <= end]


def fall_after(edges, time):
    for when, value in edges:
        if when >= time and value == "0":
            return when
    return None


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_run(run, edges, marks, windows, failures, lines, phases_seen):
    def fail(message):
        failures.append(f"run {run} {message}")

    for domain, (period, high) in CLOCKS.items():
        clock = edges.get(f"{domain}_clk", [])

        # Functional mode passes the fast clock unchanged
        for index in (0, 1):
            begin, end = marks.get(("func_begin", index)), marks.get(("func_end", index))
            if begin is None or end is None:
                fail(f"functional interval {index} not marked")
                continue
            expected = [edge for edge in clock if begin <= edge[0] <= end]
            if len(rises(clock, begin, end)) < (end - begin) // period - 1:
                fail(f"{domain}_clk ran {len(rises(clock, begin, end))} cycles in functional interval {index}")
            for probe in PROBES:
                seen = [edge for edge in edges.get(f"{domain}_{probe}", []) if begin <= edge[0] <= end]
                # The bench sends no traffic, so after the power-up reset each macro gate stays closed
                # and its macro pin still (specification, section 11.3: an idle block clocks no macro).
                # After test mode the shifted and captured state is not a reset state, and the macro
                # pin is not judged in the second interval.
                if probe == "macro":
                    if index == 0 and rises(seen, begin, end):
                        fail(f"{domain} macro: functional interval {index} shows {len(rises(seen, begin, end))} "
                             f"rising edges at an idle macro, expected none")
                    continue
                if seen != expected:
                    fail(f"{domain} {probe}: functional interval {index} shows {len(seen)} edges, "
                         f"{domain}_clk {len(expected)}")

        # Test mode: shift pulses follow scan_clk, each capture window holds two fast pulses
        begin, end = marks.get(("test_begin", 0)), marks.get(("test_end", 0))
        if begin is None or end is None:
            fail("test mode not marked")
            continue
        scan = edges.get("scan_clk", [])
        shift_rises = []
        for index in range(windows + 1):
            start, stop = marks.get(("shift_begin", index)), marks.get(("shift_end", index))
            if start is None or stop is None:
                fail(f"shift {index} not marked")
                continue
            shift_rises.extend(rises(scan, start, stop))
        for probe in PROBES:
            name   = f"{domain}_{probe}"
            signal = edges.get(name, [])
            seen   = rises(signal, begin, end)
            if not set(shift_rises) <= set(seen):
                fail(f"{name}: {len(set(shift_rises) - set(seen))} shift pulses of scan_clk missing")
            accounted = set(shift_rises)
            for window in range(windows):
                fall, request, rise = (marks.get((key, window)) for key in ("en_fall", "request", "en_rise"))
                if None in (fall, request, rise):
                    fail(f"window {window} not marked")
                    continue
                around = rises(signal, fall - GUARD, rise + GUARD)
                inside = rises(signal, fall + GUARD + 1, rise - GUARD - 1)
                accounted.update(around)
                if len(around) != 2 or len(inside) != 2:
                    fail(f"{name} window {window}: {len(around)} pulses in the capture window, "
                         f"{len(around) - len(inside)} within {GUARD // 1000} ns of a scan_en edge")
                    continue
                spacing  = inside[1] - inside[0]
                widths   = [(fall_after(signal, time) or end) - time for time in inside]
                on_clock = all(time in rises(clock, time, time) for time in inside)
                if abs(spacing - period) > 1 or any(abs(width - high) > 1 for width in widths) or not on_clock:
                    fail(f"{name} window {window}: pulses {spacing} ps apart, {widths} ps high, "
                         f"{'on' if on_clock else 'off'} {domain}_clk edges")
                if probe == "mux":
                    earlier = [time for time in rises(clock, request - period, request) if time <= request]
                    phase   = request - earlier[-1] if earlier else None
                    delay   = (inside[0] - request) / period
                    phases_seen[domain].append(phase)
                    lines.append(f"occ: {run:3d} {window:6d}  {domain:4s} {phase:6d} ps  {delay:6.2f}  "
                                 f"{spacing:5d} ps  {widths[0]:3d}/{widths[1]:3d} ps")
            stray = sorted(set(seen) - accounted)
            if stray:
                fail(f"{name}: {len(stray)} pulses in test mode outside shift and capture, first at {stray[0]} ps")


def check_reg(run, edges, marks, windows, failures):
    """The reg clock mux passes reg_clk in functional mode and scan_clk, capture edges included, in test mode."""
    def fail(message):
        failures.append(f"run {run} {message}")

    intervals = [(marks.get(("func_begin", index)), marks.get(("func_end", index)), "reg_clk") for index in (0, 1)]
    # test_mode switches the mux at the ends of the test interval, so 1 ns at each end is left out
    begin, end = marks.get(("test_begin", 0)), marks.get(("test_end", 0))
    if begin is not None and end is not None:
        intervals.append((begin + 1000, end - 1000, "scan_clk"))
    else:
        intervals.append((None, None, "scan_clk"))
    for start, stop, source in intervals:
        if start is None or stop is None:
            fail("reg_clk intervals not marked")
            continue
        expected = [edge for edge in edges.get(source, []) if start <= edge[0] <= stop]
        cycles   = len(rises(expected, start, stop))
        if (source == "reg_clk" and cycles < (stop - start) // 10000 - 1) or \
           (source == "scan_clk" and cycles != BURST * (windows + 1) + windows):
            fail(f"{source} ran {cycles} cycles from {start} to {stop} ps")
        for probe in REG:
            seen = [edge for edge in edges.get(f"reg_{probe}", []) if start <= edge[0] <= stop]
            if seen != expected:
                fail(f"reg_{probe}: {len(seen)} edges from {start} to {stop} ps, {source} {len(expected)}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--probes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failures = []
    lines    = []
    os.makedirs(args.out, exist_ok=True)
    with open(args.probes) as handle:
        probes = json.load(handle)
    failures.extend(probes["errors"])
    for domain, items in probes["domains"].items():
        lines.append(f"occ: {domain} probes: {items['mux']}.Y, {items['flop']}.CLK (depth {items['flop_depth']}), "
                     f"{items['macro']}; {items['flops']} flops behind the mux, {items['gated_flops']} of them gated")
    for domain in list(CLOCKS) + ["reg"]:
        if domain not in probes["domains"]:
            failures.append(f"no probes for the {domain} clock")

    lines.append("occ: run window  OCC  phase      delay  spacing   high")
    phases_seen = {domain: [] for domain in CLOCKS}
    requests    = 0
    for run, phases in enumerate(PHASES):
        log_path = os.path.join(args.out, f"occ_sim_{run}.log")
        try:
            status, edges, marks = simulate(args.sim, phases, args.windows, run + 1, log_path, args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            failures.append(f"run {run} did not run: {error}")
            continue
        if status != 0 or ("done", args.windows) not in marks:
            ended = "seen" if ("done", args.windows) in marks else "missing"
            failures.append(f"run {run} exit {status}, end mark {ended}")
            continue
        check_run(run, edges, marks, args.windows, failures, lines, phases_seen)
        check_reg(run, edges, marks, args.windows, failures)
        requests += args.windows

    # The requests must fall at varied phases of each fast clock
    for domain, (period, _) in CLOCKS.items():
        phases = [phase for phase in phases_seen[domain] if phase is not None]
        if phases and max(phases) - min(phases) < period // 2:
            failures.append(f"{domain} request phases span {min(phases)} to {max(phases)} ps, under half a period")
        if phases:
            lines.append(f"occ: {domain} requests at phases {min(phases)} to {max(phases)} ps of {period} ps")

    summary = (f"{requests} capture requests per OCC, two pulses each at 800 and 1000 ps on mux, flop, macro gate "
               f"and macro clock pins, none within {GUARD // 1000} ns of a scan_en edge, functional clocks passed "
               f"unchanged to mux, flop and macro gate, idle macro pins still after reset, reg_clk domain on scan_clk "
               f"in test mode")
    if failures:
        lines.extend(f"occ: FAIL {failure}" for failure in failures)
        summary = f"{len(failures)} failures, first: {failures[0]}"
    return nl.write_result(args.out, "occ", not failures, summary, lines)


if __name__ == "__main__":
    sys.exit(main())
