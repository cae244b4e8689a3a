#!/usr/bin/env python3
# Inputs of the hand-off views

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check that the views start from the database and GDS that sign-off judged.")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", default="hitclust_top")
    parser.add_argument("--stamp", type=Path, help="file of the checked digests, rewritten only when they change")
    args = parser.parse_args()

    failures = []
    digests = []
    try:
        report = json.loads(args.report.read_text())
        inputs = report["inputs"]
        print(f"views-inputs: {args.report}: signoff {report['version']}, design {report['top']}, "
              f"verdict {report['verdict']}, {len(inputs)} inputs")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: the sign-off report {args.report} cannot be read: {error}")
        sys.exit(1)
    if report["top"] != args.top:
        failures.append(f"{args.report} judged {report['top']}, not {args.top}")

    # Find each file among the run's inputs by its name, and compare the content
    for path in (args.db, args.gds):
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        judged = {name: digest for name, digest in inputs.items() if Path(name).name == path.name}

        # A fix's run also reads its start database, so take the same path
        if len(judged) > 1:
            judged = {name: digest for name, digest in judged.items()
                      if Path(name).resolve() == path.resolve() or Path(name).parts[-2:] == path.parts[-2:]}
        if len(judged) != 1:
            failures.append(f"{args.report} lists {len(judged)} inputs named {path.name}, not one")
            continue
        (name, digest), = judged.items()
        actual = sha256(path)
        if actual != digest:
            failures.append(f"{path} (sha256 {actual[:16]}) is not the {name} that sign-off judged (sha256 {digest[:16]})")
        else:
            print(f"views-inputs: {path} is the {name} that sign-off judged (sha256 {digest[:16]})")
            digests.append(f"{digest}  {path.name}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"views-inputs: {len(failures)} failures")
        sys.exit(1)
    print("views-inputs: the database and the GDS are those of the sign-off run")

    # Keep the stamp's date while the content stays, so that make rebuilds only on a change
    if args.stamp:
        text = "".join(digests)
        if not args.stamp.is_file() or args.stamp.read_text() != text:
            args.stamp.write_text(text)
            print(f"views-inputs: {args.stamp} renewed")


if __name__ == "__main__":
    main()
