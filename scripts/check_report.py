# ============================================================================
# check_report.py : figure and verdict file of a block check
# ============================================================================
import os
import sys


class Report:
    """Collects FIGURE, PASS and FAIL lines, prints them and writes them out."""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.failures = 0
        self.checks = 0

    def _add(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def note(self, text):
        self._add(f"INFO {self.name} {text}")

    def figure(self, key, value):
        self._add(f"FIGURE {self.name}.{key} {value}")

    def check(self, passed, text):
        self.checks += 1
        self._add(f"{'PASS' if passed else 'FAIL'} {self.name} {text}")
        if not passed:
            self.failures += 1

    def fail(self, text):
        self.check(False, text)

    def need_file(self, path):
        if not os.path.exists(path):
            self.fail(f"{path} is missing")
            self.finish()

    def finish(self):
        # A run that decided nothing is a failure too
        if self.checks == 0:
            self.fail("no check was made")
        directory = os.path.dirname(self.path)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(self.path, "w") as output:
            output.write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failures else 0)
