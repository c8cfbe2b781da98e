#!/usr/bin/env python3
"""Write the manifest of the hand-off views: the commit, the run that they come from, each file with its
checksum, and the verdict of each read-back. The last stage database is the routed block's, and any earlier
one written after it is marked as not of its run.

usage: handoff_manifest.py --out MANIFEST.txt --project DIR --run STAGE.odb... --views DIR --checks CHECK.txt...
       --margins MARGINS.txt
"""
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *words):
    return subprocess.run(["git", "-C", str(project), *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--run", nargs="+", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    try:
        commit = git(args.project, "rev-parse", "HEAD")
        subject = git(args.project, "log", "-1", "--format=%s")
        changed = [line.split(maxsplit=1)[1]
                   for line in git(args.project, "status", "--porcelain", "--untracked-files=no").splitlines()]
        lines = [
            f"{args.cell} hand-off views",
            f"written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
            f"commit {commit} ({subject[:72]})",
            ("local changes to tracked files: " + " ".join(changed)) if changed else "no local changes to tracked files",
            "",
            f"run: the routed layout in {Path(args.run[0]).parent}, stage databases",
        ]
        for stage in args.run:
            path = Path(stage)
            stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
            lines.append(f"  {checksum(path)}  {path.name}  {stamp}")
        final = Path(args.run[-1])
        later = [Path(stage).name for stage in args.run[:-1] if Path(stage).stat().st_mtime > final.stat().st_mtime]
        if later:
            lines.append(f"  not of the routed block's run: {' '.join(later)}, written after {final.name}")

        lines += ["", "files (sha256, bytes, path)"]
        files = sorted(path for path in views.rglob("*")
                       if path.is_file() and "work" not in path.relative_to(views).parts and path != out)
        for path in files:
            lines.append(f"  {checksum(path)}  {path.stat().st_size:>10}  {path.relative_to(views)}")
        if not (views / "margins.txt").is_file():
            lines.append(f"  stage margin table missing: {args.margins} does not exist (make stage-margins writes it)")

        lines += ["", "read-backs"]
        for check in args.checks:
            verdicts = [line for line in Path(check).read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
            if not verdicts:
                raise ValueError(f"{check} holds no verdict")
            lines.append(f"  {verdicts[-1]}")
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"error: manifest not written: {error}")
        return 1

    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(files)} files, commit {commit[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
