"""Fit factors for a lone and a crowded wire of each layer to extracted net capacitance.

Each share file holds the global-route estimate of every net with one layer's lone or crowded part alone
(STEM/share_LAYER_lone.nets, share_LAYER_crowded.nets). The estimate is linear in the factors, so they are
fitted by least squares over all nets and written one layer a line.
"""

import argparse
import sys

import numpy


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
    parser.add_argument("--extracted", required=True, help="stem of the extracted figures")
    parser.add_argument("--shares", required=True, help="folder of the share files")
    parser.add_argument("--layers", required=True, help="layers to fit, separated by spaces")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    extracted = read_nets(options.extracted + ".nets")
    names = sorted(extracted)
    columns = []
    labels = []
    for layer in options.layers.split():
        for kind in ("lone", "crowded"):
            share = read_nets(f"{options.shares}/share_{layer}_{kind}.nets")
            missing = [name for name in names if name not in share]
            if missing:
                raise SystemExit(f"FAIL {len(missing)} nets without a {kind} share on {layer}, {missing[0]} first")
            columns.append([share[name] for name in names])
            labels.append((layer, kind))
    matrix = numpy.array(columns).T
    target = numpy.array([extracted[name] for name in names])
    factors, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if (factors <= 0).any():
        raise SystemExit(f"FAIL a factor fits negative: {dict(zip(labels, factors.round(3)))}")

    # how far single nets stay from extraction, over the nets above 20 fF
    estimate = matrix @ factors
    large = target > 20
    ratio = estimate[large] / target[large]
    low, middle, high = numpy.percentile(ratio, [10, 50, 90])
    print(f"fitted estimate over extraction, {large.sum()} nets above 20 fF: 10th percentile {low:.3f}, "
          f"median {middle:.3f}, 90th {high:.3f}, {100 * numpy.mean(abs(ratio - 1) < 0.1):.0f}% within 10%")

    with open(options.out, "w") as handle:
        for index, layer in enumerate(options.layers.split()):
            lone, crowded = factors[2 * index], factors[2 * index + 1]
            shares = matrix[:, 2 * index].sum() / 1000, matrix[:, 2 * index + 1].sum() / 1000
            handle.write(f"{layer} {lone:.4f} {crowded:.4f}\n")
            print(f"{layer}: lone x{lone:.3f} on {shares[0]:.1f} pF, crowded x{crowded:.3f} on {shares[1]:.1f} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
