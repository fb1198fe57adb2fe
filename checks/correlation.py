#!/usr/bin/env python3
# ============================================================================
# correlation.py : estimate against extraction and sign-off, three tables
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from signoff_figures import read_signoff

RC_TOLERANCE = 0.05
SLACK_WINDOW_PS = 150.0
SLACK_MATCH_PS = 30.0
SLACK_SHARE = 0.90
STAGES = ["synth", "floorplan", "place", "cts", "route", "eco"]
TABLES = ["rc", "slack", "stage"]


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, item, text):
        self.failures.append(f"{item}: {text}")


# ---------------------------------------------------------------------------
# (a) Wire values per layer
# ---------------------------------------------------------------------------

def layer_table(report, path):
    report.add("(a) Estimated wire values per layer against OpenRCX on the routed nets")
    report.add("")
    if not path.exists():
        report.fail("a", f"{path} is missing, so no layer was extracted")
        return
    report.add(f"{'Layer':<6} {'Length um':>10} {'R est':>8} {'R ext':>8} {'R dev':>7} "
               f"{'C est':>7} {'C ext':>7} {'C dev':>7} {'Coupling':>9}")
    vias = []
    judged = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 8:
            report.fail("a", f"{path}:{number}: unparsed line")
            continue
        name, estimated_r, estimated_c, count, length, resistance, capacitance, ground = words
        if estimated_r == "-":
            report.fail("a", f"{name} is routed but has no estimated value")
            continue
        if estimated_c == "-":
            vias.append((name, float(estimated_r), int(count), float(resistance)))
            continue
        length = float(length)
        if length == 0.0:
            report.add(f"{name:<6} {'no wire':>10}")
            continue
        judged += 1
        # ohm and fF over the wire, against kohm/um and fF/um
        extracted_r = float(resistance) / length / 1000.0
        extracted_c = float(capacitance) / length
        deviation_r = float(estimated_r) / extracted_r - 1.0
        deviation_c = float(estimated_c) / extracted_c - 1.0
        coupling = 1.0 - float(ground) / float(capacitance)
        report.add(f"{name:<6} {length:>10.0f} {float(estimated_r) * 1000:>8.2f} {extracted_r * 1000:>8.2f} "
                   f"{deviation_r:>+7.1%} {float(estimated_c):>7.4f} {extracted_c:>7.4f} {deviation_c:>+7.1%} "
                   f"{coupling:>9.1%}")
        if abs(deviation_r) > RC_TOLERANCE:
            report.fail("a", f"{name} resistance off by {deviation_r:+.1%}")
        if abs(deviation_c) > RC_TOLERANCE:
            report.fail("a", f"{name} capacitance off by {deviation_c:+.1%}")
    if judged == 0:
        report.fail("a", "no layer carries routed wire")
    report.add("")
    report.add("R in ohm/um, C in fF/um with coupling, deviation of the estimate from the extraction.")
    report.add("Coupling is the share of the extracted C that couples to other signal nets; it follows")
    report.add("how densely the router packs the layer, so the estimate holds for the outline it was")
    report.add("calibrated on.")
    report.add("")
    if vias:
        report.add("Vias, not judged (the extraction keeps only some cuts as segments of their own):")
        report.add(f"{'Via':<6} {'Segments':>10} {'R est':>8} {'R ext':>8}")
        for name, estimated, count, resistance in vias:
            mean = f"{resistance / count:.2f}" if count else "-"
            report.add(f"{name:<6} {count:>10d} {estimated * 1000:>8.2f} {mean:>8}")
        report.add("R in ohm a via.")
        report.add("")


# ---------------------------------------------------------------------------
# (b) Global-route slack against extracted slack
# ---------------------------------------------------------------------------

def slack_table(report, path):
    report.add(f"(b) Global-route against extracted setup slack, endpoints within {SLACK_WINDOW_PS:.0f} ps of failing")
    report.add("")
    if not path.exists():
        report.fail("b", f"{path} is missing, so no global-route slack was compared")
        return
    differences = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            report.fail("b", f"{path}:{number}: unparsed line")
            return
        global_slack, extracted_slack = float(words[1]), float(words[2])
        if extracted_slack < SLACK_WINDOW_PS:
            differences.append((global_slack - extracted_slack, words[0]))
    if not differences:
        report.fail("b", f"no endpoint within {SLACK_WINDOW_PS:.0f} ps of failing, so nothing to compare")
        return
    matched = sum(1 for difference, _ in differences if abs(difference) <= SLACK_MATCH_PS)
    share = matched / len(differences)
    mean = sum(difference for difference, _ in differences) / len(differences)
    worst, worst_pin = max(differences, key=lambda item: abs(item[0]))
    report.add(f"{'Endpoints':<34} {len(differences):>10d}")
    report.add(f"{'Within ' + f'{SLACK_MATCH_PS:.0f}' + ' ps of extracted slack':<34} {matched:>10d} ({share:.1%})")
    report.add(f"{'Mean difference (ps)':<34} {mean:>+10.1f}")
    report.add(f"{'Largest difference (ps)':<34} {worst:>+10.1f} at {worst_pin}")
    report.add("")
    report.add("Difference is global-route slack less extracted slack, on the routed netlist.")
    report.add("")
    if share < SLACK_SHARE:
        report.fail("b", f"{share:.1%} of endpoints within {SLACK_MATCH_PS:.0f} ps, under {SLACK_SHARE:.0%}")


