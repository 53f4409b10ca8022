#!/usr/bin/env python3
"""Prints the figures of the three revisions side by side, as a Markdown
table, from one 'make signoff' run: each sign-off report and each
revision's own-check log that scripts/signoff_all.sh wrote.

    python3 scripts/release_table.py [BUILD]     (default: build)

Every figure comes from a file of the run; a file, check or figure that is
missing makes the script fail, so that no cell of the table is left to
guesswork.
"""
import json
import re
import sys
from pathlib import Path

build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
signoff = build / "signoff"
# label, sign-off folder, flow run, own-check part of scripts/signoff_all.sh
revisions = [("base", "full", "base", "base_checks"), ("ECO 1", "eco1", "eco1", "eco1_checks"),
             ("ECO 2", "eco2", "eco2", "eco2_checks")]


def fail(text):
    sys.exit(f"release_table: {text}")


def report(folder):
    path = signoff / folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def figure(rep, name):
    for check in rep["checks"].values():
        if name in check.get("figures", {}):
            return check["figures"][name]["value"]
    fail(f"{rep['name']}: no figure {name}")


def status(rep, check):
    if check not in rep["checks"]:
        fail(f"{rep['name']}: no check {check}")
    return rep["checks"][check]["status"]


def own_line(log, pattern):
    text = log.read_text() if log.is_file() else fail(f"{log} is missing")
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"{log}: no line matching {pattern!r}")
    return found


def ps(ns):
    return f"{ns * 1000:+.1f}"


rows = []
columns = []
for label, folder, run, checks in revisions:
    rep = report(folder)
    part = signoff / f"part_{checks}.log"
    rc = signoff / f"part_{checks}.rc"
    if not rc.is_file():
        fail(f"{rc} is missing: the own checks of {label} did not run")
    own = build / "backflow" / run
    col = {}
    # An own check that failed is shown as failed, never left out
    part_text = part.read_text() if part.is_file() else fail(f"{part} is missing")
    own_failed = re.findall(r"^FAIL (.+?):", part_text, re.M)
    if rc.read_text().strip() != "0" and not own_failed:
        fail(f"{rc}: the own checks of {label} failed without a FAIL line")
    col["own"] = "all pass" if not own_failed else "failed: " + ", ".join(own_failed)
    col["verdict"] = "SIGNOFF " + rep["verdict"] + (" (--release)" if rep.get("release") else "")
    failed = [c for c, v in rep["checks"].items() if v["status"] not in ("pass", "n/a")]
    col["checks"] = (f"{sum(v['status'] == 'pass' for v in rep['checks'].values())} passed, "
                     f"{sum(v['status'] == 'n/a' for v in rep['checks'].values())} N/A"
                     + (f", failed: {', '.join(failed)}" if failed else ""))
    col["setup"] = (f"{ps(figure(rep, 'setup_slack_func_SS_ns'))} SS, {ps(figure(rep, 'setup_slack_func_TT_ns'))} TT, "
                    f"{ps(figure(rep, 'setup_slack_func_FF_ns'))} FF")
    col["hold"] = (f"{ps(figure(rep, 'hold_slack_func_FF_ns'))} FF, {ps(figure(rep, 'hold_slack_func_TT_ns'))} TT, "
                   f"{ps(figure(rep, 'hold_slack_func_SS_ns'))} SS")
    col["shift"] = f"{ps(figure(rep, 'setup_slack_shift_SS_ns'))} setup SS, {ps(figure(rep, 'hold_slack_shift_FF_ns'))} hold FF"
    log = own / "clock_report_8_final.log"
    skew = own_line(log, r"^(PASS|FAIL) skew clk_core (ss|ff): ([\d.]+) ps")
    ports = own_line(log, r"^(PASS|FAIL) port_registers clk_core (ss|ff): \d+ registers, worst ([\d.]+) ps")
    if len(skew) != 2 or len(ports) != 2:
        fail(f"{log}: clock report lines missing")

    def by_corner(lines):
        found = {corner: value + (" (FAIL)" if verdict == "FAIL" else "") for verdict, corner, value in lines}
        return f"{found['ss']} SS, {found['ff']} FF"
    col["skew"] = by_corner(skew)
    col["ports"] = by_corner(ports)
    col["slew"] = f"{figure(rep, 'clock_slew_ps'):.1f}"
    col["latency"] = f"{figure(rep, 'clock_arrival_clk_core_func_SS_ns') * 1000:.1f} SS, {figure(rep, 'clock_arrival_clk_core_func_FF_ns') * 1000:.1f} FF"
    col["ir"] = f"{figure(rep, 'ir_drop_mv'):.2f} mV ({figure(rep, 'ir_drop_pct'):.2f}%)"
    col["power"] = (f"{figure(rep, 'power_mw'):.1f} mW ({figure(rep, 'macro_power_mw'):.1f} SRAMs, "
                    f"{figure(rep, 'clock_power_mw'):.1f} clock, {figure(rep, 'leakage_power_mw'):.1f} leakage)")
    col["cells"] = f"{figure(rep, 'synth_cells'):,} synthesized, {figure(rep, 'placed_cells'):,} placed"
    col["area"] = f"{figure(rep, 'die_area_um2'):,.0f} um2, {figure(rep, 'utilisation_pct'):.1f}%"
    col["layout"] = (f"routing {status(rep, 'routing')} ({figure(rep, 'router_violations')} markers), "
                     f"drc {status(rep, 'drc')} ({figure(rep, 'drc_violations')}), lvs {status(rep, 'lvs')}")
    slvt = own_line(own / "vt_share_8_final.log", r"^PASS slvt_share: ([\d.]+)% of (\d+)")
    col["slvt"] = f"{slvt[0][0]}% of {int(slvt[0][1]):,}"
    chains = own_line(own / "scan_shift_8_final" / "simulation.log", r"^PASS scan_shift: (\d+) chains")
    col["scan"] = f"{chains[0]} chains flush"
    m7 = own_line(part, r"^PASS m7_gds: (\d+) reserved tracks")
    col["m7"] = f"pass ({int(m7[0]):,} tracks)"
    xcheck = own_line(own / "reset_xcheck_final" / "simulation.log", r"^XCHECK PASS: (\d+) cycles")
    col["xcheck"] = f"pass ({xcheck[0]} cycles)"
    col["bench"] = (f"{figure(rep, 'bench_max_packed_line_cycles'):.0f} cycles a packed line, "
                    f"{figure(rep, 'bench_max_input_stall_cycles'):.0f} input stalls")
    col["coverage"] = f"{figure(rep, 'lines_percent'):.2f}% lines, {figure(rep, 'branches_percent'):.2f}% branches"
    col["mutants"] = f"{figure(rep, 'mutants_percent'):.0f}% of 30, {figure(rep, 'control_mutants_percent'):.0f}% of 20"
    if folder == "full":
        col["eco"] = "none"
    else:
        col["eco"] = (f"{figure(rep, 'cells_added')} added, {figure(rep, 'cells_moved')} moved, "
                      f"{figure(rep, 'cells_resized')} resized; {figure(rep, 'nets_rerouted')} nets rerouted")
    columns.append((label, col))

