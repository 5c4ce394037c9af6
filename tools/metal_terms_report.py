#!/usr/bin/env python3
"""Verdict of the equivalence run on the terms of release 2.3"""

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--terms-log", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)

    found = re.search(r"metal terms: (\d+) of (\d+) terms found", pathlib.Path(args.terms_log).read_text())
    if not found:
        print("metal terms proof: FAIL: the terms log gives no count of terms found")
        return 1
    terms = int(found.group(1))
    exit_file = work / "exit"
    report_file = work / "report.json"
    if not exit_file.is_file() or not report_file.is_file():
        print(f"metal terms proof: FAIL: no verdict in {work}")
        return 1
    code = int(exit_file.read_text().strip())
    report = json.loads(report_file.read_text())
    compared = report.get("counted", {}).get("outputs_compared")
    verdict = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}.get(code, "UNDECIDED")
    print(f"metal terms proof: {verdict} (exit {code}), {compared} of {terms} terms compared")
    for item in report.get("comparison", {}).get("differences", []):
        print(f"metal terms proof: differ: {json.dumps(item)[:200]}")
    if code != 0 or compared != terms:
        print("metal terms proof: FAIL")
        return 1
    print("metal terms proof: every term found is its RTL signal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
