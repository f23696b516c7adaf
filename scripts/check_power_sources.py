#!/usr/bin/env python3
"""Compare the supply sources of a sign-off configuration with the taps the grid stage drew."""
import argparse
import sys
import tomllib


def read_taps(path):
    taps = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                sys.exit(f"POWER SOURCES FAIL: {path} line {number} is not 'net layer x y': {line.strip()}")
            net, layer, x, y = words
            taps.add((net, layer, round(float(x), 2), round(float(y), 2)))
    return taps


def read_sources(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"POWER SOURCES FAIL: {path} has no [power] sources")
    found = set()
    for net, points in sources.items():
        for layer, x, y in points:
            found.add((net, layer, round(float(x), 2), round(float(y), 2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("taps")
    arguments = parser.parse_args()
    taps = read_taps(arguments.taps)
    sources = read_sources(arguments.config)
    if not taps:
        sys.exit(f"POWER SOURCES FAIL: no taps in {arguments.taps}")
    missing = sorted(taps - sources)
    extra = sorted(sources - taps)
    for tap in missing:
        print("POWER SOURCES: tap not a source: %s %s %.2f %.2f" % tap)
    for source in extra:
        print("POWER SOURCES: source on no tap: %s %s %.2f %.2f" % source)
    if missing or extra:
        sys.exit(f"POWER SOURCES FAIL: {len(missing)} taps without a source, {len(extra)} sources without a tap")
    print(f"POWER SOURCES PASS: the {len(taps)} sources of {arguments.config} are the taps of {arguments.taps}")


if __name__ == "__main__":
    main()
