#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
ENGINES = [f"u_engine_{index}" for index in range(8)]
GROUPS = ["re", "pass", "rpt", "cfg", "scan", "clk/rst"]
STATES = {"timed", "constant", "unloaded"}
PORTS_LISTED = 20


def number(text):
    if text == "INF":
        return None
    return float(text)


def parse(path):
    session = {"ports": [], "design": {}, "end": False}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "error":
                session["error"] = line[len("error "):]
            elif kind == "session" and len(fields) == 5:
                session["corner"], session["mode"], session["parasitics"], session["clocks"] = fields[1:]
            elif kind == "inputs" and len(fields) == 5:
                session["inputs"] = fields[1:]
            elif kind == "cells" and len(fields) == 2:
                session["cells"] = int(fields[1])
            elif kind == "annotation" and len(fields) == 4:
                session["annotation"] = tuple(int(field) for field in fields[1:])
            elif kind == "design" and len(fields) == 6 and fields[1] in ("setup", "hold"):
                session["design"][fields[1]] = {
                    "slack": float(fields[2]), "total": float(fields[3]), "from": fields[4], "to": fields[5]}
            elif kind == "port" and len(fields) == 10:
                engine, group, port, direction, state = fields[1:6]
                setup = None if fields[6] == "-" else number(fields[6])
                hold = None if fields[7] == "-" else number(fields[7])
                session["ports"].append({
                    "engine": engine, "group": group, "port": port, "direction": direction,
                    "state": state, "setup": setup, "hold": hold,
                    "setup_pin": fields[8], "hold_pin": fields[9]})
            elif kind == "seconds" and len(fields) == 2:
                session["seconds"] = int(fields[1])
            elif kind == "end" and len(fields) == 1:
                session["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{line_number}: line not understood: {line}") from None
    return session


