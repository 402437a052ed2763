#!/usr/bin/env python3
# ==============================================================================
# run_summary.py  Summary of a sign-off run and the own checks
# ==============================================================================
"""Reads the sign-off report and the logs of the project's own checks and
writes a short summary: the verdict, each failing check and item, the main
figures and one row for the run table in runs/runs.rst."""

import json
import re
import subprocess
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
report_path = Path(sys.argv[1])
own_logs = [Path(name) for name in sys.argv[2:]]

report = json.loads(report_path.read_text())
figures = report.get("figures", {})
checks = report.get("checks", {})
if not checks:
    sys.exit(f"run_summary: {report_path} holds no checks")

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                        text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                       capture_output=True, text=True, check=True).stdout.strip()

# ------------------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------------------
lines = [f"sign-off verdict: {report.get('verdict')} at commit {commit}{' (modified tree)' if dirty else ''}", ""]
for name, check in checks.items():
    status = check.get("status")
    lines.append(f"{status.upper():8} {name}")
    if status == "pass":
        continue
    for item in check.get("items", []):
        if item.get("status") != "pass":
            lines.append(f"         {item.get('status'):8} {item.get('name')}: {item.get('text')}")

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
lines.append("")
unread = 0
for log in own_logs:
    if not log.exists():
        lines.append(f"MISSING  {log}")
        unread += 1
        continue
    verdicts = re.findall(r"^([A-Z_]+) (PASS|FAIL)$", log.read_text(), re.MULTILINE)
    if not verdicts:
        lines.append(f"NO VERDICT {log}")
        unread += 1
        continue
    for name, verdict in verdicts:
        lines.append(f"{verdict:8} {name} ({log.name})")

# ------------------------------------------------------------------------------
# Run table row
# ------------------------------------------------------------------------------
def figure(key, digits=2):
    value = figures.get(key)
    return "n/a" if value is None else f"{value:.{digits}f}" if isinstance(value, float) else str(value)

lines.append("")
lines.append("figures: " + ", ".join(f"{key}={value}" for key, value in sorted(figures.items())))
lines.append("")
lines.append("row: " + " | ".join([
    commit,
    "final",
    figure("setup_slack_ns"),
    figure("hold_slack_ns"),
    figure("router_violations", 0),
    figure("cell_area_um2", 0),
    report.get("verdict", "n/a"),
]))

print("\n".join(lines))
if unread:
    sys.exit(f"run_summary: {unread} own checks left no verdict")
