#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job and netlist copy for one comparison
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref under which an x of the reference may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, ports):
    """Turn the named output ports of the netlist's top into plain wires."""
    head, separator, body = text.partition(");")
    if not separator:
        sys.exit("equiv_job: no module header in the netlist")
    for port in ports:
        head, count = re.subn(rf",\s*\\?{re.escape(port)}\b\s*", "", head, count=1)
        if not count:
            sys.exit(f"equiv_job: the netlist has no port {port}")
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"equiv_job: the netlist declares no output {port}")
    return head + separator + body


def golden_x(findings):
    kinds = set()
    for line in findings.read_text().splitlines():
        words = line.split()
        if words:
            kinds.add(words[0].rstrip(":"))
    return "dont_care" if kinds & DONT_CARE_KINDS else "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job against the RTL reference.")
    parser.add_argument("--dir", type=Path, required=True, help="job folder; inputs go to DIR/in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    inputs = arguments.dir / "in"
    reference = inputs / "ref.v"
    findings = inputs / "ref.findings"
    for path in (reference, findings, arguments.netlist):
        if not path.is_file():
            sys.exit(f"equiv_job: {path} is missing")

    text = arguments.netlist.read_text()
    (inputs / "net.v").write_text(strip_ports(text, arguments.remove_port))

    hints = []
    if arguments.stages:
        if not arguments.stages.is_dir():
            sys.exit(f"equiv_job: {arguments.stages} is missing")
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(arguments.stages, inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in arguments.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {golden_x(findings)}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        # Crossings and glitches between the two clocks are left to sign-off.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    (arguments.dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
