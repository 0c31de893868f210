#!/usr/bin/env python3
"""Hold the static IR drop of the engine and of the top to their shares of the rail budget."""
import argparse
import json
import pathlib
import sys

SHARES = {"pucch_engine": 0.6, "pucch_top": 2.4}
RAIL_BUDGET = 3.0
FIGURE = "ir_drop_pct"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def report_of(path):
    path = pathlib.Path(path)
    return path / "report.json" if path.is_dir() or not path.suffix else path


# The sign-off run gives the drop of the worst supply net of its level. Both
# levels have the same rails, so the sum of the two worst bounds every rail.
def level_drop(level, path):
    report_path = report_of(path)
    if not report_path.is_file():
        fail(f"{level}: no report at {report_path}")
        return None
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{level}: cannot read {report_path}: {error}")
        return None
    if report.get("top") != level:
        fail(f"{level}: {report_path} is the report of {report.get('top')}")
        return None
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{level}: the ir check did not run in {report_path}")
        return None
    figure = ir.get("figures", {}).get(FIGURE)
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{level}: no {FIGURE} in the ir check of {report_path} (status {ir.get('status')})")
        return None
    print(f"{level:13s} {value:6.3f}% of the supply, share {SHARES[level]}%, "
          f"ir check {ir.get('status')}, verdict {report.get('verdict')} ({report_path})")
    if value > SHARES[level]:
        fail(f"{level}: {value:.3f}% is over its share of {SHARES[level]}%")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", default="build/signoff/pucch_engine",
                        help="the engine's sign-off folder or its report.json")
    parser.add_argument("--top", default="build/signoff/pucch_top",
                        help="the top's sign-off folder or its report.json")
    args = parser.parse_args()

    engine = level_drop("pucch_engine", args.engine)
    top = level_drop("pucch_top", args.top)
    if engine is not None and top is not None:
        total = engine + top
        print(f"{'worst rail':13s} {total:6.3f}% of the supply, budget {RAIL_BUDGET}%")
        if total > RAIL_BUDGET:
            fail(f"the two levels drop {total:.3f}%, over {RAIL_BUDGET}% per rail")

    if failures:
        print("IR SPLIT FAIL")
        sys.exit(1)
    print("IR SPLIT PASS")


main()
