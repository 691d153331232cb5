#!/usr/bin/env python3
# ============================================================================
# open_checks.py  A level's recorded verdict, with its open checks
# ============================================================================

# Only SIGNOFF PASS signs a level off. SIGNOFF OPEN exits 0 from the sign-off
# command, so the verdict is read from the run's report instead.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--verdict", required=True, help="verdict of the stage record")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    checks = report["checks"]
    name = report["name"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"signoff: no readable report {args.report} ({error}), so the level is not signed off")
    sys.exit(1)

if verdict != args.verdict:
    print(f"signoff: {name}: the report says {verdict} and the stage record {args.verdict}, so the report is not the recorded run's")
    sys.exit(1)

# Checks that did not pass, and their items that did not
open_keys = []
for check, result in sorted(checks.items()):
    if result.get("status") == "pass":
        continue
    items = [item["name"] for item in result.get("items", []) if item.get("status") != "pass"]
    open_keys.append(f"{name}:{check}" + (f" ({', '.join(items)})" if items else ""))

if verdict == "PASS":
    print(f"signoff: {name}: SIGNOFF PASS")
    sys.exit(0)

print(f"signoff: {name}: SIGNOFF {verdict}, not signed off; open: {'; '.join(open_keys) or 'none listed'}")
sys.exit(1)
