#!/usr/bin/env python3
"""Gathers the hand-off views and the sign-off report of the same run, with a manifest."""

import argparse
import csv
import hashlib
import json
import os
import shutil
import sys

MANIFEST = "MANIFEST.csv"
REPORT = "report.json"
SIGNOFF_KINDS = (".json", ".log", ".txt", ".md")


def copy_with_hash(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
            writer.write(block)
    return os.path.getsize(target), digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("views", nargs="+", help="each view by its make target")
    arguments = parser.parse_args()

    errors = []
    for view in arguments.views:
        if not os.path.isfile(view):
            errors.append(f"view {view} is missing")
        elif os.path.getsize(view) == 0:
            errors.append(f"view {view} is empty")
    names = [os.path.basename(view) for view in arguments.views]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            errors.append(f"two views are named {name}")

    # sign-off report
    report = os.path.join(arguments.signoff, REPORT)
    if not os.path.isfile(report):
        errors.append(f"sign-off report {report} is missing (run make signoff first)")
    else:
        try:
            with open(report) as handle:
                json.load(handle)
        except (OSError, ValueError) as problem:
            errors.append(f"sign-off report {report} cannot be read: {problem}")
        # A view written after the report was not the one signed off.
        report_time = os.path.getmtime(report)
        for view in arguments.views:
            if os.path.isfile(view) and os.path.getmtime(view) > report_time:
                errors.append(f"view {view} is newer than {report}")
    if errors:
        for error in errors:
            print(f"FAIL  {error}", file=sys.stderr)
        return 1

    signoff_files = []
    for folder, _, files in os.walk(arguments.signoff):
        for name in sorted(files):
            if name.endswith(SIGNOFF_KINDS):
                path = os.path.join(folder, name)
                signoff_files.append((path, os.path.join("signoff", os.path.relpath(path, arguments.signoff))))
    signoff_files.sort()

    # The folder is emptied first, so a view that is gone does not linger, but only if it holds
    # nothing that this script did not write.
    if os.path.isdir(arguments.out):
        if os.listdir(arguments.out) and not os.path.isfile(os.path.join(arguments.out, MANIFEST)):
            print(f"FAIL  {arguments.out} holds files but no {MANIFEST}; not emptying it", file=sys.stderr)
            return 1
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)

    rows = []
    for view in arguments.views:
        size, digest = copy_with_hash(view, os.path.join(arguments.out, os.path.basename(view)))
        rows.append((os.path.basename(view), size, digest, view))
    for path, name in signoff_files:
        os.makedirs(os.path.dirname(os.path.join(arguments.out, name)), exist_ok=True)
        size, digest = copy_with_hash(path, os.path.join(arguments.out, name))
        rows.append((name, size, digest, "signoff"))

    # Some of the sign-off's log names hold commas, so the manifest quotes its fields.
    with open(os.path.join(arguments.out, MANIFEST), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("file", "bytes", "sha256", "target"))
        writer.writerows(rows)
    print(f"wrote {arguments.out}: {len(arguments.views)} views and {len(signoff_files)} sign-off files, "
          f"listed in {MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
