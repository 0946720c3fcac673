#!/usr/bin/env python3
"""Excerpt of sign-off reports for runs/: each level's verdict line and checks with their status, item
counts and times, then the items of chosen checks (frozen, goals, record, ...), read from the
report.json of each run folder. Notes and figures are left out; the reports in the build folder hold
them.

    scripts/signoff_excerpt.py --title TEXT --items frozen,goals build/signoff/ecc_slice ... > runs/X.txt
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--items", default="frozen,goals")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    wanted = [name for name in args.items.split(",") if name]
    print(args.title)
    print("Written by scripts/signoff_excerpt.py from each run's report.json; notes and figures left out.")
    for folder in args.folders:
        path = os.path.join(folder, "report.json")
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        print()
        print(f"{report['name']}: verdict {report['verdict']}, release {str(report['release']).lower()}, "
              f"{sum(1 for c in checks.values() if c['status'] == 'pass')} checks passed, "
              f"{sum(1 for c in checks.values() if c['status'] not in ('pass', 'n/a', 'na'))} not passed")
        for name, check in checks.items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            print(f"  {check['status'].upper():5} {name:12} {passed} of {len(items)} items passed, "
                  f"{check.get('seconds', 0):.0f} s")
        for name in wanted:
            if name not in checks:
                sys.exit(f"{path}: no check {name}")
            print(f"  {name}:")
            for item in checks[name].get("items", []):
                print(f"    {item['status']:5} {item['name']}: {item['text']}")
            for figure, value in sorted(checks[name].get("figures", {}).items()):
                print(f"    figure {figure} = {value['value']}")


if __name__ == "__main__":
    main()
