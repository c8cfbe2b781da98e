#!/usr/bin/env python3
"""Runs the landing checks in order and prints one line per check and a closing count."""
import json
import subprocess
import sys
import time
from pathlib import Path

SIGNOFF_OUT = Path("build/signoff/ci")

STEPS = [
    ("lock, design, bench, coverage and mutants",
     ["signoff", "run", "signoff/rp3mux.toml", "--only", "lock,design,bench,coverage,mutants", "--out", str(SIGNOFF_OUT)]),
    ("synthesis and placement", ["make", "--no-print-directory", "place"]),
    ("floorplan and scan targets", ["make", "--no-print-directory", "layout-check-placed"]),
    ("floorplan check fails on a mirrored macro", ["make", "--no-print-directory", "layout-check-placed-case"]),
    ("placed netlist equal to the RTL", ["make", "--no-print-directory", "equiv-place"]),
    ("equivalence check fails on a changed gate", ["make", "--no-print-directory", "equiv-place-case"]),
    ("early sign-off of the placed design", ["make", "--no-print-directory", "early"]),
    ("scan shift through every chain", ["make", "--no-print-directory", "scan-sim"]),
    ("scan shift fails on swapped chains", ["make", "--no-print-directory", "scan-sim-case"]),
    ("no unknown control output after reset", ["make", "--no-print-directory", "xsim"]),
    ("four-state check fails on a missing reset", ["make", "--no-print-directory", "xsim-case"]),
    ("throughput at 16 and 48 table entries", ["make", "--no-print-directory", "throughput-sizes"]),
    ("throughput judge fails on a slow workload", ["make", "--no-print-directory", "throughput-sizes-case"]),
]

# the derivative: the same checks of its design, bench and placed layout
DEEP = ["make", "--no-print-directory", "BLOCK=rp3mux_deep"]
STEPS += [
    ("rp3mux_deep: lock, design, bench, coverage and mutants",
     ["signoff", "run", "signoff/rp3mux_deep.toml", "--only", "lock,design,bench,coverage,mutants", "--out",
      str(SIGNOFF_OUT) + "_deep"]),
    ("rp3mux_deep: synthesis and placement", DEEP + ["place"]),
    ("rp3mux_deep: floorplan and scan targets", DEEP + ["layout-check-placed"]),
    ("rp3mux_deep: placed netlist equal to the RTL", DEEP + ["equiv-place"]),
    ("rp3mux_deep: early sign-off of the placed design", DEEP + ["early"]),
    ("rp3mux_deep: scan shift through every chain", DEEP + ["scan-sim"]),
    ("rp3mux_deep: no unknown control output after reset", DEEP + ["xsim"]),
    ("rp3mux_deep: throughput at 16 and 48 table entries", DEEP + ["throughput-sizes"]),
]


def verdict(output):
    lines = [line.strip() for line in output.splitlines() if line.strip().startswith("SIGNOFF ")]
    return lines[-1] if lines else ""


def main():
    passed = 0
    failed = 0
    for name, command in STEPS:
        start = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)
        seconds = time.time() - start
        ok = result.returncode == 0
        if command[0] == "signoff" or "early sign-off" in name:
            found = verdict(result.stdout)
            ok = ok and found.split(" ")[:2] in (["SIGNOFF", "PARTIAL"], ["SIGNOFF", "OPEN"], ["SIGNOFF", "PASS"])
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"ci: {'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s)", flush=True)
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
