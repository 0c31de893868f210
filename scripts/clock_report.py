#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-pin slew of a level, per corner and mode.

Each corner and mode is timed in an OpenROAD session of its own, with only
that corner's Liberty loaded, as sign-off times it.
"""

import argparse
import os
import subprocess
import sys
import tempfile

MEASURE = r"""
source flow/kit.tcl
foreach lib [concat [cell_libs $::env(CORNER)] [sram_libs]] {
    read_liberty $lib
}
foreach lib $::env(VIEWS) {
    read_liberty [string map [list CORNER $::env(CORNER)] $lib]
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {$::env(GLOBAL_ROUTE)} {
    source $kit/setRC.tcl
    estimate_parasitics -global_routing
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc pin_of {term} {
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

set block [ord::get_db_block]
foreach port $::env(CLOCK_PORTS) {
    # every net of the tree below the clock port, gated branches included
    set pending [list [[$block findBTerm $port] getNet]]
    set sinks {}
    set tree_cells 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            lappend sinks $term
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    incr tree_cells
                }
            }
        }
    }

    set registers {}
    set macros {}
    set slew_register 0.0
    set slew_tree 0.0
    set slew_tree_pin ""
    set unclocked 0
    foreach term $sinks {
        set pin [pin_of $term]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_tree} {
            set slew_tree $slew
            set slew_tree_pin [get_full_name $pin]
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [get_property $pin arrival_max_rise]
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival < -1e20 || $arrival > 1e20} {
                incr unclocked
                continue
            }
            lappend registers $arrival
            set slew_register [expr {max($slew_register, $slew)}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts "result $port registers [llength $registers]"
    puts "result $port unclocked $unclocked"
    puts "result $port insertion $mean"
    puts "result $port earliest [tcl::mathfunc::min {*}$registers]"
    puts "result $port latest [tcl::mathfunc::max {*}$registers]"
    if {[llength $macros]} {
        puts "result $port macro_lead_min [expr {$mean - [tcl::mathfunc::max {*}$macros]}]"
        puts "result $port macro_lead_max [expr {$mean - [tcl::mathfunc::min {*}$macros]}]"
    }
    puts "result $port slew_register $slew_register"
    puts "result $port slew_tree $slew_tree"
    puts "result $port tree_cells $tree_cells"
    puts "pin $port slew_tree $slew_tree_pin"
}
# worst setup and hold slack between two clocks, each way, which bounds the
# skew allowed between their pins
if {$::env(CROSS) ne ""} {
    lassign $::env(CROSS) first second
    foreach {from to} [list $first $second $second $first] {
        foreach side {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                puts "result - cross_${from}_${to}_$side [get_property [lindex $paths 0] slack]"
                puts "pin - cross_${from}_${to}_$side [get_full_name [get_property [lindex $paths 0] endpoint]]"
            } else {
                puts "pin - cross_${from}_${to}_$side none"
            }
        }
    }
}
set hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
puts "result - hold_buffers $hold"
"""

COLUMNS = [
    ("mode", "mode", "{}"),
    ("corner", "corner", "{}"),
    ("registers", "registers", "{:.0f}"),
    ("unclocked", "untimed", "{:.0f}"),
    ("insertion", "insertion", "{:.1f}"),
    ("earliest", "earliest", "{:.1f}"),
    ("latest", "latest", "{:.1f}"),
    ("skew", "skew", "{:.1f}"),
    ("macro_lead_min", "macro lead min", "{:.1f}"),
    ("macro_lead_max", "macro lead max", "{:.1f}"),
    ("slew_register", "reg slew", "{:.1f}"),
    ("slew_tree", "tree slew", "{:.1f}"),
]


def read_targets(path):
    targets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                corner, value = words
                targets[corner] = float(value)
            except ValueError:
                raise SystemExit(f"{path}:{number}: expected 'CORNER PS', read {line.strip()!r}")
    return targets


def measure(database, spef, global_route, level, mode, corner, ports, views, cross=()):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE)
    environment = dict(os.environ, DATABASE=database, SPEF=spef or "", GLOBAL_ROUTE=str(int(global_route)),
                       CORNER=corner,
                       SDC=f"constraints/{level}_{mode}.sdc", CLOCK_PORTS=" ".join(ports),
                       VIEWS=" ".join(views), CROSS=" ".join(cross))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    values = {port: {} for port in ports + ["-"]}
    for line in run.stdout.splitlines():
        if line.startswith("result "):
            _, port, key, value = line.split()
            values[port][key] = float(value)
        elif line.startswith("pin "):
            _, port, key, value = line.split(maxsplit=3)
            values[port][key + "_pin"] = value
    if run.returncode != 0 or any("insertion" not in values[port] for port in ports):
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"clock report failed at {mode} {corner}")
    for port in ports:
        values[port]["skew"] = values[port]["latest"] - values[port]["earliest"]
        values[port].update(values["-"])
    return [values[port] for port in ports]


def cross_row(values, mode, corner, cross):
    """[mode, corner, four slacks, lag, lead, {path: endpoint}]; '-' where no path crosses. In func
    mode every one of the four must exist."""
    first, second = cross
    slack = {}
    ends = {}
    for source, sink in ((first, second), (second, first)):
        for side, check in (("max", "setup"), ("min", "hold")):
            key = f"cross_{source}_{sink}_{side}"
            label = f"{check} {source}>{sink}"
            if key + "_pin" not in values:
                raise SystemExit(f"clock report: no answer for {label} at {mode} {corner}")
            if key in values:
                slack[label] = values[key]
                ends[label] = values[key + "_pin"]
            elif mode == "func":
                raise SystemExit(f"clock report: no {label} path at func {corner}")
    def least(*labels):
        found = [slack[label] for label in labels if label in slack]
        return min(found) if found else "-"
    return [mode, corner,
            slack.get(f"setup {first}>{second}", "-"), slack.get(f"hold {first}>{second}", "-"),
            slack.get(f"setup {second}>{first}", "-"), slack.get(f"hold {second}>{first}", "-"),
            least(f"setup {second}>{first}", f"hold {first}>{second}"),
            least(f"setup {first}>{second}", f"hold {second}>{first}"), ends]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--global-route", action="store_true",
                        help="parasitics estimated from the database's global routes")
    parser.add_argument("--level", default="pucch_engine")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--clock-ports", default="clk", help="ports whose trees are measured")
    parser.add_argument("--views", default="",
                        help="Liberty views of hardened blocks, CORNER standing for the corner")
    parser.add_argument("--lead-target", help="file of lines 'CORNER PS': the macro lead wanted")
    parser.add_argument("--cross", default="",
                        help="two clocks: worst slack between them each way, and the skew allowed between their pins")
    parser.add_argument("--output")
    parser.add_argument("--insertion", help="file for the func mode's insertion delay of the first port, one corner a line")
    arguments = parser.parse_args()

    ports = arguments.clock_ports.split()
    targets = read_targets(arguments.lead_target) if arguments.lead_target else {}
    columns = list(COLUMNS)
    if len(ports) > 1:
        columns.insert(2, ("port", "clock port", "{}"))
    if targets:
        columns.insert(columns.index(("macro_lead_max", "macro lead max", "{:.1f}")) + 1,
                       ("lead_target", "lead target", "{:.1f}"))

    cross = arguments.cross.split()
    if cross and len(cross) != 2:
        raise SystemExit(f"--cross takes two clocks, read {arguments.cross!r}")
    cross_rows = []
    rows = []
    hold_buffers = 0
    tree_cells = {}
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            results = measure(arguments.database, arguments.spef, arguments.global_route, arguments.level, mode,
                              corner, ports, arguments.views.split(), cross)
            if cross:
                cross_rows.append(cross_row(results[0], mode, corner, cross))
            for port, values in zip(ports, results):
                values.update(mode=mode, corner=corner, port=port)
                if corner in targets and "macro_lead_min" in values:
                    values["lead_target"] = targets[corner]
                hold_buffers = values["hold_buffers"]
                tree_cells[port] = values["tree_cells"]
                rows.append(values)

    if arguments.spef:
        source = f" and {arguments.spef}"
    elif arguments.global_route:
        source = ", global-route parasitics"
    else:
        source = ", placement parasitics"
    lines = [f"# made by scripts/clock_report.py from {arguments.database}{source}",
             "# times in ps, slews the largest at any pin"]
    header = [title for _, title, _ in columns]
    table = [[form.format(row[key]) if key in row else "-" for key, _, form in columns] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    for cells in [header] + table:
        lines.append("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))
    for row in rows:
        where = f"{row['mode']} {row['corner']}" + (f" {row['port']}" if len(ports) > 1 else "")
        lines.append(f"largest tree slew at {where}: {row.get('slew_tree_pin', '-')}")
    if cross:
        first, second = cross
        lines += ["# worst slack between the clocks (setup, hold), and how far the second clock's pin may",
                  f"# lag or lead the first's before one of them fails: lag = min(setup {second}>{first}, "
                  f"hold {first}>{second}),",
                  f"# lead = min(setup {first}>{second}, hold {second}>{first}); '-' where no path crosses"]
        header = ["mode", "corner", f"setup {first}>{second}", f"hold {first}>{second}",
                  f"setup {second}>{first}", f"hold {second}>{first}", f"{second} may lag", f"{second} may lead"]
        table = [[cell if isinstance(cell, str) else f"{cell:.1f}" for cell in row[:8]] for row in cross_rows]
        widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
        for cells in [header] + table:
            lines.append("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))
        for row in cross_rows:
            for key, pin in row[8].items():
                lines.append(f"worst {key} at {row[0]} {row[1]}: {pin}")
    cells = ", ".join(f"{port} {count:.0f}" for port, count in tree_cells.items())
    lines.append(f"clock tree cells {cells}, hold buffers {hold_buffers:.0f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write(text)
    if arguments.insertion:
        with open(arguments.insertion, "w") as insertion:
            for row in rows:
                if row["mode"] == "func" and row["port"] == ports[0]:
                    insertion.write(f"{row['corner']} {row['insertion']:.1f}\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
