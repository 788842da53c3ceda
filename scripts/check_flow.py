#!/usr/bin/env python3
"""Routed-design check against the pending list."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check_flow: FAIL: {message}")
    sys.exit(1)


def read_timing(path):
    # Read worst and total slack by corner and check
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner"):
        fail(f"{path} has no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: cannot read '{line}'")
        corner, check, worst, total = fields
        try:
            figures[f"{check}_{corner}"] = (float(worst), float(total))
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    for key in ("setup_slow", "hold_slow", "setup_fast", "hold_fast"):
        if key not in figures:
            fail(f"{path} has no {key.replace('_', ' at ')} line")
    return figures


def count_router_markers(path):
    # Count the router's violation markers
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    return len(re.findall(r"^\s*violation type", text, re.MULTILINE))


def count_antennas(path):
    # Count nets that break an antenna rule
    if not path.is_file():
        fail(f"{path} is missing")
    return len(re.findall(r"^Net:", path.read_text(), re.MULTILINE))


def read_verdicts(path, prefix):
    # Collect the ok and MISSED lines of a flow report
    if not path.is_file():
        fail(f"{path} is missing")
    verdicts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+(?: \S+)*?)\s+(ok|MISSED)\b\s*(.*)$", line)
        if not match:
            continue
        name = re.sub(r"[^A-Za-z0-9]+", "_", match.group(1)).strip("_")
        verdicts[f"{prefix}_{name}"] = (match.group(2) == "ok", line.strip())
    if not verdicts:
        fail(f"{path} holds no verdict line")
    return verdicts


def read_pending(path):
    # Collect the project's own pending keys
    keys = {}
    if not path.is_file():
        return keys
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith("flow_"):
            keys[key] = line
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-dir", default="build/flow/eco")
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clock-stages", nargs="*", default=["cts", "final"])
    parser.add_argument("--utilization-stages", nargs="*", default=["scan", "place"])
    arguments = parser.parse_args()
    route_dir = Path(arguments.route_dir)

    print(f"check_flow: reading {route_dir}")
    timing = read_timing(route_dir / "timing.txt")
    markers = count_router_markers(route_dir / "drc.rpt")
    antennas = count_antennas(route_dir / "antenna.rpt")

    misses = {}
    for key, (worst, total) in timing.items():
        print(f"check_flow: {key.replace('_', ' at ')} worst {worst:.3f} ns, total {total:.3f} ns")
        if worst < 0:
            misses[f"flow_{key}"] = f"worst slack {worst:.3f} ns"
    print(f"check_flow: {markers} router violation markers, {antennas} antenna violations")
    if markers:
        misses["flow_router_drc"] = f"{markers} markers"
    if antennas:
        misses["flow_antenna"] = f"{antennas} nets"

    flow_dir = Path(arguments.flow_dir)
    reports = {}
    for stage in arguments.clock_stages:
        reports.update(read_verdicts(flow_dir / stage / "clock_report.txt", f"flow_clock_{stage}"))
    for stage in arguments.utilization_stages:
        reports.update(read_verdicts(flow_dir / stage / "utilization.txt", f"flow_utilization_{stage}"))
    for key, (ok, line) in reports.items():
        if not ok:
            misses[key] = line
    print(f"check_flow: {len(reports)} clock and utilization figures read")

    pending = read_pending(Path(arguments.pending))
    unlisted = [key for key in misses if key not in pending]
    stale = [key for key in pending if key not in misses]
    passed = len(timing) + 2 + len(reports) - len(misses)
    for key in sorted(misses):
        state = "listed as pending" if key in pending else "NOT LISTED"
        print(f"check_flow: miss {key}: {misses[key]} ({state})")
    for key in stale:
        print(f"check_flow: pending row {key} has nothing under it: remove it")
    print(f"check_flow: {passed} figures met, {len(misses)} missed")
    if unlisted or stale:
        fail("the routed design and the pending list disagree")
    print("check_flow: PASS")


if __name__ == "__main__":
    main()
