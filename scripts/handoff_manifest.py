#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True, help="the routed database the views come from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--view", nargs="+", required=True, help="FILE=SOURCE, FILE relative to the folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    missing = []
    rows = []
    for entry in args.view:
        name, source = entry.split("=", 1)
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            missing.append(f"{name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            missing.append(f"{name} is empty")
            continue
        rows.append(f"{name}\t{size}\t{sha256(path)}\t{source}")
    if missing:
        print(f"FAIL hand-off {args.level}: {'; '.join(missing)}")
        return 1

    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    database = os.path.abspath(args.database)
    lines = [
        f"# level\t{args.level}",
        f"# commit\t{commit}" + (f" with uncommitted changes in {' '.join(changed)}" if changed else ""),
        f"# run\t{args.run}",
        f"# routed database\t{os.path.relpath(database)}\t{stamp(os.path.getmtime(database))}\t{sha256(database)}",
        f"# written\t{stamp(datetime.datetime.now().timestamp())}",
        "file\tbytes\tsha256\tmade by",
        *rows,
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"PASS hand-off {args.level}: {len(rows)} views in {args.folder}, run {args.run}, commit {commit[:7]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
