#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py  Floorplan check on damaged slice layouts
# ============================================================================
"""Usage: test_check_floorplan.py RESULTS_DIR

Runs the floorplan check on the slice's placed DEF, which must pass, and on
copies damaged by each sed script of tests/cases/floorplan_*.sed, each of
which must fail with the miss named below.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

EXPECTED = {
    "floorplan_macro_turned.sed": "u_receive.g_bank[1].u_bank.u_data is turned FN, not N",
    "floorplan_pin_layer.sed": "port rx_inner_beat[0] on the right edge is on M6, not M4",
    "floorplan_tx_west.sed": "port tx_valid at 60.000 lies outside",
    "floorplan_wider.sed": "slice outline 270.648 x 55.080 um is not the frozen 270.216 x 55.080 um",
}


def run_check(results, def_path):
    done = subprocess.run([sys.executable, CHECK, "port_slice", results, def_path],
                          capture_output=True, text=True)
    return done.returncode, done.stdout


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    results = sys.argv[1]
    placed = os.path.join(results, "3_3_place_gp.def")
    failures = 0

    status, output = run_check(results, placed)
    if status != 0:
        print("FAIL: the clean layout does not pass\n" + output)
        failures += 1

    for case, expected in sorted(EXPECTED.items()):
        script = os.path.join(ROOT, "tests", "cases", case)
        with tempfile.TemporaryDirectory() as folder:
            damaged = os.path.join(folder, "damaged.def")
            with open(damaged, "w") as out:
                subprocess.run(["sed", "-f", script, placed], stdout=out, check=True)
            status, output = run_check(results, damaged)
        if status == 1 and expected in output:
            print(f"PASS: {case} is caught")
        else:
            print(f"FAIL: {case} gave status {status}\n{output}")
            failures += 1

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