# ---------------------------------------------------------------------------
# (c) Stage slack against the signed-off figure
# ---------------------------------------------------------------------------

def read_margins(path):
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+margin_(\w+)\s+(-?\d+(?:\.\d+)?)", text)
        if not match:
            print(f"correlation: FAIL {path}:{number}: unparsed line")
            sys.exit(1)
        margins[match.group(1)] = float(match.group(2))
    return margins


def stage_table(report, folder, margins, signoff):
    report.add("(c) Setup WNS of each stage against the signed-off figure, func at SS")
    report.add("")
    signed = None
    if not signoff or not Path(signoff).exists():
        report.fail("c", "no sign-off report, so no signed-off figure")
    else:
        figures, changed = read_signoff(signoff)
        changed = [name for name in changed if name.endswith((".def", ".sdc"))]
        value = figures.get("setup_slack_func_SS_ns")
        if changed:
            report.fail("c", f"{signoff} timed another layout: {' '.join(changed)} changed since")
        if not isinstance(value, (int, float)):
            report.fail("c", f"{signoff} holds no setup_slack_func_SS_ns")
        else:
            signed = value * 1000.0
    report.add(f"Signed-off setup WNS: {signed:.1f} ps ({signoff})" if signed is not None
               else "Signed-off setup WNS: none")
    report.add("")
    report.add(f"{'Stage':<10} {'WNS ps':>8} {'Gap ps':>8} {'Margin ps':>10}  Result")
    eco_stage = any(Path("flow").glob("*_eco.tcl"))
    for stage in STAGES:
        margin = margins.get(stage)
        if margin is None:
            report.fail("c", f"no margin for the {stage} stage")
            continue
        path = Path(folder) / f"stage_{stage}.txt"
        if stage == "eco" and not eco_stage and not path.exists():
            report.add(f"{stage:<10} {'-':>8} {'-':>8} {margin:>10.0f}  no ECO stage in the flow")
            continue
        if not path.exists():
            report.fail("c", f"{path} is missing, so the {stage} stage was not timed")
            report.add(f"{stage:<10} {'-':>8} {'-':>8} {margin:>10.0f}  not timed")
            continue
        words = path.read_text().split()
        if len(words) != 2 or words[0] != stage:
            report.fail("c", f"unparsed result in {path}")
            continue
        wns = float(words[1])
        if signed is None:
            report.add(f"{stage:<10} {wns:>8.1f} {'-':>8} {margin:>10.0f}  no signed-off figure")
            continue
        gap = wns - signed
        result = "within" if abs(gap) <= margin else "outside"
        report.add(f"{stage:<10} {wns:>8.1f} {gap:>+8.1f} {margin:>10.0f}  {result}")
        if abs(gap) > margin:
            report.fail("c", f"{stage} WNS {wns:.1f} ps is {gap:+.1f} ps from the signed-off {signed:.1f} ps, "
                             f"beyond its margin of {margin:.0f} ps")
    report.add("")
    report.add("Synthesis and floorplan are timed without wires, placement and the tree on placement")
    report.add("estimates, routing on its extraction. Clocks are propagated from the tree on.")
    report.add("")


# Run records under runs/ are written by the runs themselves and build
# nothing, so they leave the commit clean. A speed grade runs in a source
# tree of its own, and SOURCE_ROOT names the checkout that it came from.
def built_commit():
    root = os.environ.get("SOURCE_ROOT") or None
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True, cwd=root).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!runs"], capture_output=True,
                                 text=True, check=True, cwd=root).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"correlation: FAIL git could not name the commit: {error}")
        sys.exit(1)
    return commit + ("-dirty" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Correlation tables of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="folder of the check's results")
    parser.add_argument("--margins", required=True, help="the flow's margins.tcl")
    parser.add_argument("--signoff", help="the level's sign-off report.json")
    parser.add_argument("--tables", nargs="+", choices=TABLES, default=TABLES, help="tables made, default all")
    parser.add_argument("--out", required=True, help="tables written here")
    args = parser.parse_args()

    results = Path(args.results)
    report = Report()
    report.add(f"Correlation of {args.level}")
    report.add("")
    report.add(f"Generated by checks/correlation.py on the layouts of commit {built_commit()},")
    report.add(f"with the sign-off report {args.signoff}.")
    report.add("")
    left_out = [table for table in TABLES if table not in args.tables]
    if left_out:
        report.add(f"Tables left out on request: {' '.join(left_out)}.")
        report.add("")
    if "rc" in args.tables:
        layer_table(report, results / "layer_rc.txt")
    if "slack" in args.tables:
        slack_table(report, results / "endpoints.txt")
    if "stage" in args.tables:
        stage_table(report, results, read_margins(Path(args.margins)), args.signoff)

    text = "\n".join(report.lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    for failure in report.failures:
        print(f"correlation: FAIL {failure}")
    if report.failures:
        sys.exit(1)
    print(f"correlation: PASS {args.level}" + (f", without {' '.join(left_out)}" if left_out else ""))


if __name__ == "__main__":
    main()
