#!/usr/bin/env python3
"""Writes the top's RTL as the partition's sign-off bench takes it: the same file with the
partition instances at their own default W instead of the top's.

At partition level the partition is the design and the top is part of the bench. The
sign-off builds that bench around the partition's RTL and around its netlist, which has
no parameter, and a bench may not override the design's parameters. The partition is
signed off at its default W, so the copy is made only where the top's W equals it, and
then it is the same design as the top's RTL.
"""
import argparse
import re
import sys


def default_w(path):
    found = re.findall(r"^\s*parameter W = (\d+)", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit("partition_bench: %s has %d defaults of W" % (path, len(found)))
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's RTL, rtl/nazca_ppc.v")
    parser.add_argument("partition", help="the partition's RTL, rtl/ppc_partition.v")
    parser.add_argument("result", help="the copy to write")
    parser.add_argument("--instances", type=int, default=4)
    args = parser.parse_args()

    top_w = default_w(args.top)
    partition_w = default_w(args.partition)
    if top_w != partition_w:
        sys.exit("partition_bench: the top's W is %d and the partition's %d; the partition's "
                 "sign-off bench holds only at the partition's own W" % (top_w, partition_w))

    text = open(args.top).read()
    override = re.compile(r"\bppc_partition\s*#\(\s*\.W\s*\(\s*W\s*\)\s*\)\s*(u_part\d+)")
    text, count = override.subn(r"ppc_partition \1", text)
    if count != args.instances:
        sys.exit("partition_bench: %d of %d partition instances take W from the top"
                 % (count, args.instances))
    if re.search(r"\bppc_partition\s*#", text):
        sys.exit("partition_bench: a partition instance keeps another parameter")
    with open(args.result, "w") as out:
        out.write("// Written by scripts/partition_bench.py from %s: partitions at their default W = %d.\n"
                  % (args.top, partition_w))
        out.write(text)
    print("partition_bench: %d instances at W = %d" % (count, partition_w))


if __name__ == "__main__":
    main()
