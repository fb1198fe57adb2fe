#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : flat slack beside the sign-off figures
# ============================================================================

import argparse
import sys
from pathlib import Path

from signoff_figures import read_signoff

SCENES = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]


def fail(text):
    print(f"flat_timing: FAIL {text}")
    sys.exit(1)


def read_scene(folder, mode, corner):
    path = Path(folder) / f"flat_{mode}_{corner}.txt"
    if not path.exists():
        fail(f"{path} is missing, so {mode} at {corner} was not timed")
    words = path.read_text().split()
    if len(words) != 6 or words[:2] != [mode, corner]:
        fail(f"unparsed result in {path}")
    try:
        return [float(word) for word in words[2:]]
    except ValueError:
        fail(f"unparsed result in {path}")


# Sign-off figures are in ns. They count only when the sign-off read the
# layout and constraints that were timed here.
def signoff_note(report):
    if not report or not Path(report).exists():
        return {}, f"No sign-off report at {report} to compare with."
    figures, changed = read_signoff(report)
    note = f"Sign-off figures from {report}"
    if changed:
        note += f", whose inputs have changed since: {' '.join(changed)}"
    return figures, note + "."


def main():
    parser = argparse.ArgumentParser(description="Flat slack of one level in every mode and corner.")
    parser.add_argument("--results", required=True, help="folder of the flat_MODE_CORNER.txt results")
    parser.add_argument("--signoff", help="the level's sign-off report.json")
    parser.add_argument("--out", required=True, help="table written here")
    args = parser.parse_args()

    figures, note = signoff_note(args.signoff)

    lines = [f"Flat slack in ps, with both levels' extracted parasitics. {note}", ""]
    lines.append(f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>10} {'Hold WNS':>9} "
                 f"{'Hold TNS':>9} {'Sign-off setup':>15} {'Sign-off hold':>14}")
    failures = []
    for mode, corner in SCENES:
        setup_wns, setup_tns, hold_wns, hold_tns = read_scene(args.results, mode, corner)
        signed = []
        for kind in ("setup", "hold"):
            value = figures.get(f"{kind}_slack_{mode}_{corner.upper()}_ns")
            signed.append(f"{value * 1000:.1f}" if isinstance(value, (int, float)) else "-")
        lines.append(f"{mode:<6} {corner:<6} {setup_wns:>10.1f} {setup_tns:>10.1f} {hold_wns:>9.1f} "
                     f"{hold_tns:>9.1f} {signed[0]:>15} {signed[1]:>14}")
        if setup_wns < 0:
            failures.append(f"setup WNS {setup_wns:.1f} ps in {mode} at {corner}")
        if hold_wns < 0:
            failures.append(f"hold WNS {hold_wns:.1f} ps in {mode} at {corner}")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"flat_timing: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("flat_timing: PASS, setup and hold met flat in every mode and corner")


if __name__ == "__main__":
    main()
