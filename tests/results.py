"""Verdict of a bad-input test"""

import sys


def finish(results, say, shown=None):
    """Print each case and the first shown of its faults (all by default),
    count them, and exit with 1 on a failed case"""
    failed = 0
    for name, faults in results:
        say(f"{'PASS' if not faults else 'FAIL'} {name}")
        for fault in faults[:shown]:
            say(f"  {fault}")
        failed += bool(faults)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
