#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : verdict on the hand-off views from their check reports
# ============================================================================
import argparse
import os
import re
import sys

SLACK_TOLERANCE_PS = 1.0


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = float(fields[1])
    return values


def sdc_messages(log):
    """Warnings and errors that the timer printed while it read the SDC."""
    found, inside = [], False
    with open(log) as handle:
        for line in handle:
            if line.startswith("handoff sdc: reading"):
                inside = True
            elif line.startswith("handoff sdc: read"):
                return found
            elif inside and re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
                found.append(line.strip())
    found.append("the log does not show the SDC read to its end")
    return found


def clock_to_output(path):
    """Each output's clock-to-output delay in a Liberty model: the first
    entry of the first cell_rise table of its rising_edge arcs, in ps."""
    delays = {}
    pin = timing_type = None
    waiting = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin, timing_type, waiting = match.group(1), None, False
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing_type = match.group(1)
                continue
            if re.match(r"\s*timing\(\)", line):
                timing_type = None
            elif re.match(r"\s*cell_rise\(", line) and timing_type == "rising_edge":
                waiting = True
            elif waiting:
                match = re.match(r'\s*values\("([-0-9.eE+]+)', line)
                if not match:
                    raise ValueError(f"{path}: unparsed table line {line.strip()!r}")
                delays.setdefault(pin, float(match.group(1)))
                waiting = False
    return delays


SECTIONS = ("sdc", "slack", "views", "corners")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True,
                        help="slowest first: each model must be faster than the one before it")
    parser.add_argument("--only", nargs="+", choices=SECTIONS, default=SECTIONS)
    arguments = parser.parse_args()
    checks = os.path.join(arguments.handoff, "checks")
    results = []

    def verdict(ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    def report(name):
        path = os.path.join(checks, name)
        if not os.path.isfile(path):
            verdict(False, f"missing report {path}")
            return None
        return path

    # ------------------------------------------------------------------------
    # Standalone SDC
    # ------------------------------------------------------------------------
    for mode in arguments.modes if "sdc" in arguments.only else ():
        path = os.path.join(arguments.handoff, f"csu_{mode}.sdc")
        if not os.path.isfile(path):
            verdict(False, f"missing {path}")
            continue
        with open(path) as handle:
            text = handle.read()
        sourced = [line for line in text.splitlines()
                   if re.match(r"\s*source\b", line) or "signoff" in line or "mean_arrival" in line]
        verdict(not sourced, f"csu_{mode}.sdc sources nothing and calls no helper {sourced[:3]}")
        for timer in ("flow", "sta"):
            log = report(f"timing_{mode}_{timer}_handoff.log")
            if log:
                messages = sdc_messages(log)
                verdict(not messages, f"csu_{mode}.sdc read by {timer} without warnings {messages[:3]}")

    # ------------------------------------------------------------------------
    # Worst slack: the standalone SDC against the committed one, in each timer
    # ------------------------------------------------------------------------
    if "slack" in arguments.only:
        print()
        print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>9} {'handoff':>9} {'sta':>9} {'handoff':>9}")
    for mode in arguments.modes if "slack" in arguments.only else ():
        paths = [report(f"timing_{mode}_{name}.txt")
                 for name in ("flow", "flow_handoff", "sta_committed", "sta_handoff")]
        if None in paths:
            continue
        flow, flow_handoff, sta, sta_handoff = (figures(path) for path in paths)
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                key = f"{check}_wns_ps_{corner}"
                if not all(key in values for values in (flow, flow_handoff, sta, sta_handoff)):
                    verdict(False, f"{mode} {corner} {check}: a report lacks {key}")
                    continue
                ok = (abs(flow_handoff[key] - flow[key]) <= SLACK_TOLERANCE_PS
                      and abs(sta_handoff[key] - sta[key]) <= SLACK_TOLERANCE_PS)
                verdict(ok, f"{mode:6} {corner:6} {check:6} {flow[key]:9.3f} {flow_handoff[key]:9.3f}"
                            f" {sta[key]:9.3f} {sta_handoff[key]:9.3f}")

    # ------------------------------------------------------------------------
    # Abstract, models and netlists
    # ------------------------------------------------------------------------
    print()
    for name in ("layout.txt", "models.txt") if "views" in arguments.only else ():
        path = report(name)
        if not path:
            continue
        lines = [line.rstrip() for line in open(path) if line.startswith(("PASS", "FAIL"))]
        if not lines:
            verdict(False, f"{path} holds no verdict")
        for line in lines:
            verdict(line.startswith("PASS"), line.split(" ", 1)[1])

    paths = ([report(name) for name in ("layout.txt", "netlist.txt", "timing_func_sta_handoff.txt")]
             if "views" in arguments.only else [None])
    if None not in paths:
        layout, supplied, plain = (figures(path) for path in paths)
        cells = layout.get("instances", -1)
        logic = cells - layout.get("physical_only", 0)
        verdict(plain.get("instances") == logic,
                f"csu.v links with {plain.get('instances', 0):.0f} cells, the DEF's {logic:.0f} besides fill, decap and taps")
        verdict(supplied.get("instances") == cells and supplied.get("unsupplied_pins", 1) == 0,
                f"csu_pg.v links with {supplied.get('instances', 0):.0f} of the DEF's {cells:.0f} cells,"
                f" {supplied.get('unsupplied_pins', 0):.0f} supply pins unwired")

    # ------------------------------------------------------------------------
    # Each corner's model in its own session: with several corners loaded,
    # the faster models get the slow clock-to-output delays
    # ------------------------------------------------------------------------
    if "corners" in arguments.only:
        print()
        tables = []
        for corner in arguments.corners:
            path = os.path.join(arguments.handoff, f"csu_{corner}.lib")
            try:
                tables.append((corner, clock_to_output(path)))
            except (OSError, ValueError) as error:
                verdict(False, f"csu_{corner}.lib: {error}")
        for (slow, slow_delays), (fast, fast_delays) in zip(tables, tables[1:]):
            common = sorted(set(slow_delays) & set(fast_delays))
            not_faster = [pin for pin in common if fast_delays[pin] >= slow_delays[pin]]
            ok = bool(common) and len(common) == len(slow_delays) == len(fast_delays) and not not_faster
            ratio = (sum(fast_delays[pin] / slow_delays[pin] for pin in common) / len(common)) if common else 0
            verdict(ok, f"csu_{fast}.lib: clock-to-output below csu_{slow}.lib's at {len(common) - len(not_faster)}"
                        f" of {max(len(slow_delays), len(fast_delays))} outputs, {ratio:.2f} of it on average"
                        f" (not below: {not_faster[:5]})")

    passed = sum(results)
    print(f"handoff: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
