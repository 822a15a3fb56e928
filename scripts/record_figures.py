#!/usr/bin/env python3
"""Writes runs/signoff.csv, the main figures of a whole sign-off run, from that run's report.json.

The sign-off's 'record' check compares each later run's figures with this file. Usage:
    scripts/record_figures.py [build/signoff/full/report.json] [runs/signoff.csv]
A figure missing from the report stops the script: nothing is written then.
"""
import csv
import json
import sys

FIGURES = [
    "bench_deep_miss_cycles_per_check", "bench_deepest_tree_level_order_miss_cycles_per_check",
    "bench_deepest_tree_miss_cycles_per_check", "bench_hit_cycles_per_check", "bench_hit_latency_cycles",
    "bench_level_order_miss_cycles_per_check", "bench_miss_cycles_per_check", "bench_miss_latency_cycles",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns",
    "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints",
    "wire_length_um",
]


def main():
    report = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/report.json"
    out = sys.argv[2] if len(sys.argv) > 2 else "runs/signoff.csv"
    with open(report) as handle:
        data = json.load(handle)
    if data.get("not_run"):
        sys.exit(f"record_figures: {report} is from a run that left checks out: {data['not_run']}")
    figures = data["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"record_figures: {report} has no {', '.join(missing)}")
    rows = []
    for name in FIGURES:
        value = figures[name]
        text = f"{value:g}" if isinstance(value, float) and value != int(value) or abs(value) < 1 else f"{value:.6g}"
        rows.append([data["name"], name, text])
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record_figures: {len(rows)} figures of {data['name']} ({data['verdict']}) written to {out}")


if __name__ == "__main__":
    main()
