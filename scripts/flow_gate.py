#!/usr/bin/env python3
"""Fails a layout run whose route and final stages left a fault in their own logs and reports."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# MESSAGES
UNMATCHED = re.compile(r"\[WARNING STA-(0349|0363|0471)\]|not found\.|does nothing: one of its lists is empty")
UNCONSTRAINED = re.compile(r"(\d+) unconstrained endpoints?", re.IGNORECASE)
MACRO = re.compile(r"\[(ERROR|WARNING) (DPL|MPL)-\d+\].*|macro\S*.*\b(overlap|illegal|not legal|unplaced|off the grid)",
                   re.IGNORECASE)
SUPPLY = re.compile(r"\[WARNING ODB-0378\]|\[(ERROR|WARNING) PSM-\d+\]|unconnected.*\b(VDD|VSS)\b|\b(VDD|VSS)\b.*unconnected",
                    re.IGNORECASE)
UNROUTED = re.compile(r"\b([1-9]\d*) (unrouted|open) nets?|\bnet \S+ (is )?(unrouted|not routed)", re.IGNORECASE)
VIOLATIONS = re.compile(r"Number of violations = (\d+)")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
WNS = re.compile(r"^(\S+)\s+(\S+)\s+setup wns\s+(-?[\d.]+) ps.*hold wns\s+(-?[\d.]+) ps")


def read(path, faults):
    if not path.is_file():
        faults.append(f"missing: {path}")
        return []
    return path.read_text(errors="replace").splitlines()


def grep(lines, pattern, name):
    return [f"{name}: {line.strip()[:160]}" for line in lines if pattern.search(line)]


def pending_rows(path):
    if not path.is_file():
        return []
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def slack_pending(rows, top, key):
    for row in rows:
        parts = row.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(top, parts[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(key, parts[2]):
            return row
    return None


def unread_inputs(config):
    """Inputs that the sign-off configuration allows to be read by nothing: they have no path to constrain."""
    if config is None:
        return set()
    names = set()
    for entry in tomllib.loads(config.read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def unconstrained(lines, allowed):
    """Counts from check_setup's summary, less the listed pins that are allowed to be unread."""
    counts = []
    listed = [line.strip() for line in lines if line.startswith("  ") and line.strip()]
    for line in lines:
        match = UNCONSTRAINED.search(line)
        if match:
            counts.append(int(match.group(1)) - sum(1 for name in listed if name in allowed))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--top", default="lnk_port")
    parser.add_argument("--config", type=Path, default=None, help="sign-off configuration with the allowed unread inputs")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--repair-stage", default="eco", help="the stage that repairs and reroutes last (repair for the busy-limit ECO)")
    args = parser.parse_args()
    flow = args.flow_dir
    modes = args.modes.split()
    faults = []

    # LOGS
    route_log = read(flow / "route.log", faults)
    # The ECO stage reroutes last, so its log and report are held to the same rules.
    repair = args.repair_stage
    eco_log = read(flow / f"{repair}.log", faults)
    final_logs = {mode: read(flow / f"final_{mode}.log", faults) for mode in modes}
    logs = {"route.log": route_log, f"{repair}.log": eco_log}
    logs.update({f"final_{mode}.log": lines for mode, lines in final_logs.items()})

    # CONSTRAINTS
    for name, lines in logs.items():
        faults += [f"constraint matches nothing: {line}" for line in grep(lines, UNMATCHED, name)[:5]]

    checked = False
    for mode in modes:
        report = flow / "final" / f"{mode}_checks.rpt"
        lines = report.read_text(errors="replace").splitlines() if report.is_file() else []
        counts = unconstrained(lines, unread_inputs(args.config))
        checked = checked or report.is_file()
        if any(counts):
            faults.append(f"unconstrained endpoints in mode {mode}: {max(counts)}")
    if not checked:
        faults.append("unconstrained endpoints: the final stage wrote no final/MODE_checks.rpt")

    # PLACEMENT AND SUPPLIES
    for name, lines in logs.items():
        faults += [f"illegal macro or placement: {line}" for line in grep(lines, MACRO, name)[:5]]
        faults += [f"supply not connected: {line}" for line in grep(lines, SUPPLY, name)[:5]]
    grid_faults = sorted((flow / "route").glob("power_grid*.rpt"))
    faults += [f"supply not connected: {path}" for path in grid_faults if path.stat().st_size]

    # ROUTING
    for name, lines, folder in (("route.log", route_log, "route"), (f"{repair}.log", eco_log, repair)):
        faults += [f"unrouted net: {line}" for line in grep(lines, UNROUTED, name)[:5]]
        counts = [int(match.group(1)) for line in lines for match in [VIOLATIONS.search(line)] if match]
        if not counts:
            faults.append(f"router: no violation count in {name}")
        elif counts[-1]:
            faults.append(f"router: {counts[-1]} DRC violations after the last iteration of {name}")
        drc = flow / folder / "drc.rpt"
        if drc.is_file() and drc.stat().st_size:
            faults.append(f"router: {drc} is not empty")

    # SLACK
    rows = pending_rows(args.pending)
    for mode in modes:
        for line in read(flow / "final" / f"summary_{mode}.rpt", faults):
            match = WNS.match(line)
            if not match:
                continue
            corner = match.group(2)
            for kind, value in (("setup", float(match.group(3))), ("hold", float(match.group(4)))):
                if value >= 0:
                    continue
                # the sign-off command's name of the same item, for example setup/func/SS
                key = f"{kind}/{mode}/{CORNER_NAMES.get(corner, corner)}"
                row = slack_pending(rows, args.top, key)
                if row:
                    print(f"pending ({row}): {kind} wns {value} ps in mode {mode} at {corner}")
                else:
                    faults.append(f"negative slack: {kind} wns {value} ps in mode {mode} at {corner}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flow gate: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) in {flow}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
