#!/usr/bin/env python3
# =============================================================================
#  compare_power.py : power of two sign-off runs compared
# =============================================================================
"""Fail when a sign-off run's power exceeds that of a reference run.

Each run is a folder with the report.json of a sign-off run that judged
power. The total and its components are listed, and the check fails when
the total of any compared run is higher than its reference's.
"""

import argparse
import json
import sys

COMPONENTS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def figures(folder):
    try:
        with open("%s/report.json" % folder) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("compare_power: %s: %s" % (folder, error))
    values = report.get("figures", {})
    missing = [name for name in COMPONENTS if not isinstance(values.get(name), (int, float))]
    if missing:
        sys.exit("compare_power: %s has no %s" % (folder, ", ".join(missing)))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("WINDOW", "REFERENCE", "RUN"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, failed = [], 0
    for window, reference, run in args.pair:
        before, after = figures(reference), figures(run)
        lines.append("%s window: %s against %s" % (window, run, reference))
        lines.append("%-24s %12s %12s %10s" % ("figure", "reference", "run", "change"))
        for name in COMPONENTS:
            lines.append("%-24s %12.4f %12.4f %+10.4f" % (name, before[name], after[name], after[name] - before[name]))
        verdict = "pass" if after["power_mw"] <= before["power_mw"] else "FAIL"
        failed += verdict == "FAIL"
        lines.append("%s window total: %s" % (window, verdict))
        lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
