#!/usr/bin/env python3
"""Sign-off report summary."""

import argparse
import json
import sys

STALE = "nothing fails under the pending row"


def main():
    parser = argparse.ArgumentParser(description="Summarize a signoff report.json")
    parser.add_argument("report", help="report.json of a signoff run")
    parser.add_argument("--figures", nargs="*", default=[], help="figures to print")
    parser.add_argument("--items", action="store_true", help="print every failing item")
    args = parser.parse_args()

    # read the report
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.report}: {error}")
        return 1

    print(f"{report['name']}: {report['verdict']}")

    # one line a check, with its failing items
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failed = [item for item in items if item.get("status") not in ("pass", "na")]
        # a pending row with nothing under it fails the check on its own; name it apart
        real = [item for item in failed if STALE not in item.get("text", "")]
        status = check["status"]
        if status == "fail" and failed and not real:
            status = "stale"
        print(f"  {status:8} {name:12} {len(items) - len(failed)} of {len(items)} items passed")
        if args.items:
            for item in real:
                print(f"           {item['name']}: {item.get('text', '')}")

    # figures asked for
    figures = report.get("figures", {})
    for name in args.figures:
        print(f"  {name} = {figures.get(name, 'missing')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
