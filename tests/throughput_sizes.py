#!/usr/bin/env python3
"""Runs the workload at each table size and holds its FIGURE lines to the throughput bounds."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

BOUNDS = {
    "dl_cycles_per_msg": 3.81,
    "ul_cycles_per_msg": 3.81,
    "dl_lost_msgs": 0,
    "ul_lost_msgs": 0,
    "dl_latency_spread_cycles": 0,
}


def judge(log_text):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)\s*$", log_text, re.M))
    problems = []
    lines = [line for line in log_text.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("no BENCH PASS as the last line")
    for name, bound in BOUNDS.items():
        if name not in figures:
            problems.append(f"{name} missing")
        elif float(figures[name]) > bound:
            problems.append(f"{name} {figures[name]} over {bound}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--sizes", nargs="+", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--log", help="judge this log alone, without running")
    args = parser.parse_args()

    if args.log:
        figures, problems = judge(Path(args.log).read_text())
        print("throughput-sizes", "FAIL: " + "; ".join(problems) if problems else "PASS", figures)
        return 1 if problems else 0

    failed = 0
    for size in args.sizes:
        folder = Path(args.build) / size
        log = folder / "workload.log"
        command = args.command.replace("SOURCES", str(folder / "sources.f")).replace("LOG", str(log))
        result = subprocess.run(command, shell=True)
        text = log.read_text() if log.exists() else ""
        figures, problems = judge(text)
        if result.returncode != 0:
            problems.append(f"simulator exit {result.returncode}")
        shown = " ".join(f"{name}={figures.get(name, '-')}" for name in BOUNDS)
        if problems:
            failed += 1
            print(f"throughput-sizes FAIL TABLE_ENTRIES={size}: {'; '.join(problems)} ({shown})")
        else:
            print(f"throughput-sizes PASS TABLE_ENTRIES={size}: {shown}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
