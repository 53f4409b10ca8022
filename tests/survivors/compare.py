#!/usr/bin/env python3
# Compares what the ports show on the RTL and on each mutant patch in this directory, run by run

import argparse
import concurrent.futures
import filecmp
import itertools
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SURVIVORS = ["90", "97", "99", "109"]
VARIANTS = ["rtl"] + SURVIVORS + ["control"]
BUILD_JOBS = 2
RUN_TIMEOUT = 900

# The RTL assertions expect the reset state, so they are off for runs that start from ones or random values
START_VALUES = [
    ("zeros", ["+verilator+rand+reset+0"]),
    ("ones", ["+verilator+rand+reset+1", "+verilator+noassert"]),
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+1", "+verilator+noassert"]),
]

# Harness settings, taken in turn by the seeds
HARNESS_SETTINGS = [
    ["+ready_mode=0", "+reset_max=20"],
    ["+ready_mode=1", "+reset_max=20"],
    ["+ready_mode=2", "+reset_max=20"],
    ["+ready_mode=1", "+reset_max=4", "+reset_gap=600"],
    ["+ready_mode=2", "+wide=1", "+cycles=60000"],
]
HARNESS_SEEDS = range(1, 101)


class Run:
    def __init__(self, name, top, arguments):
        self.name = name
        self.top = top
        self.arguments = arguments
        self.folder = name.replace("/", "_").replace(" ", "_")


def patch_name(variant):
    return "control.patch" if variant == "control" else f"mutant_{variant}.patch"


def label(variant):
    return {"rtl": "the RTL", "control": "control"}.get(variant, f"mutant {variant}")


# Copies and patches
def prepare(out):
    errors = {}
    for variant in VARIANTS:
        copy = out / variant / "rtl"
        shutil.copytree("rtl", copy)
        if variant == "rtl":
            continue
        result = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-d", str(copy),
                                 "-i", str(HERE / patch_name(variant))],
                                capture_output=True, text=True)
        if result.returncode != 0:
            errors[variant] = f"{patch_name(variant)} does not apply: {(result.stdout + result.stderr).strip()}"
    return errors


