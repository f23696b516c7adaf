#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def strip_ports(text, ports):
    """Turn the named output ports of the netlist's module into plain wires."""
    for port in ports:
        text = re.sub(r",\s*\b%s\b(?=[\s,)])" % re.escape(port), "", text, count=1)
        text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text,
                      count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", default="")
    parser.add_argument("--wall", default=os.environ.get("EQUIV_WALL_S", "1800"))
    parser.add_argument("--control-rule", default="on")
    args = parser.parse_args()

    job_dir = os.path.realpath(os.path.dirname(args.job))
    inputs = os.path.join(job_dir, "in")
    os.makedirs(inputs, exist_ok=True)
    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(args.netlist) as source:
        netlist = strip_ports(source.read(), args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)
    hints = []
    if args.hints:
        shutil.rmtree(os.path.join(inputs, "hints"), ignore_errors=True)
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "control_rule: %s" % args.control_rule,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "constants: {%s}" % constants,
        "reset: {%s}" % ", ".join("%s: %s" % tuple(item.split("=")) for item in args.reset),
        "reset_cycles: %s" % args.reset_cycles,
        "hints: [%s]" % ", ".join("'%s'" % hint for hint in hints),
        "budget_wall_s: %s" % args.wall,
        "threads: %s" % os.environ.get("THREADS", "4"),
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(job_dir, os.path.basename(args.job)), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
