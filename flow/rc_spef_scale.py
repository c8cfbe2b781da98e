"""Scale the capacitance of each net in an estimate's SPEF file so that the net's wire capacitance equals
its extraction, and leave the resistors and their topology as estimated.
"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                nets[fields[0]] = float(fields[1])
    if not nets:
        raise SystemExit(f"FAIL no net capacitance in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="SPEF file of the estimate")
    parser.add_argument("--estimate", required=True, help="stem of the estimated figures")
    parser.add_argument("--extracted", required=True, help="stem of the extracted figures")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    estimated = read_nets(options.estimate + ".nets")
    extracted = read_nets(options.extracted + ".nets")
    names = {}
    factor = 1.0
    section = None
    scaled = 0
    with open(options.spef) as source, open(options.out, "w") as target:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if estimated.get(name, 0.0) > 0.0 and name in extracted:
                    factor = extracted[name] / estimated[name]
                    scaled += 1
                else:
                    factor = 1.0
                section = None
            elif fields[:1] == ["*CAP"]:
                section = "cap"
            elif fields[:1] in (["*RES"], ["*CONN"], ["*END"]):
                section = None
            elif section == "cap" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            elif section is None and len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1]
            target.write(line)
    if scaled == 0:
        raise SystemExit(f"FAIL no net of {options.spef} was scaled")
    print(f"{options.out}: capacitance of {scaled} nets set to their extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
