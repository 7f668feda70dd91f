#!/usr/bin/env python3
"""Verdict of a sign-off report: PASS, or OPEN on the allowed items alone."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off's output folder")
    parser.add_argument("--allow", nargs="*", default=[], help="CHECK:ITEM that may stay open")
    arguments = parser.parse_args()
    try:
        report = json.load(open(f"{arguments.folder}/report.json"))
        verdict = report["verdict"]
        items = [(check, item["name"], item["status"]) for check, result in report["checks"].items() for item in result["items"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{arguments.folder}: no readable report ({error})")
        sys.exit(1)
    others = [f"{check}:{name}" for check, name, status in items
              if status not in ("pass", "n/a") and f"{check}:{name}" not in arguments.allow]
    print(f"{arguments.folder}: SIGNOFF {verdict}" + "".join(f"; {other} not passed" for other in others))
    sys.exit(0 if verdict == "PASS" or (verdict == "OPEN" and not others) else 1)


if __name__ == "__main__":
    main()
