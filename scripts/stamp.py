#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamp of a flow stage's inputs
# ============================================================================
# A stage is run again when the content of its inputs changes, not their
# dates: a fresh checkout gives every file a new date, and the flow's own
# make would then rebuild from synthesis.
#
#   stamp.py write STAMP FILE...   write the digest of FILE... to STAMP
#   stamp.py check STAMP FILE...   exit 0 if STAMP holds that digest, else 1
#
# The digest covers each file's path and content, in path order, and the
# versions of the tools that the stages run. A path below the project's
# root counts from the root, so that a checkout in another folder keeps a
# stage whose inputs name a file of its own build. A missing input is an
# error.
import hashlib
import os
import subprocess
import sys

TOOLS = (["openroad", "-version"], ["yosys", "-V"])


def project_path(path):
    root = os.getcwd() + os.sep
    return path[len(root):] if path.startswith(root) else path


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(set(project_path(path) for path in paths)):
        with open(path, "rb") as handle:
            content = handle.read()
        total.update(path.encode() + b"\0" + hashlib.sha256(content).digest())
    for command in TOOLS:
        result = subprocess.run(command, capture_output=True, text=True, check=True)
        total.update(result.stdout.strip().encode() + b"\0")
    return total.hexdigest()


def main(argv):
    if len(argv) < 3 or argv[0] not in ("write", "check"):
        sys.exit("usage: stamp.py write|check STAMP FILE...")
    action, stamp, paths = argv[0], argv[1], argv[2:]
    value = digest(paths)
    if action == "write":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    try:
        with open(stamp) as handle:
            held = handle.read().strip()
    except FileNotFoundError:
        print(f"stamp: {stamp} missing, the stage runs")
        return 1
    if held != value:
        print(f"stamp: inputs of {stamp} changed, the stage runs")
        return 1
    print(f"stamp: inputs of {stamp} unchanged, the stage is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
