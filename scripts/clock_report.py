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
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# every net of the tree below the clock port, gated branches included
set block [ord::get_db_block]
set pending [list [[$block findBTerm clk] getNet]]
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

proc pin_of {term} {
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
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
puts "result registers [llength $registers]"
puts "result unclocked $unclocked"
puts "result insertion $mean"
puts "result earliest [tcl::mathfunc::min {*}$registers]"
puts "result latest [tcl::mathfunc::max {*}$registers]"
if {[llength $macros]} {
    puts "result macro_lead_min [expr {$mean - [tcl::mathfunc::max {*}$macros]}]"
    puts "result macro_lead_max [expr {$mean - [tcl::mathfunc::min {*}$macros]}]"
}
puts "result slew_register $slew_register"
puts "result slew_tree $slew_tree"
puts "result tree_cells $tree_cells"
puts "pin slew_tree $slew_tree_pin"
set hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
puts "result hold_buffers $hold"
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
    ("macro_lead_min", "sram lead min", "{:.1f}"),
    ("macro_lead_max", "sram lead max", "{:.1f}"),
    ("slew_register", "reg slew", "{:.1f}"),
    ("slew_tree", "tree slew", "{:.1f}"),
]


def measure(database, spef, level, mode, corner):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE)
    environment = dict(os.environ, DATABASE=database, SPEF=spef or "", CORNER=corner,
                       SDC=f"constraints/{level}_{mode}.sdc")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    values = {}
    for line in run.stdout.splitlines():
        if line.startswith("result "):
            _, key, value = line.split()
            values[key] = float(value)
        elif line.startswith("pin "):
            _, key, value = line.split(maxsplit=2)
            values[key + "_pin"] = value
    if run.returncode != 0 or "insertion" not in values:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"clock report failed at {mode} {corner}")
    values["skew"] = values["latest"] - values["earliest"]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--level", default="pucch_engine")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--output")
    parser.add_argument("--insertion", help="file for the func mode's insertion delay, one corner a line")
    arguments = parser.parse_args()

    rows = []
    hold_buffers = tree_cells = 0
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            values = measure(arguments.database, arguments.spef, arguments.level, mode, corner)
            values.update(mode=mode, corner=corner)
            hold_buffers = values["hold_buffers"]
            tree_cells = values["tree_cells"]
            rows.append(values)

    lines = [f"# made by scripts/clock_report.py from {arguments.database}"
             + (f" and {arguments.spef}" if arguments.spef else ", placement parasitics"),
             "# times in ps, slews the largest at any pin"]
    header = [title for _, title, _ in COLUMNS]
    table = [[form.format(row[key]) if key in row else "-" for key, _, form in COLUMNS] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    for cells in [header] + table:
        lines.append("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))
    for row in rows:
        lines.append(f"largest tree slew at {row['mode']} {row['corner']}: {row.get('slew_tree_pin', '-')}")
    lines.append(f"clock tree cells {tree_cells:.0f}, hold buffers {hold_buffers:.0f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write(text)
    if arguments.insertion:
        with open(arguments.insertion, "w") as insertion:
            for row in rows:
                if row["mode"] == "func":
                    insertion.write(f"{row['corner']} {row['insertion']:.1f}\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
