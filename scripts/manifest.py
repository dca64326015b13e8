#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], check=False).returncode != 0
    return head.stdout.strip() + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH of a sign-off report")
    parser.add_argument("entries", nargs="+", help="COPY=SOURCE=RUN, the copy relative to --out")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # Read the sign-off reports
    reports = {}
    for item in args.report:
        level, path = item.split("=", 1)
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"manifest: FAIL, can't read the sign-off report {path}: {error}")
        reports[level] = report
        print(f"manifest: {level} sign-off {report.get('verdict', 'unknown')}, from {path}")

    # Check each copy against its source and the run that made it
    rows = []
    failed = []
    for entry in args.entries:
        copy, source, run = entry.split("=", 2)
        target = out / copy
        if not target.is_file() or not pathlib.Path(source).is_file():
            failed.append(f"{copy}: missing")
            continue
        digest = sha256(target)
        if digest != sha256(source):
            failed.append(f"{copy}: differs from {source}")
        signed = [f"{level} sign-off {report.get('verdict', 'unknown')}" for level, report in reports.items()
                  if report.get("inputs", {}).get(source) == digest]
        rows.append((copy, digest, source, run, ", ".join(signed)))

    # Write the manifest
    lines = ["# file\tsha256\tsource\tmade by\tread by"]
    lines += ["\t".join(row) for row in rows]
    lines.append(f"# commit {commit()}")
    (out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {out / 'MANIFEST.tsv'}")
    if failed:
        for line in failed:
            print(f"manifest: FAIL, {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
