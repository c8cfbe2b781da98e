"""Copy OpenRCX extraction rules with every capacitance scaled by one factor, as sign-off scales its
slow corner. Resistance tables (RESOVER) are copied as they are.
"""

import sys


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    table = None
    scaled = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["Metal"] and len(fields) >= 3:
                table = fields[2]
            elif table not in (None, "RESOVER") and len(fields) == 4 and fields[0] not in ("DIST", "WIDTH"):
                # distance, coupling, fringe, resistance
                fields[1] = f"{float(fields[1]) * factor:.6g}"
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            lines.append(line)
    if scaled == 0:
        raise SystemExit(f"FAIL no capacitance found in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{target}: {scaled} rows of {source} with capacitance x{factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
