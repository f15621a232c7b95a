# ===========================================================================
# testing.py : plain runner for the model's own tests
# ===========================================================================

import sys
import time
import traceback


def run_tests(namespace, names=None):
    """Run every test_ function of a module namespace, exit non-zero on a miss."""
    tests = sorted(name for name, value in namespace.items()
                   if name.startswith("test_") and callable(value))
    if names:
        tests = [name for name in tests if name in names]
    failures = 0
    for name in tests:
        start = time.time()
        try:
            namespace[name]()
            print("PASS %-40s %6.1f s" % (name, time.time() - start))
        except Exception:
            failures += 1
            print("FAIL %-40s %6.1f s" % (name, time.time() - start))
            traceback.print_exc(limit=3)
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    sys.exit(1 if failures else 0)
