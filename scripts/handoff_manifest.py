#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size and hash, and the run that made it."""
import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--flow-dir", required=True)
parser.add_argument("--name", default="MANIFEST.txt")
args = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


try:
    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"manifest: git: {error}")

rows = []
for root, folders, files in os.walk(args.folder):
    folders.sort()
    for name in sorted(files):
        path = os.path.join(root, name)
        relative = os.path.relpath(path, args.folder)
        if relative == args.name:
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((relative, os.path.getsize(path), digest.hexdigest()))
if not rows:
    sys.exit(f"manifest: {args.folder} is empty")

with open(os.path.join(args.folder, args.name), "w") as out:
    out.write("# wrc hand-off package, written by scripts/handoff_manifest.py\n")
    out.write(f"# commit {commit}{' dirty' if dirty else ''}\n")
    out.write(f"# flow folder {args.flow_dir}\n")
    out.write(f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}\n")
    out.write("file\tbytes\tsha256\n")
    for relative, size, digest in rows:
        out.write(f"{relative}\t{size}\t{digest}\n")
print(f"manifest: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.1f} MB, commit {commit[:12]}{' dirty' if dirty else ''}")
