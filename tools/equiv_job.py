#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# NETLIST COPY
# The stitched scan outputs become inner wires, so that their drivers stay in the netlist.
def copy_netlist(args):
    text = Path(args.netlist).read_text()
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]

    for port in args.remove_port:
        if port not in names:
            sys.exit(f"error: {args.netlist} has no port {port}")
        names.remove(port)
        text, count = re.subn(rf"^ output (\[\d+:\d+\] )?{re.escape(port)};",
                              rf" wire \g<1>{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"error: {args.netlist} declares no output {port}")

    # Ignored cells must have no pins, or the check would drop logic with them.
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if pins.strip() and any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.ignore):
            sys.exit(f"error: {cell} {name.strip()} is connected and would be ignored")

    # An ECO's routed registers keep the names that the frozen synthesis gave
    # them, and a rename gives them the patched synthesis's, which the hints use.
    if args.rename:
        for line in Path(args.rename).read_text().splitlines():
            old, new = line.split()
            text, count = re.subn(rf"^( \S+ )\\{re.escape(old)}( +)\(",
                                  lambda match: f"{match.group(1)}\\{new}{match.group(2)}(", text, flags=re.M)
            if count != 1:
                sys.exit(f"error: {args.netlist} has {count} instances {old}, expected 1")

    module = header[:header.index("(") + 1]
    ports = ",\n    ".join(names)
    body = text[text.index(");"):]
    Path(args.out).write_text(module + ports + body)


# JOB FILE
def write_job(args):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in args.constant))
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        f"ignored_cells: {quoted(args.ignore)}",
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.log'",
    ]

    # Two clocks need the control rule off, so glitches and crossings go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    Path(args.out).write_text("\n".join(lines) + "\n")


# VERDICT
# Only exit 0 with the verdict EQUIVALENT passes. Exit 2 (no answer) fails like a difference.
def verdict(args):
    output = Path(args.output).read_text() if Path(args.output).exists() else ""
    lines = [line for line in output.splitlines() if "Verdict:" in line]
    line = lines[-1][lines[-1].index("Verdict:"):] if lines else "no verdict"
    print(f"{args.name}: {line}")

    report_path = Path(args.report)
    report = json.loads(report_path.read_text()) if report_path.exists() else {}
    resources = report.get("resources", {})
    if resources:
        print(f"{args.name}: {resources['wall_s']:.1f} s, peak {resources['peak_rss_mb']} MB")

    passed = (args.exit_code == 0
              and report.get("verdict") == "EQUIVALENT"
              and report.get("exit_code") == 0
              and line.startswith("Verdict: EQUIVALENT (exit 0)"))
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def parse_args():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without some outputs")
    netlist.add_argument("netlist")
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--remove-port", nargs="*", default=[])
    netlist.add_argument("--ignore", nargs="*", default=[], help="cell patterns the job ignores")
    netlist.add_argument("--rename", help="instances to rename, old and new name on a line")
    netlist.set_defaults(run=copy_netlist)

    job = commands.add_parser("job", help="write a job file, paths relative to its folder")
    job.add_argument("--name", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--hints", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="+", required=True, help="NAME=VALUE")
    job.add_argument("--ignore", nargs="*", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=1800)
    job.add_argument("--out", required=True)
    job.set_defaults(run=write_job)

    check = commands.add_parser("verdict", help="pass only on a proof")
    check.add_argument("--name", required=True)
    check.add_argument("--output", required=True, help="what the checker printed")
    check.add_argument("--report", required=True)
    check.add_argument("--exit-code", type=int, required=True)
    check.set_defaults(run=verdict)

    return parser.parse_args()


if __name__ == "__main__":
    arguments = parse_args()
    sys.exit(arguments.run(arguments))
