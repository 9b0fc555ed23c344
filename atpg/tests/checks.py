"""Pass and fail lines of a test script"""

import sys


class Checks:
    """Call with a name and a condition for each check, then finish()"""

    def __init__(self, say):
        self.say = say
        self.count = 0
        self.failed = []

    def __call__(self, name, good, detail=""):
        self.count += 1
        self.say(f"{'pass' if good else 'FAIL'}: {name}{f' ({detail})' if detail else ''}")
        if not good:
            self.failed.append(name)
        return good

    def finish(self):
        """Count the checks, and exit with 1 where one failed"""
        self.say(f"{self.count - len(self.failed)} passed, {len(self.failed)} failed")
        sys.exit(1 if self.failed else 0)
