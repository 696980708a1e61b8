#!/usr/bin/env python3
"""Writes the summary of a sign-off run and the project's own checks.

Usage: summary.py REPORT_JSON OWN_CHECKS OUTPUT
OWN_CHECKS holds one line per check: its name, then pass or FAIL.
"""
import json
import subprocess
import sys

FIGURES = [
    ("setup_slack_ns", "Worst setup slack, every mode and corner", "ns"),
    ("hold_slack_ns", "Worst hold slack, every mode and corner", "ns"),
    ("clock_latency_ns", "Clock insertion delay", "ns"),
    ("clock_skew_ns", "Clock skew", "ns"),
    ("port_skew_ns", "Port registers from the mean arrival", "ns"),
    ("clock_slew_ps", "Clock slew at the registers (TT)", "ps"),
    ("utilisation_pct", "Utilization (cells, taps, RAMs over the core)", "%"),
    ("die_area_um2", "Die area", "um2"),
    ("die_width_um", "Die width", "um"),
    ("die_height_um", "Die height", "um"),
    ("cell_area_um2", "Standard-cell area", "um2"),
    ("placed_cells", "Placed cells", ""),
    ("ir_drop_pct", "Static IR drop, worst rail", "%"),
    ("power_mw", "Power on the workload", "mW"),
    ("router_violations", "Router violations", ""),
    ("bench_events_per_kcycle", "Workload throughput", "events/kcycle"),
]


def main():
    report_path, own_path, output = sys.argv[1:4]
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    own = [line.rsplit(None, 1) for line in open(own_path).read().splitlines() if line.strip()]

    lines = ["Sign-off summary", "================", ""]
    lines.append(f"Commit {commit}{' with uncommitted changes' if dirty else ''}. Verdict: {report.get('verdict')}.")
    lines += ["", "Checks", "------", ""]
    for name, check in report.get("checks", {}).items():
        failing = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        detail = f" ({', '.join(failing[:6])})" if failing else ""
        lines.append(f"* {name}: {check.get('status')}{detail}")
    if report.get("not_run"):
        lines.append(f"* not run: {', '.join(report['not_run'])}")
    lines += ["", "Figures", "-------", ""]
    for key, label, unit in FIGURES:
        value = figures.get(key)
        shown = "missing" if value is None else (f"{value:.4g} {unit}".strip() if isinstance(value, float) else f"{value} {unit}".strip())
        lines.append(f"* {label} (``{key}``): {shown}")
    lines += ["", "The project's own checks", "------------------------", ""]
    for name, verdict in own:
        lines.append(f"* {name}: {verdict}")
    open(output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [name for name, verdict in own if verdict != "pass"]
    sys.exit(1 if failed or report.get("verdict") == "FAIL" else 0)


if __name__ == "__main__":
    main()
