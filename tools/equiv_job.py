#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv_job.py   Job file and netlist copy for eqcheck
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys


def quoted(name):
    return "'%s'" % name


def listed(names):
    return "[%s]" % ", ".join(quoted(name) for name in names)


# ----------------------------------------------------------------------
# Netlist copy without the given outputs
# ----------------------------------------------------------------------

# An output that the reference lacks becomes a plain wire of the top,
# so the scan chain still ends on a net but is no longer compared.
def strip_outputs(source, target, ports):
    text = open(source).read()
    head_end = text.index(");")
    opening = re.search(r"^\s*module\s+\S+\s*\(", text, re.M)
    names = [name.strip() for name in text[opening.end():head_end].split(",")]
    body = text[head_end:]
    for port in ports:
        if port not in names:
            sys.exit("equiv_job: port %s not found in the module header of %s" % (port, source))
        names.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit("equiv_job: no output declaration of %s in %s" % (port, source))
    head = text[:opening.end()] + ",\n    ".join(names)
    open(target, "w").write(head + body)


# ----------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------

def write_job(args):
    design = json.load(open(args.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        sys.exit("equiv_job: %s lists no clocks" % args.design)
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)

    lines = [
        "input_paths:",
        "  - [%s, %s]" % (quoted(args.reference), quoted(args.reference + ".boxes")),
        "  - [%s, %s]" % (quoted(args.netlist), quoted(args.reference + ".boxes")),
        "verilog_design1_top: %s" % quoted(design["top"]),
        "verilog_design2_top: %s" % quoted(design["top"]),
        "liberty_files: %s" % listed(args.lib),
        "mode: replace",
        "golden_x: %s" % args.golden_x,
        "coarse_cells: true",
        "clock: %s" % listed(clocks),
        # Several clocks: glitches and crossings stay unchecked.
        "control_rule: off",
        "constants: {%s}" % constants,
        "hints: %s" % listed(args.hints),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: %s" % quoted(args.report),
        "log_file: %s" % quoted(args.log),
    ]
    open(args.job, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("--remove-port", action="append", default=[])

    job = commands.add_parser("job")
    job.add_argument("job")
    job.add_argument("--design", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--golden-x", default="dont_care")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=1800)
    job.add_argument("--report", default="report.json")
    job.add_argument("--log", default="eqcheck.log")

    args = parser.parse_args()
    if args.command == "strip":
        strip_outputs(args.source, args.target, args.remove_port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
