#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : file list of the hand-off folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", required=True, help="run of the records that built the folder")
    parser.add_argument("--out", default="MANIFEST.tsv")
    return parser.parse_args()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("manifest: could not run git rev-parse: " + head.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit("manifest: could not run git status: " + status.stderr.strip())
    return head.stdout.strip() + ("-modified" if status.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    args = arguments()
    revision = commit()
    out = os.path.join(args.folder, args.out)
    # One row for each file, keyed by its real path, so that a file reached
    # twice (through a link or a repeated walk) still stands once
    files = {}
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.realpath(path) == os.path.realpath(out):
                continue
            files.setdefault(os.path.realpath(path), os.path.relpath(path, args.folder))
    if not files:
        sys.exit(f"manifest: {args.folder} holds no file")
    rows = sorted((name, os.path.getsize(path), digest(path)) for path, name in files.items())
    names = [name for name, _, _ in rows]
    if len(names) != len(set(names)):
        sys.exit("manifest: a file name stands twice: " + " ".join(sorted({n for n in names if names.count(n) > 1})))
    with open(out, "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\trun\n")
        for name, size, sha in rows:
            handle.write(f"{name}\t{size}\t{sha}\t{revision}\t{args.run}\n")
    print(f"manifest: {len(rows)} files of {args.folder}, commit {revision}, run {args.run}")


if __name__ == "__main__":
    main()
