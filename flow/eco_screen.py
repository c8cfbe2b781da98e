#!/usr/bin/env python3
"""Compares the endpoints that the ECO's patch feeds with those that the screen of the two syntheses names."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_screen.py CONES.json PATCH_ENDPOINTS.txt")
    screen = set(json.load(open(sys.argv[1]))["changed_endpoints"])
    patch = {line.strip().replace("\\", "") for line in open(sys.argv[2]) if line.strip()}
    missed = sorted(screen - patch)
    extra = sorted(patch - screen)
    for name in missed:
        print(f"  changed, not patched: {name}")
    for name in extra:
        print(f"  patched, not changed: {name}")
    if missed or extra or not screen:
        print(f"FAIL eco screen: {len(screen)} changed endpoints, {len(patch)} patched, "
              f"{len(missed)} missed, {len(extra)} extra")
        return 1
    print(f"PASS eco screen: the patch feeds exactly the {len(screen)} changed endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
