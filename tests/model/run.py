#!/usr/bin/env python3
"""Model test runner"""

import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
TESTS = ["test_nudupl.py", "test_assembler.py", "test_vectors.py", "test_paths.py"]


def main():
    passed = 0
    failed = 0
    for name in TESTS:
        print(f"running {name}", flush=True)
        result = subprocess.run([sys.executable, str(HERE / name)], capture_output=True, text=True)
        print(result.stdout[-2000:], end="")
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)

        # count a crash or a missing summary as a failure
        if result.returncode != 0 or not counts:
            print(f"FAIL {name}: exit {result.returncode}")
            print(result.stderr[-2000:], end="")
            failed += 1
            continue
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
