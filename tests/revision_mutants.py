#!/usr/bin/env python3
"""Runs one bench run on the RTL and on six copies of it with a fault in the REVISION logic."""
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

READ_ARM = "4'd15: reg_rdata = 32'(revision);"
TIE_CHOICE = "if (rp3mux_pkg::REVISION[i]) begin : gen_tie"
ERRORS_ARM = "4'd14: reg_rdata = 32'(ctrl_errors);"

# name, change, edits of rtl/cfg_ctrl.sv applied in order
MUTANTS = [
    ("bit0_inverted", "bit 0 inverted",
     [(READ_ARM, "4'd15: reg_rdata = 32'({revision[15:1], ~revision[0]});")]),
    ("bit8_stuck_0", "bit 8 stuck at 0",
     [(READ_ARM, "4'd15: reg_rdata = 32'({revision[15:9], 1'b0, revision[7:0]});")]),
    ("bit15_stuck_1", "bit 15 stuck at 1",
     [(READ_ARM, "4'd15: reg_rdata = 32'({1'b1, revision[14:0]});")]),
    ("arm_never_taken", "index 15 reads zero, as in release 1.1",
     [(READ_ARM, "default: reg_rdata = '0;")]),
    ("bit4_wrong_tie", "bit 4 from the tie cell of the other value",
     [(TIE_CHOICE, "if (rp3mux_pkg::REVISION[i] ^ (i == 4)) begin : gen_tie")]),
    ("arm_on_index_14", "REVISION decoded at index 14 and CTRL_ERRORS at 15",
     [(ERRORS_ARM, "4'd15: reg_rdata = 32'(ctrl_errors);"),
      (READ_ARM, "4'd14: reg_rdata = 32'(revision);")]),
]
MUTATED_FILE = "rtl/cfg_ctrl.sv"


class CannotRun(Exception):
    pass


def make_copy(sources, folder, edits):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(sources / "rtl", folder / "rtl")
    target = folder / MUTATED_FILE
    text = target.read_text()
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            raise CannotRun(f"'{old}' found {found} times in {MUTATED_FILE}, expected once")
        text = text.replace(old, new)
    target.write_text(text)


def write_sources(design, root, folder, models):
    copied = []
    for name in design["files"]:
        path = (root / name).resolve()
        try:
            inside = path.relative_to(root / "rtl")
        except ValueError:
            raise CannotRun(f"{name} is not in {root / 'rtl'}")
        copied.append(folder / "rtl" / inside)
    includes = [root / name for name in design.get("inc") or []]
    includes += sorted({(root / name).parent for name in design["bench"]["files"]})
    bench = [root / name for name in design["bench"]["files"]]
    lines = ["+define+FUNCTIONAL", *models, *(f"+incdir+{path}" for path in includes), *copied, *bench]
    (folder / "sources.f").write_text("".join(f"{line}\n" for line in lines))


def judge(log, status):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line.strip() for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "fail", next(line for line in verdicts if line.startswith("BENCH FAIL"))
    if status == 0 and verdicts and verdicts[-1] == "BENCH PASS":
        return "pass", "BENCH PASS"
    return "none", f"no verdict, exit {status}"


def simulate(command, folder, top, plusargs):
    log = folder / "run.log"
    fields = {"SOURCES": shlex.quote(str(folder / "sources.f")), "TOP": top, "LOG": shlex.quote(str(log)),
              "PLUSARGS": plusargs}
    line = re.sub(r"\b(SOURCES|TOP|LOG|PLUSARGS)\b", lambda match: fields[match.group(1)], command)
    start = time.monotonic()
    status = subprocess.run(line, shell=True).returncode
    verdict, text = judge(log, status)
    return verdict, text, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json, whose paths start from its own folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--command", required=True)
    parser.add_argument("--run", default="test=config", help="the bench run, by its plusarg")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design_json = Path(args.design).resolve()
    root = design_json.parent
    out = Path(args.out).resolve()
    design = json.loads(design_json.read_text())
    runs = [entry for entry in design["bench"]["plusargs"] if f"+{args.run}" in entry.split()]
    if len(runs) != 1:
        print(f"revision mutants FAIL: {len(runs)} bench runs with +{args.run} in {design_json}")
        return 1
    period = design["clocks"][0]["period_ns"]
    # a caught fault ends the run at its first error instead of at the watchdog
    plusargs = f"{runs[0]} +stop_errors=1 +period_ns={period}"

    copies = [("none", "unmutated", [])] + MUTANTS
    prepared = []
    for name, change, edits in copies:
        folder = out / name
        try:
            make_copy(root, folder, edits)
            write_sources(design, root, folder, args.models)
        except CannotRun as error:
            print(f"revision mutant {name} ({change}): cannot run, {error}")
            return 1
        prepared.append((name, change, folder))

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(args.command, item[2], design["bench"]["top"], plusargs),
                                prepared))

    failed = 0
    caught = 0
    for (name, change, folder), (verdict, text, seconds) in zip(prepared, results):
        if name == "none":
            good = verdict == "pass"
            outcome = "passes" if good else ("fails, " + text if verdict == "fail" else "cannot run, " + text)
        else:
            good = verdict == "fail"
            caught += good
            outcome = {"fail": "caught, " + text, "pass": "survived, BENCH PASS"}.get(verdict, "cannot run, " + text)
        failed += not good
        print(f"revision mutant {name} ({change}): {outcome} in {seconds:.0f} s, log in {folder / 'run.log'}")

    summary = (f"{caught} of {len(MUTANTS)} mutants caught by +{args.run}, unmutated copy "
               f"{'passes' if results[0][0] == 'pass' else 'does not pass'}, {time.monotonic() - start:.0f} s")
    print(f"revision mutants {'FAIL' if failed else 'PASS'}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