# Verilator builds
def build(design, out, variant, top, testbench):
    folder = out / variant / top
    folder.mkdir(parents=True)
    sources = [str(out / variant / "rtl" / Path(name).name) for name in design["files"]]
    sources += sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    sources += testbench + [str(HERE / "output_recorder.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(BUILD_JOBS),
               "--timescale", design["bench"]["timescale"], "--x-initial", "unique", "--x-assign", "0",
               "--top-module", top, "-Mdir", str(folder / "obj")] + sources
    with open(folder / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / f"V{top}"
    if result.returncode != 0 or not binary.exists():
        return None, f"{label(variant)} does not build for {top}, see {folder / 'verilator.log'}"
    return binary, None


def core_cycle(line):
    return int(line.split()[1])


def last_core_cycle(recording):
    with open(recording, "rb") as file:
        file.seek(0, 2)
        tail = max(0, file.tell() - 4096)
        file.seek(tail)
        lines = file.read().decode().splitlines()[1 if tail else 0:]
    return max((core_cycle(line) for line in lines if line.startswith("core ")), default=0)


def first_difference(reference, recording, note):
    with open(reference) as left, open(recording) as right:
        for left_line, right_line in itertools.zip_longest(left, right, fillvalue=""):
            if left_line != right_line:
                note.write_text(f"rtl: {left_line.rstrip() or 'end of recording'}\n"
                                f"{note.stem}: {right_line.rstrip() or 'end of recording'}\n")
                return core_cycle(left_line or right_line), not left_line or not right_line


def simulate(binary, run, recording, log_path):
    command = [str(binary)] + run.arguments + [f"+record={recording}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    text = log_path.read_text(errors="replace")
    finished = returncode == 0 and "Verilog $finish" in text
    passed = finished and (run.top != "fpe_encoder_tb" or "BENCH PASS" in text)
    return finished, passed


# One run on every variant
def execute(run, binaries, out):
    folder = out / "runs" / run.folder
    folder.mkdir(parents=True)
    status = {}
    for variant in VARIANTS:
        binary = binaries.get((variant, run.top))
        if binary is not None:
            status[variant] = simulate(binary, run, folder / f"{variant}.rec", folder / f"{variant}.log")

    results = {}
    reference = folder / "rtl.rec"
    if "rtl" not in status:
        return {variant: ("error", "the RTL was not built") for variant in VARIANTS[1:]}
    if not status["rtl"][1] or not reference.exists() or reference.stat().st_size == 0:
        return {variant: ("error", f"the RTL run failed, see {folder / 'rtl.log'}") for variant in VARIANTS[1:]}
    cycles = last_core_cycle(reference)

    for variant in VARIANTS[1:]:
        recording = folder / f"{variant}.rec"
        if variant not in status:
            results[variant] = ("error", "not patched or not built")
        elif not recording.exists() or recording.stat().st_size == 0:
            results[variant] = ("error", f"no recording, see {folder / variant}.log")
        elif filecmp.cmp(reference, recording, shallow=False):
            if status[variant][0]:
                results[variant] = ("same", cycles)
            else:
                results[variant] = ("error", f"the run failed, see {folder / variant}.log")
        else:
            cycle, ended = first_difference(reference, recording, folder / f"{variant}.difference")
            if ended and not status[variant][0]:
                results[variant] = ("error", f"the run failed at core cycle {cycle}, see {folder / variant}.log")
            else:
                results[variant] = ("differ", cycle)

    for recording in folder.glob("*.rec"):
        recording.unlink()
    return results


def summarize(variant, runs, outcomes):
    differing = [(run, outcomes[run.name][variant][1]) for run in runs if outcomes[run.name][variant][0] == "differ"]
    failed = [(run, outcomes[run.name][variant][1]) for run in runs if outcomes[run.name][variant][0] == "error"]
    cycles = sum(outcomes[run.name][variant][1] for run in runs if outcomes[run.name][variant][0] == "same")
    if failed:
        run, reason = failed[0]
        return "error", (f"{label(variant)}: comparison did not run in {len(failed)} of {len(runs)} runs, "
                         f"first in run {run.name}: {reason}")
    if differing:
        run, cycle = differing[0]
        return "differ", (f"{label(variant)}: outputs differ in run {run.name} at core cycle {cycle} "
                          f"({len(differing)} of {len(runs)} runs differ)")
    return "same", f"{label(variant)}: no output difference over {len(runs)} runs, {cycles:,} core cycles"


def main():
    parser = argparse.ArgumentParser(description="Output comparison of the surviving mutants with the RTL")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", type=Path, default=Path("build/survivors"))
    options = parser.parse_args()

    if not Path("design.json").exists():
        sys.exit("survivors: run from the top of the checkout")
    design = json.loads(Path("design.json").read_text())
    out = options.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    errors = prepare(out)
    for variant, error in errors.items():
        print(f"survivors: {error}")

    # Builds
    testbenches = {design["bench"]["top"]: design["bench"]["files"],
                   "random_harness": [str(HERE / "random_harness.sv")]}
    binaries = {}
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max(1, options.jobs // BUILD_JOBS)) as pool:
        futures = {pool.submit(build, design, out, variant, top, testbench): (variant, top)
                   for variant in VARIANTS if variant not in errors for top, testbench in testbenches.items()}
        for future in concurrent.futures.as_completed(futures):
            binary, error = future.result()
            if error:
                print(f"survivors: {error}")
            else:
                binaries[futures[future]] = binary
    print(f"survivors: {len(binaries)} of {2 * len(VARIANTS)} builds in {time.time() - start:.0f} s")

    # Runs
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    runs = [Run(f"{plusarg.split('=', 1)[1]}/{name}", design["bench"]["top"],
                [plusarg, f"+period_ns={period}"] + arguments)
            for plusarg in design["bench"]["plusargs"] for name, arguments in START_VALUES]
    runs += [Run(f"seed {seed}", "random_harness",
                 [f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
                 + HARNESS_SETTINGS[seed % len(HARNESS_SETTINGS)])
             for seed in HARNESS_SEEDS]
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        outcomes = dict(zip((run.name for run in runs), pool.map(lambda run: execute(run, binaries, out), runs)))
    print(f"survivors: {len(runs)} runs on each variant in {time.time() - start:.0f} s")

    verdicts = {}
    for variant in VARIANTS[1:]:
        verdicts[variant], line = summarize(variant, runs, outcomes)
        print(line)

    # Verdict
    problems = []
    if errors or any(verdict == "error" for verdict in verdicts.values()):
        problems.append("a comparison did not run")
    if any(verdicts[variant] == "differ" for variant in SURVIVORS):
        problems.append("a survivor changes a port")
    if verdicts["control"] == "same":
        problems.append("the control mutant shows no difference")
    if problems:
        print(f"survivors: FAIL, {', '.join(problems)}")
        sys.exit(1)
    print("survivors: PASS")


if __name__ == "__main__":
    main()
