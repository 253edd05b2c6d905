"""Leakage and total power of each level's whole sign-off run against release 2.0."""
import argparse
import json
import math
import sys
from pathlib import Path

FIGURES = ("leakage_power_mw", "power_mw")

# Release 2.0, run 017: leakage_power_mw and power_mw of each level's report
RELEASE = {
    "rsm_slice": (0.55188, 30.2458),
    "rsm_top": (0.40606, 146.6441),
    "rsm_slice_eco": (0.55296, 30.2869),
    "rsm_top_eco": (0.40606, 146.8085),
    "rsm_slice_eco2": (0.55398, 30.6298),
    "rsm_top_eco2": (0.40606, 148.1805),
    "rsm_slice_eco3": (0.55398, 30.6317),
    "rsm_top_eco3": (0.40606, 148.1882),
}


def read_figures(path):
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError("no figures table")
    values = []
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ValueError(f"no figure {name}")
        values.append(float(value))
    return values


def change(value, before):
    percent = round(100.0 * (value - before) / before, 2) + 0.0
    return f"{percent:+7.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True, help="folder holding LEVEL/report.json")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    failures = []
    print(f"{'level':16} {'leakage_power_mw':>16} {'release 2.0':>12} {'change':>8} {'power_mw':>10} {'release 2.0':>12} {'change':>8}")
    for level in arguments.levels:
        path = arguments.reports / level / "report.json"
        if level not in RELEASE:
            failures.append(f"FAIL power: {level} has no release 2.0 figures")
            continue
        try:
            values = read_figures(path)
        except (OSError, ValueError) as error:
            failures.append(f"FAIL power: {path}: {error}")
            continue
        leakage, power = values
        leakage_before, power_before = RELEASE[level]
        print(f"{level:16} {leakage:16.4f} {leakage_before:12.4f} {change(leakage, leakage_before)} "
              f"{power:10.4f} {power_before:12.4f} {change(power, power_before)}")

    if failures:
        print("\n".join(failures))
        print(f"POWER REPORT FAILED: {len(failures)} of {len(arguments.levels)} levels")
        sys.exit(1)
    print(f"POWER REPORT PASSED: {len(arguments.levels)} levels")


if __name__ == "__main__":
    main()
