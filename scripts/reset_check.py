#!/usr/bin/env python3
"""Four-state reset check in Icarus Verilog: no control output of a level may stay unknown after a reset."""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

TIMEOUT_S = 300
LEVELS = {
    "pucch_engine": ("tb/reset_engine_tb.sv", "reset_engine_tb", [[]], 2),
    "pucch_top": ("tb/reset_top_tb.sv", "reset_top_tb", [["+first=axi"], ["+first=core"]], 3),
}

# The clock gate wrapper instantiates a kit cell, so its model is read from
# the platform. Icarus has no concurrent assertions: -gsupported-assertions
# leaves the RTL's out, and the bench runs keep checking them.
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
COMPILE = ["iverilog", "-g2012", "-gsupported-assertions"]

START = re.compile(r"start: (\d+) of (\d+) control output bits unknown$")
PHASE = re.compile(r"(.+): sampled low at edges \d+ to \d+, watched to \d+, (\d+) samples, (\d+) unknown$")
UNKNOWN = re.compile(r"cycle \d+, .+: \w+ is unknown$")
RESULT = re.compile(r"RESULT (PASS|FAIL)$")
FINISH = re.compile(r".+: \$finish called at \d+")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("RESET CHECK FAIL")
    sys.exit(1)


def design_files(level):
    listed = subprocess.run([sys.executable, "flow/design_files.py", level],
                            capture_output=True, text=True)
    if listed.returncode != 0:
        stop(f"{level}: {listed.stderr.strip()}")
    return listed.stdout.split()


def compile_level(level, bench, top, files, out):
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_CELLS
    sources = [bench, *files, str(kit)]
    missing = [path for path in sources if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"{level}: missing {' '.join(missing)}")
        return None
    image = out / f"{level}.vvp"
    log = out / f"{level}.compile.log"
    start = time.time()
    try:
        result = subprocess.run([*COMPILE, "-s", top, "-o", str(image), *sources],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{level}: compilation timed out after {TIMEOUT_S} s")
        return None
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        fail(f"{level}: compilation failed, see {log}")
        return None
    print(f"{level}: compiled in {time.time() - start:.1f} s")
    return image


def simulate(level, image, plusargs, phases, out):
    name = " ".join([level, *plusargs])
    log = out / f"{level}{''.join('_' + arg.lstrip('+').replace('=', '_') for arg in plusargs)}.log"
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{name}: simulation timed out after {TIMEOUT_S} s")
        return
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0:
        fail(f"{name}: vvp exit {result.returncode}, see {log}")

    # every line is one of the bench's own
    verdicts = []
    seen_phases = 0
    start_unknown = None
    for line in output.splitlines():
        if match := START.match(line):
            start_unknown = int(match.group(1))
            print(f"{name}: {line}")
        elif match := PHASE.match(line):
            seen_phases += 1
            print(f"{name}: {line}")
            if int(match.group(2)) == 0:
                fail(f"{name}: {match.group(1)} checked no sample")
        elif UNKNOWN.match(line):
            print(f"{name}: {line}")
        elif match := RESULT.match(line):
            verdicts.append(match.group(1))
        elif not FINISH.match(line):
            fail(f"{name}: unexpected line '{line}'")

    if start_unknown is None:
        fail(f"{name}: the bench gave no start state")
    elif start_unknown == 0:
        fail(f"{name}: no control output was unknown at the start, so the run proves nothing")
    if seen_phases != phases:
        fail(f"{name}: {seen_phases} resets reported, {phases} expected")
    if verdicts != ["PASS"]:
        fail(f"{name}: bench result {verdicts or 'missing'}")
    print(f"{name}: {'PASS' if verdicts == ['PASS'] else 'FAIL'} in {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="simulate FILE in place of the level's file of the same name")
    parser.add_argument("--out", default="build/reset_check")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    levels = args.level or list(LEVELS)
    files = {level: design_files(level) for level in levels}
    for replacement in args.replace:
        if not pathlib.Path(replacement).is_file():
            stop(f"{replacement} is missing")
        used = False
        for level in levels:
            for index, path in enumerate(files[level]):
                if pathlib.Path(path).name == pathlib.Path(replacement).name:
                    files[level][index] = replacement
                    used = True
        if not used:
            stop(f"{replacement} replaces no file")
        print(f"{replacement} stands in for its namesake")

    for level in levels:
        bench, top, runs, phases = LEVELS[level]
        image = compile_level(level, bench, top, files[level], out)
        if image is None:
            continue
        for plusargs in runs:
            simulate(level, image, plusargs, phases, out)

    if failures:
        print("RESET CHECK FAIL")
        sys.exit(1)
    print("RESET CHECK PASS")


main()
