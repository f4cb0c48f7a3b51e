#!/usr/bin/env python3
"""Manifest of a hand-off folder: size, SHA-256, commit and origin of each file."""

import argparse
import hashlib
import os
import subprocess
import sys


def checkout_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # Tracked changes only, as git describe --dirty counts them
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True, help="header line, naming the revision")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "TARGET", "FROM"),
                        help="a file of the folder, the make target that made it, and its stage log or source")
    parser.add_argument("--output", help="default: FOLDER/MANIFEST")
    args = parser.parse_args()
    output = args.output or os.path.join(args.folder, "MANIFEST")

    errors = []
    if not args.file:
        errors.append("no file is listed")
    names = [name for name, _, _ in args.file]
    for name, _, origin in args.file:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            errors.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            errors.append(f"{path} is empty")
        if not os.path.isfile(origin):
            errors.append(f"{origin}, where {name} comes from, is missing")
    if len(set(names)) != len(names):
        errors.append("a file is listed twice")
    if os.path.isdir(args.folder):
        unlisted = sorted(set(os.listdir(args.folder)) - set(names) - {os.path.basename(output)})
        errors.extend(f"{os.path.join(args.folder, name)} is not listed" for name in unlisted)
    if errors:
        for error in errors:
            print(f"manifest: {error}", file=sys.stderr)
        sys.exit(1)

    commit = checkout_commit()
    lines = [f"# {args.title}",
             "# file\tbytes\tsha256\tcommit\ttarget\tfrom"]
    for name, target, origin in args.file:
        path = os.path.join(args.folder, name)
        lines.append("\t".join([name, str(os.path.getsize(path)), sha256(path), commit, target, origin]))

    partial = output + ".partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, output)
    print(f"{output}: {len(args.file)} files, commit {commit}")


if __name__ == "__main__":
    main()
