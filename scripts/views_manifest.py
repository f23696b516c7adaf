#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    summer = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


def git(repository, *words):
    return subprocess.run(["git", "-C", repository, *words], check=True, capture_output=True, text=True).stdout


def write(args):
    commit = git(args.repository, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.repository, "status", "--porcelain").splitlines() if line.strip()]
    lines = [
        "# Hand-off views of nazca_ppc, written by make views (scripts/views_manifest.py).",
        f"commit {commit}",
        f"tree {'dirty: ' + str(len(changed)) + ' files differ from the commit' if changed else 'clean'}",
    ]
    lines += [f"changed {line}" for line in changed]
    with open(args.sources) as sources:
        lines += [f"source {line.rstrip()}" for line in sources if line.strip()]
    lines.append(f"# {'file':<28} {'bytes':>12}  sha256")
    for path in args.views:
        lines.append(f"view {os.path.basename(path):<28} {os.path.getsize(path):>12}  {digest(path)}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


# Every listed view is there with its size and digest, and no other file is.
def check(args):
    folder = os.path.dirname(args.manifest)
    listed = {}
    with open(args.manifest) as manifest:
        for line in manifest:
            fields = line.split()
            if fields and fields[0] == "view":
                listed[fields[1]] = (int(fields[2]), fields[3])
    if not listed:
        sys.exit(f"views_manifest: {args.manifest} lists no view")
    faults = []
    for name, (size, summed) in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) != size or digest(path) != summed:
            faults.append(f"{name} differs from the manifest")
    extra = sorted(set(os.listdir(folder)) - set(listed) - {os.path.basename(args.manifest)})
    if extra:
        faults.append(f"files not in the manifest: {' '.join(extra)}")
    for fault in faults:
        print(f"views_manifest: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"views_manifest: {len(faults)} faults in {folder}")
    print(f"views_manifest: {len(listed)} views match {args.manifest}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--sources", required=True, help="the summary of scripts/views_sources.py")
    writing.add_argument("--output", required=True)
    writing.add_argument("--repository", default=".")
    writing.add_argument("views", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("manifest")
    args = parser.parse_args()
    {"write": write, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
