#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs every unit testbench
# ============================================================================
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from collections import namedtuple

UNIT    = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(UNIT))

ORDER_SEEDS = (1, 2, 3)

# MBIST fail bit of one macro of each kind, with its scope name at the top
MBIST_FAULTS = (
    ("pcache",    "g_pcache[1].g_half[0]", 0x000004),
    ("clipstore", "g_clipstore[2]",        0x000400),
    ("desc",      "g_desc[1]",             0x008000),
    ("pkt",       "g_pktq[1].g_part[2]",   0x200000),
)

Bench   = namedtuple("Bench", "name folder file_list top parameters vectors")
Run     = namedtuple("Run", "bench name plusargs pass_line")
Outcome = namedtuple("Outcome", "passed reason seconds detail")


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# Every generator uses fixed seeds, so the vectors are the same on each run
GENERATORS = {
    "fp":         ("fp/gen_fp_vectors.py", "--out", "{vectors}/fp"),
    "setup":      ("setup/gen_setup_vectors.py", "--out", "{vectors}/setup.hex"),
    "classifier": ("classifier/gen_vectors.py", "{vectors}/classifier.hex"),
    "clip":       ("clip/gen_vectors.py", "{vectors}/clip"),
}


def generate(names, vectors, log_dir):
    os.makedirs(os.path.join(vectors, "clip"), exist_ok=True)
    started = {}
    for name in sorted(names):
        script, *arguments = GENERATORS[name]
        command = [sys.executable, os.path.join(UNIT, script)]
        command += [argument.format(vectors=vectors) for argument in arguments]
        log = open(os.path.join(log_dir, "vectors_%s.log" % name), "w")
        started[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    failed = set()
    for name, (process, log) in started.items():
        if process.wait() != 0:
            failed.add(name)
        log.close()
    return failed


# ----------------------------------------------------------------------------
# Benches and runs
# ----------------------------------------------------------------------------
def benches_and_runs():
    benches = []
    runs = []

    def single(name, folder, file_list, top, vectors, plusargs, pass_line):
        bench = Bench(name, folder, file_list, top, {}, vectors)
        benches.append(bench)
        runs.append(Run(bench, name, plusargs, pass_line))
        return bench

    # FP32 operators
    for operator in ("add", "mul", "rcp", "i2f", "f2x"):
        top = "tb_fp_" + operator
        single("fp_" + operator, "fp", "fp_%s.f" % operator, top, "fp",
               ["+vectors={vectors}/fp/%s.hex" % operator],
               r"%s: [1-9][0-9]* passed, 0 failed$" % top)

    # Setup pipe
    single("setup_rcp", "setup", "setup_rcp.f", "tb_setup_rcp", "fp",
           ["+vectors={vectors}/fp/rcp.hex"], r"tb_setup_rcp: [1-9][0-9]* passed, 0 failed$")
    single("setup_pipe", "setup", "setup_pipe.f", "tb_setup_pipe", "setup",
           ["+vectors={vectors}/setup.hex"], r"tb_setup_pipe: [1-9][0-9]* passed, 0 failed ")

    # Classifier and clip engine
    single("classifier", "classifier", "classifier.f", "tb_classifier", "classifier",
           ["+vectors={vectors}/classifier.hex"], r"PASS tb_classifier$")
    single("clip_engine", "clip", "clip_engine.f", "tb_clip_engine", "clip",
           ["+vectors={vectors}/clip"], r"PASS tb_clip_engine$")

    # Control
    for name in ("apb_regs", "clock_gate", "reset_sync"):
        single(name, "ctrl", name + ".f", "tb_" + name, None, [], r"PASS tb_%s$" % name)
    mbist = single("mbist", "ctrl", "mbist.f", "tb_mbist", None, [], r"PASS tb_mbist$")
    for kind, scope, flag in MBIST_FAULTS:
        runs.append(Run(mbist, "fault_" + kind, ["+sram_fault=" + scope, "+expect_fail=%x" % flag],
                        r"PASS tb_mbist$"))

    # Intake admission, at each pipe count
    for pipes in range(1, 5):
        bench = Bench("admission_p%d" % pipes, "intake", "admission.f", "tb_intake_admission",
                      {"PIPE_COUNT": pipes}, None)
        benches.append(bench)
        runs.append(Run(bench, bench.name, [],
                        r"PASS tb_intake_admission pipes %d, [1-9][0-9]* admitted cycles$" % pipes))

    # Ordering units, at each pipe count of the test list
    order_tests = read_order_tests(os.path.join(UNIT, "order", "tests.txt"))
    for pipes in range(1, 5):
        bench = Bench("order_p%d" % pipes, "order", "order.f", "order_tb", {"PIPE_COUNT": pipes}, None)
        selected = [test for test, counts in order_tests if pipes in counts]
        if selected:
            benches.append(bench)
        for test in selected:
            for seed in ORDER_SEEDS:
                runs.append(Run(bench, "%s_seed%d" % (test, seed),
                                ["+test=" + test, "+seed=%d" % seed],
                                r"PASS %s pipes %d$" % (test, pipes)))
    return benches, runs


def read_order_tests(path):
    tests = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                tests.append((words[0], {int(word) for word in words[1:]}))
    return tests


# ----------------------------------------------------------------------------
# Processes
# ----------------------------------------------------------------------------
# A build starts make and the compiler, so a time-out ends the whole group
def run_process(command, cwd, log_path, seconds):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            log.write("cannot start %s: %s\n" % (command[0], error))
            return None, 0.0
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, time.monotonic() - started


def log_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return []


def build(bench, simulator, out, seconds):
    folder = os.path.join(out, bench.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = simulator + ["--top-module", bench.top, "-f", bench.file_list,
                           "--Mdir", os.path.join(folder, "obj")]
    command += ["-G%s=%s" % item for item in sorted(bench.parameters.items())]
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write("cd %s && %s\n" % (os.path.join(UNIT, bench.folder), shlex.join(command)))
    log = os.path.join(folder, "build.log")
    status, elapsed = run_process(command, os.path.join(UNIT, bench.folder), log, seconds)
    binary = os.path.join(folder, "obj", "V" + bench.top)
    if status == "timeout":
        return Outcome(False, "build timed out after %d s" % seconds, elapsed, log_lines(log)[-5:])
    if status != 0 or not os.path.isfile(binary):
        return Outcome(False, "build failed (exit %s)" % status, elapsed, log_lines(log)[-5:])
    return Outcome(True, "built", elapsed, [])


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
FAULT_LINE = re.compile(r"^\s*(\[\d+\] )?(%Error|%Fatal|FAIL|ERROR|mismatch)")


def simulate(run, vectors, out, seconds):
    folder = os.path.join(out, run.bench.name)
    binary = os.path.join(folder, "obj", "V" + run.bench.top)
    plusargs = [plusarg.format(vectors=vectors) for plusarg in run.plusargs]
    log = os.path.join(folder, run.name + ".log")
    status, elapsed = run_process([binary] + plusargs, folder, log, seconds)
    lines = log_lines(log)
    passes = [line.strip() for line in lines if re.match(run.pass_line, line.strip())]
    faults = [line.strip() for line in lines if FAULT_LINE.match(line)]

    if status == "timeout":
        return Outcome(False, "timed out after %d s" % seconds, elapsed, faults[:5] or lines[-5:])
    if status is None:
        return Outcome(False, "did not start", elapsed, lines[-5:])
    if status < 0:
        return Outcome(False, "ended by signal %d" % -status, elapsed, faults[:5] or lines[-5:])
    if faults:
        return Outcome(False, "exit %d, %d fault lines" % (status, len(faults)), elapsed, faults[:5])
    if len(passes) != 1:
        return Outcome(False, "exit %d, %d pass lines" % (status, len(passes)), elapsed, lines[-5:])
    if status != 0:
        return Outcome(False, "exit %d after its pass line" % status, elapsed, lines[-5:])
    return Outcome(True, passes[0], elapsed, [])


def label_of(run):
    return run.bench.name if run.name == run.bench.name else "%s %s" % (run.bench.name, run.name)


def report(label, outcome, log):
    print("%s  %-44s %7.1f s  %s" % ("PASS" if outcome.passed else "FAIL", label, outcome.seconds,
                                     outcome.reason), flush=True)
    if not outcome.passed:
        for line in outcome.detail:
            print("      " + line)
        print("      log " + os.path.relpath(log, PROJECT))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches.")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "unit"))
    parser.add_argument("--vectors", help="vector folder to use instead of generated vectors")
    parser.add_argument("--only", action="append", default=[], metavar="BENCH",
                        help="run this bench alone (may be repeated)")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("UNIT_SIM", ""))
    if not simulator:
        print("unit: ERROR: UNIT_SIM does not name the simulator's build command")
        return 2
    build_seconds = int(os.environ.get("UNIT_BUILD_SECONDS", "900"))
    run_seconds   = int(os.environ.get("UNIT_RUN_SECONDS", "600"))

    benches, runs = benches_and_runs()
    if arguments.only:
        unknown = set(arguments.only) - {bench.name for bench in benches}
        if unknown:
            print("unit: ERROR: no bench named %s" % ", ".join(sorted(unknown)))
            return 2
        benches = [bench for bench in benches if bench.name in arguments.only]
        runs = [run for run in runs if run.bench.name in arguments.only]

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()

    # Vectors
    if arguments.vectors:
        vectors = os.path.abspath(arguments.vectors)
        missing_vectors = set()
    else:
        vectors = os.path.join(out, "vectors")
        shutil.rmtree(vectors, ignore_errors=True)
        missing_vectors = generate({bench.vectors for bench in benches if bench.vectors}, vectors, out)
        for name in sorted(missing_vectors):
            print("unit: vector generator %s failed, see %s" %
                  (name, os.path.relpath(os.path.join(out, "vectors_%s.log" % name), PROJECT)))

    # Builds and runs
    passed = 0
    failed = 0
    for bench in benches:
        bench_runs = [run for run in runs if run.bench is bench]
        outcome = build(bench, simulator, out, build_seconds)
        if outcome.passed and bench.vectors in missing_vectors:
            outcome = Outcome(False, "no vectors (%s)" % bench.vectors, 0.0, [])
        if not outcome.passed:
            for run in bench_runs:
                report(label_of(run), outcome, os.path.join(out, bench.name, "build.log"))
                failed += 1
            continue
        for run in bench_runs:
            outcome = simulate(run, vectors, out, run_seconds)
            report(label_of(run), outcome, os.path.join(out, bench.name, run.name + ".log"))
            if outcome.passed:
                passed += 1
            else:
                failed += 1

    print("unit: %d runs of %d benches in %.0f s" % (passed + failed, len(benches),
                                                     time.monotonic() - started))
    print("unit: %d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
