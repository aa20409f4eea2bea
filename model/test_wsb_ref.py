#!/usr/bin/env python3
"""Wagga-SB ordering reference tests"""

import contextlib
import glob
import io
import os
import sys

import wsb_ref

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def expectation(path):
    with open(path) as case:
        for line in case:
            if line.startswith("# expect "):
                words = line[len("# expect "):].strip()
                if words == "pass":
                    return None
                return words.split(":", 1)[1].strip()
    raise ValueError(f"{path}: no expect line")


def test_hash():
    # Compare against values printed by the RTL package under Icarus.
    assert wsb_ref.flow_hash(0x12345) == 9031
    assert wsb_ref.slice_of(3, 0x12345) == 3
    assert wsb_ref.flow_hash(0xABCDEF1234) == 2885
    assert wsb_ref.slice_of(77, 0xABCDEF1234) == 2
    assert wsb_ref.slice_of(127, 0xFF00000240) == 3


def test_case(path):
    wanted = expectation(path)
    log = io.StringIO()
    reference = wsb_ref.check_file(path, log)
    if wanted is None:
        assert reference.failed == 0, log.getvalue()
    else:
        assert wanted in reference.failures, f"expected '{wanted}', got {reference.failures}"


def test_log_without_trace():
    log = io.StringIO()
    path = os.path.join(CASES, "log_without_trace.txt")
    with contextlib.redirect_stdout(log):
        status = wsb_ref.main(["wsb_ref.py", path])
    assert status != 0, f"exit status {status} on a log without trace lines\n{log.getvalue()}"
    assert "no trace event" in log.getvalue(), log.getvalue()


def main():
    tests = [("flow hash and slice", test_hash), ("log without trace lines", test_log_without_trace)]
    for path in sorted(glob.glob(os.path.join(CASES, "model_*.txt"))):
        tests.append((os.path.basename(path), lambda path=path: test_case(path)))

    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
