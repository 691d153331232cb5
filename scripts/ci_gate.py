#!/usr/bin/env python3
# ============================================================================
# ci_gate.py  Flow results held to the open-items list
# ============================================================================

import argparse
import json
import pathlib
import sys

# Stage metric files in flow order, with the stage name they report
STAGES = [
    ("3_5_place_dp.json",  "place",  "detailedplace"),
    ("4_1_cts.json",       "cts",    "cts"),
    ("5_1_grt.json",       "grt",    "globalroute"),
    ("5_2_route.json",     "route",  "detailedroute"),
    ("6_report.json",      "final",  "finish"),
]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--need", default="place",
                        help="the stage that the level must have reached")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    pending = read_pending(pathlib.Path(arguments.pending))
    metrics = {}
    reached = None
    for file_name, stage, _ in STAGES:
        path = logs / file_name
        if path.exists():
            metrics.update(json.loads(path.read_text()))
            reached = stage
    misses = []
    names = [stage for _, stage, _ in STAGES]

    # Stage reached
    if reached is None or names.index(reached) < names.index(arguments.need):
        misses.append(("stage", f"reached {reached}, needs {arguments.need}"))

    # Setup and hold at the last stage that times
    prefix = None
    for _, stage, key_prefix in STAGES:
        if f"{key_prefix}__timing__setup__ws" in metrics:
            prefix = key_prefix
    if prefix is None:
        misses.append(("timing", "no timing figure in the stage metrics"))
    else:
        setup = metrics[f"{prefix}__timing__setup__ws"]
        hold = metrics[f"{prefix}__timing__hold__ws"]
        if setup < 0:
            misses.append((f"flow_setup_{arguments.level}", f"setup WNS {setup:.1f} ps at {prefix}"))
        if hold < 0:
            misses.append((f"flow_hold_{arguments.level}", f"hold WNS {hold:.1f} ps at {prefix}"))

    # Router and antenna results, once routed
    if "detailedroute__route__drc_errors" in metrics:
        errors = metrics["detailedroute__route__drc_errors"]
        if errors:
            misses.append((f"flow_drc_{arguments.level}", f"{errors} router DRC violations"))
        nets = metrics.get("detailedroute__antenna__violating__nets", 0)
        if nets:
            misses.append((f"flow_antenna_{arguments.level}", f"{nets} nets break antenna rules"))

    failed = 0
    for key, text in misses:
        if key in pending:
            print(f"{arguments.level}: open {key}: {text} (listed: {pending[key]})")
        else:
            print(f"{arguments.level}: FAIL {key}: {text}")
            failed = 1
    if not misses:
        print(f"{arguments.level}: flow results clean at {reached}")
    verdict = "FAIL" if failed else "PASS"
    print(f"ci-gate {arguments.level}: {verdict} (reached {reached})")
    return failed


if __name__ == "__main__":
    sys.exit(main())