table = [
    ("Sign-off verdict", "SIGNOFF PASS", "verdict"),
    ("Sign-off checks", "all pass", "checks"),
    ("Change against the start (sign-off `frozen`)", "at most 300 added, 1,000 moved", "eco"),
    ("`clk_core` setup slack, func (ps)", ">= 0 at 943 ps", "setup"),
    ("Hold slack, func (ps)", ">= 0", "hold"),
    ("Shift mode (ps)", ">= 0", "shift"),
    ("`clk_core` skew, own check (ps)", "30", "skew"),
    ("Port registers from the mean, own check (ps)", "30", "ports"),
    ("Clock slew, TT (ps)", "60", "slew"),
    ("`clk_core` insertion, mean (ps)", "recorded", "latency"),
    ("Static IR drop, worst rail", "1.5%", "ir"),
    ("Power on the workload, SS", "recorded", "power"),
    ("Workload bench (worst run)", "at most 1,024 cycles, 0 stalls", "bench"),
    ("Bench coverage", "90%", "coverage"),
    ("Mutants caught", "85% of 30, 70% of 20", "mutants"),
    ("Cells", "about 48,000", "cells"),
    ("Die area, utilization", "52,150 to 52,160 um2", "area"),
    ("Routing, DRC, LVS", "clean", "layout"),
    ("SLVT share, own check", "at most 28%", "slvt"),
    ("Scan shift, own check", "9 chains", "scan"),
    ("Reserved M7 tracks, own check", "free", "m7"),
    ("Four-state reset check, own check", "no X", "xcheck"),
    ("Own final-layout checks", "all pass", "own"),
]
print("| Target | Limit | " + " | ".join(label for label, _ in columns) + " |")
print("|---|---|" + "---|" * len(columns))
for title, limit, key in table:
    print(f"| {title} | {limit} | " + " | ".join(col[key] for _, col in columns) + " |")
