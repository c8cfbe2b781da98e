#!/usr/bin/env python3
"""Points a copied design.json at the files of its copy. Sign-off reads the paths in design.json from the
project's root, so each path of the copy is written relative to that root (absolute if the copy lies outside)."""
import json
import os
import sys


def moved(path, copy, root):
    if os.path.isabs(path):
        return path
    target = os.path.normpath(os.path.join(copy, path))
    if target.startswith(root + os.sep):
        return os.path.relpath(target, root)
    return target


def main():
    design_file, root = sys.argv[1], os.path.normpath(sys.argv[2])
    copy = os.path.dirname(os.path.abspath(design_file))
    design = json.load(open(design_file))
    design["files"] = [moved(p, copy, root) for p in design["files"]]
    design["inc"] = [moved(p, copy, root) for p in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(p, copy, root) for p in bench["files"]]
    bench["inc"] = [moved(p, copy, root) for p in bench.get("inc", [])]
    for key in ("spec", "model"):
        design[key] = moved(design[key], copy, root)
    for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
        full = path if os.path.isabs(path) else os.path.join(root, path)
        if not os.path.isfile(full):
            raise SystemExit(f"{design_file}: {path} is missing")
    json.dump(design, open(design_file, "w"), indent=2)
    print(f"{design_file}: {len(design['files'])} design and {len(bench['files'])} bench files in the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
