#!/usr/bin/env python3
"""Writes a copy of the top's RTL in which one partition's reset pin sees every change of
its reset wire a given time late, as a slow wire to that pin would.

The copy keeps whatever drives the pin and only delays it, so the same copy serves any
reset structure of the top. It stops unless the instance has exactly one reset pin
connection.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the top's RTL, rtl/nazca_ppc.v")
    parser.add_argument("result", help="the copy to write")
    parser.add_argument("--instance", default="u_part2")
    parser.add_argument("--pin", default="core_rst_n")
    parser.add_argument("--delay-ns", type=float, required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    start = re.search(r"^( *)ppc_partition\b[^;]*?\b%s \(" % re.escape(args.instance), text, re.M)
    if not start:
        sys.exit("late_reset: no instance %s of ppc_partition in %s" % (args.instance, args.source))
    end = text.find(");", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\.%s(\s*)\(([^()]*)\)" % re.escape(args.pin))
    found = connection.findall(body)
    if len(found) != 1:
        sys.exit("late_reset: %s has %d connections of %s" % (args.instance, len(found), args.pin))
    driver = found[0][1].strip()
    if not driver:
        sys.exit("late_reset: %s.%s is unconnected" % (args.instance, args.pin))

    late = "%s_%s_late" % (args.instance, args.pin)
    body = connection.sub(lambda m: ".%s%s(%s)" % (args.pin, m.group(1), late), body)
    indent = start.group(1)
    wire = ("%s// late reset wire of %s (%.3f ns), written by scripts/late_reset.py\n"
            "%swire %s;\n%sassign #(%.3f) %s = %s;\n\n"
            % (indent, args.instance, args.delay_ns, indent, late, indent, args.delay_ns, late, driver))
    text = text[:start.start()] + wire + text[start.start():start.end()] + body + text[end:]
    with open(args.result, "w") as out:
        out.write("`timescale 1ns / 1ps\n" + text)
    print("late_reset: %s.%s driven by %s, %.3f ns late" % (args.instance, args.pin, driver, args.delay_ns))


if __name__ == "__main__":
    main()
