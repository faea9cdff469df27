#!/usr/bin/env python3
"""Run a test that may fail only where signoff/pending lists its miss.

The test passes as usual. A failing test passes this check only while the
pending list has a row under KEY, and a passing test with such a row fails
it, so that the row goes once the miss is mended.
"""
import argparse
import subprocess
import sys


def pending_reason(path, key):
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, help="pending list")
    parser.add_argument("--key", required=True, help="row key of the miss")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="test command after --")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no test command")

    reason = pending_reason(options.pending, options.key)
    status = subprocess.call(command)
    if status == 0 and reason is None:
        print(f"pass {options.key}")
        return 0
    if status == 0:
        print(f"FAIL {options.key}: the test passes, but {options.pending} still lists it: {reason}")
        return 1
    if reason is None:
        print(f"FAIL {options.key}: the test failed (status {status}) and {options.pending} has no row for it")
        return 1
    if not reason:
        print(f"FAIL {options.key}: the row in {options.pending} gives no reason")
        return 1
    print(f"listed miss {options.key}: the test failed (status {status}), listed in {options.pending}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
