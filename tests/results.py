"""Verdict of a bad-input test"""

import sys


def finish(results, say):
    """Print each case and its faults, count them, and exit with 1 on a failed case"""
    failed = 0
    for name, faults in results:
        say(f"{'PASS' if not faults else 'FAIL'} {name}")
        for fault in faults:
            say(f"  {fault}")
        failed += bool(faults)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
