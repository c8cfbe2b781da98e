#!/usr/bin/env python3
"""Runs the bench's late_read run on the patched RTL of the late-read guard and on copies of it with one fault each,
or, with --base, on the released RTL that lacks the guard."""
import argparse
import json
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from revision_mutants import CannotRun, simulate

GUARD_COMPARE = "assign late = ~distance[38] & (distance >= GUARD_SLOTS);"
DL_LATE = "dl_late <= dl_read_late | (dl_late & ~(status_write & cmd_wdata[17]));"
NEWEST = "assign newest_seq = pre_valid[0] ? pre_data[0][38:0] : stage_seq;"

# name, change, edits (file, old, new) applied in order
MUTANTS = [
    ("guard_off_by_one", "a read at GUARD_SLOTS of lateness passes",
     [("rtl/read_guard.sv", GUARD_COMPARE, "assign late = ~distance[38] & (distance > GUARD_SLOTS);")]),
    ("sign_ignored", "a read ahead of its message counts as late",
     [("rtl/read_guard.sv", GUARD_COMPARE, "assign late = distance >= GUARD_SLOTS;")]),
    ("late_not_sticky", "bit 17 follows the late reads and holds nothing",
     [("rtl/cfg_ctrl.sv", DL_LATE, "dl_late <= dl_read_late;")]),
    ("clear_on_bit_18", "bit 17 cleared by a one in bit 18",
     [("rtl/cfg_ctrl.sv", DL_LATE, "dl_late <= dl_read_late | (dl_late & ~(status_write & cmd_wdata[18]));")]),
    ("clear_wins", "a late read in the cycle of the clear is lost",
     [("rtl/cfg_ctrl.sv", DL_LATE, "dl_late <= (dl_read_late | dl_late) & ~(status_write & cmd_wdata[17]);")]),
    ("newest_from_stage", "the guard ignores the header in the pre-stage",
     [("rtl/fwd_buffer.sv", NEWEST, "assign newest_seq = stage_seq;")]),
]


def make_copy(sources, folder, edits):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(sources / "rtl", folder / "rtl")
    for name, old, new in edits:
        target = folder / name
        text = target.read_text()
        found = text.count(old)
        if found != 1:
            raise CannotRun(f"'{old}' found {found} times in {name}, expected once")
        target.write_text(text.replace(old, new))


def write_sources(files, rtl, folder, bench, includes, models, defines):
    copied = []
    for path in files:
        try:
            copied.append(folder / "rtl" / path.relative_to(rtl))
        except ValueError:
            raise CannotRun(f"{path} is not in {rtl}")
    lines = ["+define+FUNCTIONAL", *defines, *models, *(f"+incdir+{path}" for path in includes), *copied, *bench]
    (folder / "sources.f").write_text("".join(f"{line}\n" for line in lines))


def design_files(design_json, project):
    design = json.loads(design_json.read_text())
    return [(project / name).resolve() for name in design["files"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the patched copy's design.json")
    parser.add_argument("--base", help="design.json of the released source: its RTL with the patched bench must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[], help="lines such as +define+RP3MUX_DEEP")
    parser.add_argument("--command", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--project", required=True, help="the folder that the paths of both design files start from")
    args = parser.parse_args()
    project = Path(args.project).resolve()

    design_json = Path(args.design).resolve()
    out = Path(args.out).resolve()
    design = json.loads(design_json.read_text())
    runs = [entry for entry in design["bench"]["plusargs"] if "+test=late_read" in entry.split()]
    if len(runs) != 1:
        print(f"late-read mutants FAIL: {len(runs)} bench runs with +test=late_read in {design_json}")
        return 1
    # a caught fault ends the run at its first error; the released RTL runs to the end, so that its torn messages
    # are counted
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    plusargs = f"{runs[0]} {period}" if args.base else f"{runs[0]} +stop_errors=1 {period}"

    bench = [(project / name).resolve() for name in design["bench"]["files"]]
    includes = sorted({path.parent for path in bench})
    patched = design_files(design_json, project)
    if args.base:
        released = design_files(Path(args.base).resolve(), project)
        copies = [("released", "the released RTL, without the guard", released, [])]
    else:
        copies = [("none", "unmutated", patched, [])] + [(name, change, patched, edits) for name, change, edits in MUTANTS]
    prepared = []
    for name, change, files, edits in copies:
        folder = out / name
        rtl = files[0].parent
        try:
            make_copy(rtl.parent, folder, edits)
            write_sources(files, rtl, folder, bench, includes, args.models, args.defines)
        except CannotRun as error:
            print(f"late-read mutant {name} ({change}): cannot run, {error}")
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
        print(f"late-read mutant {name} ({change}): {outcome} in {seconds:.0f} s, log in {folder / 'run.log'}")

    if args.base:
        log = prepared[0][2] / "run.log"
        counts = re.findall(r"torn messages: (\d+) at dn_tx, (\d+) at up_tx", log.read_text(errors="replace")) \
            if log.exists() else []
        torn = sum(int(count) for count in counts[-1]) if counts else 0
        failed += torn == 0
        print(f"late-read case {'FAIL' if failed else 'PASS'}: the released RTL "
              f"{'fails' if results[0][0] == 'fail' else 'does not fail'} the late_read run with {torn} torn messages, "
              f"{time.monotonic() - start:.0f} s")
    else:
        print(f"late-read mutants {'FAIL' if failed else 'PASS'}: {caught} of {len(MUTANTS)} caught by +test=late_read, "
              f"unmutated copy {'passes' if results[0][0] == 'pass' else 'does not pass'}, "
              f"{time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
