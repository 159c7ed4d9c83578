#!/usr/bin/env python3
# ============================================================================
# sim_verdict.py : pass or fail of a check's simulation log
# ============================================================================
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge a simulation log by the testbench's own lines.")
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--pass-line", required=True, help="start of the line that a passing run prints")
    parser.add_argument("--fail-line", required=True, help="start of a line that a failing run prints")
    parser.add_argument("--name", default="check")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{arguments.name}: ERROR: no log ({error})")
        return 2

    passes = [line for line in lines if line.lstrip().startswith(arguments.pass_line)]
    failures = [line for line in lines if arguments.fail_line in line]
    for line in failures[:25]:
        print(line)

    # 124 is the exit status of timeout(1)
    if arguments.status == 124:
        print(f"{arguments.name}: ERROR: the simulation ran out of time")
        return 2
    if failures:
        print(f"{arguments.name}: FAIL ({len(failures)} lines report faults)")
        return 1
    if len(passes) != 1:
        print(f"{arguments.name}: ERROR: the run ended without its pass line (exit status {arguments.status}); "
              f"last lines of {arguments.log}:")
        for line in lines[-15:]:
            print("  " + line)
        return 2
    if arguments.status != 0:
        print(f"{arguments.name}: ERROR: the simulation exited with status {arguments.status} after its pass line")
        return 2
    print(passes[0].strip())
    print(f"{arguments.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
