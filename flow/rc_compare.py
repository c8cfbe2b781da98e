"""Compare an estimate of the routed block's wires with their extraction, both at sign-off's slow corner.

Each side is a pair of figure files written by flow/rc_fit.tcl: STEM.nets (net, wire capacitance in fF)
and STEM.ends (setup end, slack in ns). Exits 1 on a limit missed or on figures that can't be compared.
"""

import argparse
import sys


def read_figures(path, what):
    figures = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise SystemExit(f"FAIL unparsed line {number} of {path}: {line.strip()}")
                name, value = fields
                if value == "unconstrained":
                    figures[name] = None
                    continue
                try:
                    figures[name] = float(value)
                except ValueError:
                    raise SystemExit(f"FAIL unparsed line {number} of {path}: {line.strip()}")
    except OSError as error:
        raise SystemExit(f"FAIL no {what}: {error}")
    if not figures:
        raise SystemExit(f"FAIL no {what} in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="stem of the extracted figures")
    parser.add_argument("--estimate", required=True, help="stem of the estimated figures")
    parser.add_argument("--name", default="estimate")
    parser.add_argument("--cap-limit", type=float, default=10.0, help="overall capacitance error, percent")
    parser.add_argument("--slack-limit", type=float, default=0.2, help="slack difference of any end, ns")
    parser.add_argument("--ends", type=int, default=200)
    parser.add_argument("--unmatched-limit", type=float, default=1.0,
                        help="extracted capacitance of nets without an estimate, percent")
    options = parser.parse_args()

    extracted_nets = read_figures(options.extracted + ".nets", "extracted net capacitance")
    estimated_nets = read_figures(options.estimate + ".nets", "estimated net capacitance")
    extracted_ends = read_figures(options.extracted + ".ends", "extracted setup ends")
    estimated_ends = read_figures(options.estimate + ".ends", "estimated setup ends")
    failures = []

    # overall capacitance over the nets that both sides have
    common = [name for name in extracted_nets if name in estimated_nets]
    extracted_total = sum(extracted_nets[name] for name in common)
    estimated_total = sum(estimated_nets[name] for name in common)
    unmatched = sum(value for name, value in extracted_nets.items() if name not in estimated_nets)
    whole = extracted_total + unmatched
    if extracted_total <= 0:
        raise SystemExit("FAIL the extracted nets carry no capacitance")
    error = 100.0 * (estimated_total - extracted_total) / extracted_total
    print(f"{options.name}: wire capacitance {estimated_total / 1000:.1f} pF estimated, "
          f"{extracted_total / 1000:.1f} pF extracted over {len(common)} nets, error {error:+.1f}%")
    print(f"{options.name}: {len(extracted_nets) - len(common)} extracted nets without an estimate "
          f"({100.0 * unmatched / whole:.2f}% of the extracted capacitance), "
          f"{len(estimated_nets) - len(common)} estimated nets without extraction")
    if abs(error) > options.cap_limit:
        failures.append(f"FAIL overall capacitance error {error:+.1f}% is beyond {options.cap_limit:g}%")
    if 100.0 * unmatched / whole > options.unmatched_limit:
        failures.append(f"FAIL {100.0 * unmatched / whole:.2f}% of the extracted capacitance has no estimate")

    # slack of the worst extracted setup ends
    if len(extracted_ends) != options.ends:
        failures.append(f"FAIL {len(extracted_ends)} extracted setup ends, {options.ends} expected")
    differences = []
    for name, slack in extracted_ends.items():
        if slack is None:
            failures.append(f"FAIL end {name} is unconstrained in extraction")
        elif name not in estimated_ends:
            failures.append(f"FAIL end {name} has no estimated slack")
        elif estimated_ends[name] is None:
            failures.append(f"FAIL end {name} is unconstrained in the estimate")
        else:
            differences.append((estimated_ends[name] - slack, name, slack))
    if differences:
        worst = max(differences, key=lambda entry: abs(entry[0]))
        mean = sum(abs(entry[0]) for entry in differences) / len(differences)
        bias = sum(entry[0] for entry in differences) / len(differences)
        beyond = [entry for entry in differences if abs(entry[0]) > options.slack_limit]
        print(f"{options.name}: setup slack of {len(differences)} ends, estimate less extraction: "
              f"worst {worst[0]:+.3f} ns at {worst[1]} (extracted {worst[2]:+.3f} ns), "
              f"mean of the size {mean:.3f} ns, mean {bias:+.3f} ns")
        for difference, name, slack in sorted(beyond, key=lambda entry: -abs(entry[0]))[:10]:
            print(f"  {name}: extracted {slack:+.3f} ns, estimate {slack + difference:+.3f} ns")
        if beyond:
            failures.append(f"FAIL {len(beyond)} ends differ by more than {options.slack_limit:g} ns")

    for failure in failures:
        print(failure)
    if failures:
        return 1
    print(f"PASS {options.name}: capacitance within {options.cap_limit:g}%, "
          f"every end within {options.slack_limit:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
