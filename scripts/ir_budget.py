#!/usr/bin/env python3
"""Static IR of the tile in place and of the top, added per rail and held against the limit at 1.25 times the virus current."""

import argparse
import json
import sys
from pathlib import Path

from tile_instance_ir import drop_pct

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
CURRENT_SCALE = 1.25


def worst_instance(folder, rail, run, problems):
    table = folder / "table.json"
    if not table.exists():
        problems.append(f"no {table}")
        return None
    figures = json.loads(table.read_text())
    if figures.get("run") != run:
        problems.append(f"{table} holds the {figures.get('run')} run, not the {run}")
        return None
    known = [row for row in figures["instances"] if row.get(rail) is not None]
    missing = [row["instance"] for row in figures["instances"] if row.get(rail) is None]
    if missing or not known:
        problems.append(f"no {rail} drop for {', '.join(missing) or 'any instance'} in {table}")
        return None
    row = max(known, key=lambda row: row[rail])
    return {"value": row[rail], "run": figures["run"], "instance": row["instance"],
            "file": str(folder / row["instance"] / "report.json")}


def top_drop(folder, rail, problems):
    path = folder / "report.json"
    if not path.exists():
        problems.append(f"no {path}")
        return None
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    value = drop_pct(check, rail)[0] if check else None
    if value is None:
        problems.append(f"no drop/{rail} in the ir check of {path}")
        return None
    return {"value": value, "run": "virus", "instance": "pxd_top", "file": str(path)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--virus", type=Path, default=Path("build/instance_ir"),
                        help="per-instance tile runs under the virus")
    parser.add_argument("--workload", type=Path, default=Path("build/instance_ir_workload"),
                        help="per-instance tile runs under the sustained workload")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pxd_top"), help="the top's whole sign-off")
    parser.add_argument("--run-name", default="", help="name of the run that made the figures, for the table")
    parser.add_argument("--top-run-name", help="name of the run of the top's sign-off, if another")
    parser.add_argument("--workload-run-name", help="name of the run of the tile under the workload, if another")
    parser.add_argument("--out", type=Path, default=Path("build/ir_budget"))
    options = parser.parse_args()

    problems, rows = [], []
    for rail in RAILS:
        virus = worst_instance(options.virus, rail, "virus", problems)
        workload = worst_instance(options.workload, rail, "workload", problems)
        top = top_drop(options.top, rail, problems)
        if None in (virus, workload, top):
            continue
        # The virus sets the current, but the workload draws more in the
        # scatter and the clock tree, so the larger drop of the two is held.
        tile = workload if workload["value"] > virus["value"] else virus
        total = tile["value"] + top["value"]
        scaled = CURRENT_SCALE * total
        rows.append({"rail": rail, "tile": tile, "tile_virus": virus, "tile_workload": workload, "top": top,
                     "sum_pct": total, "scaled_pct": scaled, "limit_pct": LIMIT_PCT,
                     "margin_pct": LIMIT_PCT - scaled, "pass": scaled <= LIMIT_PCT})

    top_run = options.run_name if options.top_run_name is None else options.top_run_name
    workload_run = options.run_name if options.workload_run_name is None else options.workload_run_name
    runs = {name: f" (run ``{run}``)" if run else ""
            for name, run in (("virus", options.run_name), ("workload", workload_run), ("top", top_run))}
    header = ["rail", "tile in place (%)", "top (%)", "sum at virus current (%)",
              f"sum at {CURRENT_SCALE} times (%)", "limit (%)", "margin (%)", "result"]
    body = [[row["rail"], f"{row['tile']['value']:.3f}", f"{row['top']['value']:.3f}", f"{row['sum_pct']:.3f}",
             f"{row['scaled_pct']:.3f}", f"{LIMIT_PCT:.1f}", f"{row['margin_pct']:.3f}",
             "pass" if row["pass"] else "FAIL"] for row in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines += [rule, ""]
    for row in rows:
        for label, figure in (("tile", row["tile"]), ("top", row["top"])):
            run = runs["top" if label == "top" else figure["run"]]
            lines.append(f"- {row['rail']} {label}: {figure['value']:.3f}% under the {figure['run']}, "
                         f"{figure['instance']}, {figure['file']}{run}")
        other = row["tile_workload"] if row["tile"] is row["tile_virus"] else row["tile_virus"]
        lines.append(f"- {row['rail']} tile under the {other['run']}: {other['value']:.3f}%, "
                     f"{other['instance']}, {other['file']}{runs[other['run']]}")
    lines += ["",
              "Static drop is linear in the load current, since the grid is a resistive network fed from "
              "ideal sources at fixed voltages, so the figures at 1.25 times the current are the analysed "
              "ones multiplied by 1.25. The tile figure is the larger of the worst instance under the virus "
              "and under the sustained workload. The sum adds the worst drop inside any tile to the worst "
              "drop anywhere in the top, so it bounds the drop at every cell of both levels."]
    text = "\n".join(lines) + "\n"

    # excerpt for the integration notes
    excerpt = [".. list-table::", "   :header-rows: 1", ""]
    for line in [[text[:1].upper() + text[1:] for text in header]] + body:
        excerpt.append(f"   * - {line[0]}")
        excerpt += [f"     - {value}" for value in line[1:]]

    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "ir_budget.rst").write_text(text)
    (options.out / "ir_budget.excerpt.rst").write_text("\n".join(excerpt) + "\n")
    (options.out / "ir_budget.json").write_text(json.dumps({"run": options.run_name, "top_run": top_run, "workload_run": workload_run, "rows": rows,
                                                            "problems": problems}, indent=2) + "\n")
    print(text, end="")

    for problem in problems:
        print(f"FAIL {problem}")
    over = [row["rail"] for row in rows if not row["pass"]]
    if over:
        print(f"FAIL over {LIMIT_PCT}% at {CURRENT_SCALE} times the virus current on {', '.join(over)}")
    if problems or over:
        sys.exit(1)
    print(f"PASS both rails within {LIMIT_PCT}% at {CURRENT_SCALE} times the virus current")


if __name__ == "__main__":
    main()