def run_session(corner, mode, arguments, out):
    result = out / f"{corner}_{mode}.txt"
    log = out / f"{corner}_{mode}.log"
    for stale in (result, log, out / f"{corner}_{mode}_paths.rpt"):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_ENGINE_NETLIST=arguments.engine_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef or "", FLAT_ENGINE_SPEF=arguments.engine_spef or "",
                       FLAT_CLOCKS=arguments.clocks, FLAT_RESULT=str(result))
    command = ["sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               "scripts/flat_timing.tcl"]
    start = time.monotonic()
    with log.open("w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return corner, mode, code, time.monotonic() - start, result, log


def check_session(session, label, failures):
    if "error" in session:
        failures.append(f"{label}: {session['error']}")
        return
    if not session["end"]:
        failures.append(f"{label}: result ends early")
        return
    if session.get("parasitics") == "spef":
        unannotated, partial, _ = session.get("annotation", (None, None, None))
        if unannotated is None:
            failures.append(f"{label}: no parasitic annotation figures")
        elif unannotated or partial:
            failures.append(f"{label}: {unannotated} loaded nets without parasitics, {partial} in part")
    for check in ("setup", "hold"):
        design = session["design"].get(check)
        if design is None:
            failures.append(f"{label}: no {check} figure for the design")
        elif design["slack"] < 0:
            failures.append(f"{label}: design {check} {design['slack']:.1f} ps, {design['from']} to {design['to']}")

    violations = []
    ports = {}
    for port in session["ports"]:
        ports.setdefault(port["engine"], {})[port["port"]] = port
    if sorted(ports) != sorted(ENGINES):
        failures.append(f"{label}: engine ports found on {sorted(ports)}")
    reference = set(ports.get(ENGINES[0], {}))
    for engine, engine_ports in sorted(ports.items()):
        if set(engine_ports) != reference:
            failures.append(f"{label}: {engine} ports differ from {ENGINES[0]}")
        for name, port in sorted(engine_ports.items()):
            where = f"{label}: {engine}/{name}"
            if port["group"] not in GROUPS:
                failures.append(f"{where} belongs to no port group")
            if name == "clk":
                if "clk" not in port["state"].removeprefix("clock:").split(","):
                    failures.append(f"{where} carries no clock clk ({port['state']})")
                continue
            if port["state"] not in STATES:
                failures.append(f"{where} is {port['state']}")
            for check in ("setup", "hold"):
                slack = port[check]
                if port["state"] == "timed" and slack is None:
                    failures.append(f"{where} has no {check} figure")
                elif slack is not None and slack < 0:
                    violations.append(f"{where} {check} {slack:.1f} ps through {port[check + '_pin']}")
    failures += violations[:PORTS_LISTED]
    if len(violations) > PORTS_LISTED:
        failures.append(f"{label}: {len(violations) - PORTS_LISTED} more engine port violations")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def report(sessions, times):
    lines = ["", "Whole design, slack in ps", "",
             f"{'corner':<6} {'mode':<6} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9} {'time s':>7}"]
    for (corner, mode), session in sessions.items():
        setup = session["design"].get("setup", {})
        hold = session["design"].get("hold", {})
        lines.append(f"{corner:<6} {mode:<6} {figure(setup.get('slack')):>8} {figure(setup.get('total')):>9} "
                     f"{figure(hold.get('slack')):>8} {figure(hold.get('total')):>9} {times[corner, mode]:>7.0f}")
    for (corner, mode), session in sessions.items():
        if "annotation" in session:
            unannotated, partial, dangling = session["annotation"]
            lines.append(f"  {corner} {mode} parasitics: {unannotated} loaded nets without, {partial} in part, "
                         f"{dangling} drivers without a load")
        for check in ("setup", "hold"):
            if check in session["design"]:
                path = session["design"][check]
                lines.append(f"  {corner} {mode} worst {check}: {path['from']} to {path['to']}")

    lines += ["", "Engine ports, worst setup / hold slack in ps by port group", "",
              f"{'corner':<6} {'mode':<6} {'engine':<10} " + " ".join(f"{group:>15}" for group in GROUPS)]
    for (corner, mode), session in sessions.items():
        for engine in ENGINES:
            cells = []
            for group in GROUPS:
                ports = [port for port in session["ports"] if port["engine"] == engine and port["group"] == group]
                if not ports:
                    cells.append("no port")
                    continue
                setup = worst(port["setup"] for port in ports)
                hold = worst(port["hold"] for port in ports)
                cells.append(f"{figure(setup)} / {figure(hold)}")
            lines.append(f"{corner:<6} {mode:<6} {engine:<10} " + " ".join(f"{cell:>15}" for cell in cells))

    lines += ["", "Engine ports by state, all eight engines", ""]
    for (corner, mode), session in sessions.items():
        counts = {}
        for port in session["ports"]:
            state = "clock" if port["state"].startswith("clock:") else port["state"]
            counts[state] = counts.get(state, 0) + 1
        lines.append(f"{corner} {mode}: " + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))
        for port in session["ports"]:
            if port["state"] in ("constant", "unloaded") and port["engine"] == ENGINES[0]:
                lines.append(f"  {port['state']}: {port['port']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of pucch_top with every engine from its own netlist.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--engine-spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF and with ideal clocks, as an estimate only")
    parser.add_argument("--clocks", choices=["propagated", "ideal"])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds per session")
    parser.add_argument("--out", default="build/flat_timing")
    arguments = parser.parse_args()

    failures = []
    if arguments.no_parasitics:
        if arguments.top_spef or arguments.engine_spef:
            failures.append("--no-parasitics given with SPEF files")
        if arguments.clocks == "propagated":
            failures.append("propagated clocks need parasitics")
        arguments.top_spef = arguments.engine_spef = None
        arguments.clocks = "ideal"
    else:
        if not arguments.top_spef or not arguments.engine_spef:
            failures.append("a SPEF file is needed at both levels, or --no-parasitics")
        arguments.clocks = arguments.clocks or "propagated"
    inputs = [arguments.top_netlist, arguments.engine_netlist, arguments.top_spef, arguments.engine_spef]
    for path in filter(None, inputs):
        if not (ROOT / path).is_file():
            failures.append(f"missing file {path}")
    routed = not arguments.no_parasitics and arguments.clocks == "propagated"

    print(f"top netlist     {arguments.top_netlist}")
    print(f"engine netlist  {arguments.engine_netlist} (u_engine_0 to u_engine_7)")
    print(f"top SPEF        {arguments.top_spef or 'none'}")
    print(f"engine SPEF     {arguments.engine_spef or 'none'}")
    print(f"clocks          {arguments.clocks}")
    if not routed:
        print("NO PARASITICS OR IDEAL CLOCKS: an estimate, not the timing of the routed design"
              if arguments.no_parasitics else "IDEAL CLOCKS: an estimate, not the timing of the routed design")
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print("FLAT TIMING FAIL")
        return 1

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sessions = {}
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run_session, corner, mode, arguments, out) for corner in CORNERS for mode in MODES]
        for run in runs:
            corner, mode, code, seconds, result, log = run.result()
            label = f"{corner} {mode}"
            times[corner, mode] = seconds
            print(f"{label}: sta exit {code}, {seconds:.0f} s, log {log.relative_to(ROOT)}")
            if not result.is_file():
                failures.append(f"{label}: no result (sta exit {code}), see {log.relative_to(ROOT)}")
                continue
            try:
                session = parse(result)
            except ValueError as error:
                failures.append(f"{label}: {error}")
                continue
            if code != 0 and "error" not in session:
                session["error"] = f"sta exit {code}, see {log.relative_to(ROOT)}"
            check_session(session, label, failures)
            if "error" not in session:
                sessions[corner, mode] = session

    lines = report(sessions, times) if sessions else []
    lines.append("")
    for failure in failures:
        lines.append(f"fail: {failure}")
    if failures:
        lines.append("FLAT TIMING FAIL")
    elif routed:
        lines.append("FLAT TIMING PASS")
    else:
        lines.append("FLAT TIMING ESTIMATE PASS (no parasitics or ideal clocks, not a result for the routed design)")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
