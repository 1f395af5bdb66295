#!/usr/bin/env python3
"""Short excerpt of a signoff run's report.json for a run record.

Prints the verdict, each check's status and seconds, and the items of the checks named with --items (by default
slack, clocks and ir), one per line. The excerpts under runs/ that name this script were written by it:

    python3 scripts/signoff_excerpt.py build/signoff/jablonec_thp/report.json --header "..." > runs/rNN_signoff_excerpt.txt

A report that can't be read, or that lacks the verdict or the checks, stops it with an error.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a signoff run")
    parser.add_argument("--items", default="slack,clocks,ir", help="checks whose items are listed")
    parser.add_argument("--header", action="append", default=[], help="comment line put first (repeatable)")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_excerpt: can't read {args.report}: {error}")
    for line in args.header:
        print(f"# {line}")
    print(f"verdict: {verdict}")
    for name, check in checks.items():
        print(f"{check['status'].upper():5} {name:12} {check.get('seconds', 0.0):.1f}")
    for name in args.items.split(","):
        if name not in checks:
            sys.exit(f"signoff_excerpt: no check {name} in {args.report}")
        for item in checks[name].get("items", []):
            print(f"  {name}: {item['name']}: {item.get('text', '')}")
    figures = report.get("figures", {})
    print("figures: " + " ".join(f"{key}={figures[key]}" for key in sorted(figures)))


if __name__ == "__main__":
    main()
