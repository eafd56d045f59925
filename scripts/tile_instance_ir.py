#!/usr/bin/env python3
"""Virus power and static IR of the tile, once for each tile instance's own activity."""

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = Path("designs/pxd_tile.json")
CONFIG = "signoff/pxd_tile.toml"
RAILS = ("VDD", "VSS")


def write_design(name, folder):
    design = json.loads(DESIGN.read_text())
    design["bench"]["instance"] = f"dut.{name}"
    path = folder / f"pxd_tile.{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    return path


def run_signoff(name, design, folder, cores, minutes):
    out = folder / name
    log = folder / f"{name}.log"
    command = ["signoff", "run", CONFIG, "--only", "power,ir", "-j", str(cores),
               "-D", f"tile_design={design}", "--out", str(out)]
    with log.open("w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            # the run's own session holds every tool it started
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return {"name": name, "code": None, "report": None, "log": log,
                    "problem": f"timed out after {minutes} minutes"}
    report = out / "report.json"
    if not report.exists():
        return {"name": name, "code": code, "report": None, "log": log,
                "problem": "no report.json"}
    return {"name": name, "code": code, "report": json.loads(report.read_text()), "log": log,
            "problem": None}


def number(value):
    if isinstance(value, (int, float)) and math.isfinite(value):
        return float(value)
    return None


def drop_pct(check, rail):
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            found = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if found:
                return number(float(found.group(1))), item
            return None, item
    return None, None


def summarize(run):
    row = {"instance": run["name"], "power_mw": None, "status": [], "problems": [], "lines": []}
    for rail in RAILS:
        row[rail] = None
    if run["problem"]:
        row["problems"].append(run["problem"])
    if run["code"] not in (0, None):
        row["problems"].append(f"signoff exited {run['code']}")
    report = run["report"]
    if report is None:
        row["status"] = ["no report"]
        return row

    checks = report.get("checks", {})
    for check_name in ("power", "ir"):
        check = checks.get(check_name)
        if check is None:
            row["status"].append(f"{check_name} not run")
            row["problems"].append(f"{check_name} was not run")
            continue
        row["status"].append(f"{check_name} {check.get('status', 'unknown')}")
        if check.get("status") != "pass":
            row["problems"].append(f"{check_name} {check.get('status', 'unknown')}")
        for item in check.get("items", []):
            row["lines"].append(f"{check_name} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            row["lines"].append(f"{check_name} note: {note}")

    power = checks.get("power", {}).get("figures", {}).get("power_mw", {})
    row["power_mw"] = number(power.get("value")) if isinstance(power, dict) else None
    if row["power_mw"] is None:
        row["problems"].append("no power_mw")
    for rail in RAILS:
        row[rail], _ = drop_pct(checks.get("ir", {}), rail)
        if row[rail] is None:
            row["problems"].append(f"no drop on {rail}")

    if all(status.endswith(" pass") for status in row["status"]) and not row["problems"]:
        row["status"] = ["pass"]
    return row


def cell(value):
    return "missing" if value is None else f"{value:.3f}"


def table(rows):
    header = ["instance", "virus power (mW)", "VDD drop (%)", "VSS drop (%)", "status"]
    body = [[row["instance"], cell(row["power_mw"]), cell(row["VDD"]), cell(row["VSS"]),
             ", ".join(row["status"])] for row in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", nargs="*", default=[f"u_tile_{index}" for index in range(8)],
                        help="tile instances under the bench's dut (default u_tile_0 to u_tile_7)")
    parser.add_argument("--parallel", type=int, default=2, help="signoff runs at once")
    parser.add_argument("--cores", type=int, default=3, help="cores for each run")
    parser.add_argument("--minutes", type=float, default=20, help="time-out of each run")
    parser.add_argument("--out", type=Path, default=Path("build/instance_ir"))
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    designs = {name: write_design(name, options.out) for name in options.instances}

    with ThreadPoolExecutor(max_workers=options.parallel) as pool:
        runs = list(pool.map(lambda name: run_signoff(name, designs[name], options.out,
                                                      options.cores, options.minutes),
                             options.instances))
    rows = [summarize(run) for run in runs]

    text = table(rows)
    (options.out / "table.rst").write_text(text)
    print(text, end="")

    failed = [row for row in rows if row["problems"]]
    for row in rows:
        for line in row["lines"]:
            if row["problems"] or "drop/" in line or "total" in line:
                print(f"{row['instance']}  {line}")
    for row in failed:
        print(f"FAIL {row['instance']}: {'; '.join(row['problems'])} (see {options.out / row['instance']}.log)")

    known = [row for row in rows if row["VDD"] is not None and row["VSS"] is not None]
    if known:
        worst = max(known, key=lambda row: max(row["VDD"], row["VSS"]))
        print(f"worst drop {max(worst['VDD'], worst['VSS']):.3f} % in {worst['instance']}")
    if failed:
        sys.exit(1)
    print(f"PASS {len(rows)} tile instances")


if __name__ == "__main__":
    main()
