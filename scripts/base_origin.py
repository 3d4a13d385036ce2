#!/usr/bin/env python3
"""Each file of the ECO base's sources against release 1.3's commit.

The base folder holds release 1.3's copies of the files that release 1.4
changed. Each must equal the file at the commit byte for byte; the design
files equal the commit's with the changed files' paths, and the bench's include
folders, moved under the base folder. A checkout without the commit fails, since nothing is compared.
"""

import argparse
import json
import os
import subprocess
import sys

COMMIT = "f224554"
COPIES = ("rtl/lesath_nlec.sv", "rtl/nlec_mailbox.sv", "tb/lesath_nlec_tb.sv", "model/nlec_model.sv")
DESIGNS = ("design.json", "design_fast.json")


def at_commit(path):
    result = subprocess.run(["git", "show", f"{COMMIT}:{path}"], capture_output=True)
    if result.returncode != 0:
        raise SystemExit(f"BASE ORIGIN FAIL: {path} cannot be read at commit {COMMIT}: "
                         f"{result.stderr.decode().strip()[:200]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="base", help="folder of the base's sources")
    args = parser.parse_args()
    differ = []
    for path in COPIES:
        with open(os.path.join(args.base, path), "rb") as channel:
            if channel.read() != at_commit(path):
                differ.append(path)
    # the copies' paths, and the bench's include folders, under the base folder
    moved = {path: f"base/{path}" for path in COPIES}
    moved.update({"model": "base/model", "tb": "base/tb"})

    def move(value):
        if isinstance(value, dict):
            return {key: move(item) for key, item in value.items()}
        if isinstance(value, list):
            return [move(item) for item in value]
        return moved.get(value, value) if isinstance(value, str) else value

    for path in DESIGNS:
        old = move(json.loads(at_commit(path)))
        with open(os.path.join(args.base, path)) as channel:
            if json.load(channel) != old:
                differ.append(path)
    for path in differ:
        print(f"differs from {COMMIT}: {path}")
    if differ:
        print(f"BASE ORIGIN FAIL: {len(differ)} of {len(COPIES) + len(DESIGNS)} files differ from release 1.3")
        return 1
    print(f"BASE ORIGIN PASS: {len(COPIES) + len(DESIGNS)} files equal release 1.3 (commit {COMMIT})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
