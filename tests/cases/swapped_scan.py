#!/usr/bin/env python3
"""Write a copy of the placed netlist with the scan inputs of two flip-flops in different chains swapped.

Each flip-flop is given as CHAIN:POSITION of the chain list (scan_chains.tsv); by default position 100 of
chain 2 and position 300 of chain 5, which leaves both chains with the wrong length. The scan shift
simulation must fail on this copy.
usage: swapped_scan.py NETLIST.v CHAINS.tsv SWAPPED.v [CHAIN:POSITION CHAIN:POSITION]
"""
import csv
import re
import sys


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__.strip().splitlines()[-1])
    netlist, chain_list, output = sys.argv[1:4]
    picks = sys.argv[4:6] if len(sys.argv) == 6 else ["2:100", "5:300"]

    members = {}
    with open(chain_list) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            members[(int(row["chain"]), int(row["position"]))] = row["instance"]
    flops = []
    for pick in picks:
        chain, position = (int(field) for field in pick.split(":"))
        if (chain, position) not in members:
            sys.exit(f"error: no position {position} in chain {chain} of {chain_list}")
        flops.append(members[(chain, position)])

    text = open(netlist).read()
    spans = []
    for flop in flops:
        head = re.compile(r"^\s*sg13g2_sdf\w+\s+" + re.escape(verilog_name(flop)) + r"\s*\(", re.MULTILINE)
        found = head.search(text)
        if not found:
            sys.exit(f"error: no scan flip-flop {flop} in {netlist}")
        end = text.index(");", found.end())
        scan_data = re.compile(r"\.SCD\(\s*(\S.*?\s*)\)(?=\s*[,)])", re.DOTALL).search(text, found.end(), end)
        if not scan_data:
            sys.exit(f"error: {flop} has no SCD connection in {netlist}")
        spans.append((scan_data.start(1), scan_data.end(1), scan_data.group(1).strip()))

    # an escaped name ends at white space
    def connection(net):
        return net + " " if net.startswith("\\") else net

    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    swapped = (text[:first_start] + connection(second_net) + text[first_end:second_start] + connection(first_net)
               + text[second_end:])
    open(output, "w").write(swapped)
    for flop, pick, (_, _, net) in zip(flops, picks, spans):
        flop, net = flop.replace("\\", ""), net.lstrip("\\")
        print(f"{pick} {flop}: scan input {net} moved to the other flip-flop")


if __name__ == "__main__":
    main()
