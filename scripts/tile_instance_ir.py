#!/usr/bin/env python3
"""Power and static IR of the tile, once for each tile instance's own activity."""

import argparse
import csv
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


def run_signoff(name, design, folder, power_run, cores, minutes):
    out = folder / name
    log = folder / f"{name}.log"
    command = ["signoff", "run", CONFIG, "--only", "power,ir", "-j", str(cores),
               "-D", f"tile_design={design}", "-D", f"power_run={power_run}", "--out", str(out)]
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
            "out": out, "problem": None}


def read_run(name, folder):
    out = folder / name
    report = out / "report.json"
    if not report.exists():
        return {"name": name, "code": None, "report": None, "log": folder / f"{name}.log",
                "problem": "no report.json"}
    return {"name": name, "code": 0, "report": json.loads(report.read_text()),
            "log": folder / f"{name}.log", "out": out, "problem": None}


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


def supply_volts(folder):
    log = folder / "VDD.log"
    if log.exists():
        found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
        if found:
            return number(float(found.group(1)))
    return None


# Combinational cells are anonymous after flat synthesis, so the scatter is
# represented by what keeps its name: registers, clock gates and the clock
# buffers that drive them.
def scatter_drop(folder, rail, volts):
    table = folder / f"{rail}.voltage.csv"
    if volts is None or not table.exists():
        return None, 0
    worst, cells = None, 0
    with table.open() as stream:
        for row in csv.DictReader(stream):
            if "u_scatter" not in row["Instance"]:
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            cells += 1
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        return None, 0
    return 100.0 * worst / volts, cells


def summarize(run):
    row = {"instance": run["name"], "power_mw": None, "status": [], "problems": [], "lines": []}
    for rail in RAILS:
        row[rail] = None
        row[f"scatter_{rail}"] = None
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
    volts = supply_volts(run["out"] / "ir")
    row["volts"] = volts
    for rail in RAILS:
        row[rail], _ = drop_pct(checks.get("ir", {}), rail)
        if row[rail] is None:
            row["problems"].append(f"no drop on {rail}")
        row[f"scatter_{rail}"], row[f"scatter_cells_{rail}"] = scatter_drop(run["out"] / "ir", rail, volts)
        if row[f"scatter_{rail}"] is None:
            row["problems"].append(f"no scatter drop on {rail}")

    if all(status.endswith(" pass") for status in row["status"]) and not row["problems"]:
        row["status"] = ["pass"]
    return row


def cell(value):
    return "missing" if value is None else f"{value:.3f}"


def table(rows, power_run):
    header = ["instance", f"{power_run} power (mW)", "VDD drop (%)", "VSS drop (%)",
              "scatter VDD (%)", "scatter VSS (%)", "status"]
    body = [[row["instance"], cell(row["power_mw"]), cell(row["VDD"]), cell(row["VSS"]),
             cell(row["scatter_VDD"]), cell(row["scatter_VSS"]), ", ".join(row["status"])]
            for row in rows]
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
    parser.add_argument("--run", default="virus", help="bench run that gives the activity (virus or workload)")
    parser.add_argument("--parallel", type=int, default=2, help="signoff runs at once")
    parser.add_argument("--cores", type=int, default=3, help="cores for each run")
    parser.add_argument("--minutes", type=float, default=20, help="time-out of each run")
    parser.add_argument("--reuse", action="store_true", help="read the runs already in the folder")
    parser.add_argument("--out", type=Path, help="default build/instance_ir, or build/instance_ir_RUN other than the virus")
    options = parser.parse_args()
    if options.out is None:
        options.out = Path("build/instance_ir" if options.run == "virus" else f"build/instance_ir_{options.run}")

    options.out.mkdir(parents=True, exist_ok=True)
    designs = {name: write_design(name, options.out) for name in options.instances}

    if options.reuse:
        runs = [read_run(name, options.out) for name in options.instances]
    else:
        with ThreadPoolExecutor(max_workers=options.parallel) as pool:
            runs = list(pool.map(lambda name: run_signoff(name, designs[name], options.out, options.run,
                                                          options.cores, options.minutes),
                                 options.instances))
    rows = [summarize(run) for run in runs]

    text = table(rows, options.run)
    (options.out / "table.rst").write_text(text)
    figures = {"run": options.run, "folder": str(options.out),
               "instances": [{key: row.get(key) for key in
                              ("instance", "power_mw", "volts", "VDD", "VSS", "scatter_VDD", "scatter_VSS",
                               "scatter_cells_VDD", "scatter_cells_VSS", "problems")} for row in rows]}
    (options.out / "table.json").write_text(json.dumps(figures, indent=2) + "\n")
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
