"""Write a copy of a layer RC file with every capacitance scaled by a factor."""

import re
import sys


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    scaled = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            match = re.search(r"(-capacitance\s+)(\S+)", line)
            if line.startswith("set_layer_rc") and match:
                value = float(match.group(2)) * factor
                line = line[:match.start(2)] + f"{value:.5E}" + line[match.end(2):]
                scaled += 1
            lines.append(line)
    if scaled == 0:
        sys.exit(f"no layer capacitance in {source}")
    with open(target, "w") as handle:
        handle.write("".join(lines))
    print(f"{target}: {scaled} layer capacitances scaled by {factor:g}")


if __name__ == "__main__":
    main()
