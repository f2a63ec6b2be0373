#!/usr/bin/env python3
"""Hold at FF by class at each stage, and each class's shift between stages.

    scripts/hold_shift.py STAGE=PREFIX ... [--hops PREFIX]

Each PREFIX is the HOLD_OUT of a scripts/hold_classes.tcl run, whose
PREFIX.endpoints.tsv lists the endpoints within 60 ps of a hold miss at FF.
The stages are given in flow order; the last one is the reference. For each
class it prints, per stage, how many endpoints lie under 0, 5, 10, 15 and
20 ps and the worst slack, then the shift (reference less stage) over the
endpoints that both list, at its worst, 1st and 5th percentiles and median.
An endpoint that one stage lists and the other does not is left out of the
shift; the count of pairs is printed. With --hops, the scan class is split
by whether the hop into the SI pin stays on one leaf net (the PREFIX.hops.tsv
of that run). Any line that does not parse stops the script.
"""
import sys


def fail(message):
    print(f"hold_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        rows.append(fields)
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main(argv):
    stages = []
    hops = None
    arguments = iter(argv)
    for argument in arguments:
        if argument == "--hops":
            hops = next(arguments, None)
            if hops is None:
                fail("--hops needs a prefix")
        elif "=" in argument:
            label, prefix = argument.split("=", 1)
            stages.append((label, prefix))
        else:
            fail(f"cannot read the argument {argument}")
    if not stages:
        fail("no stage given")

    leaf = {}
    if hops:
        for flop, source, same_leaf, same_gate, cells in read_tsv(
                hops + ".hops.tsv", ["flop", "from", "same_leaf", "same_gate", "delay_cells"]):
            leaf[flop.replace("\\", "") + "/SI"] = "scan_same_leaf" if same_leaf == "1" else "scan_other_leaf"

    slacks = []
    for label, prefix in stages:
        table = {}
        for endpoint, kind, slack, source in read_tsv(
                prefix + ".endpoints.tsv", ["endpoint", "class", "slack_ps", "source"]):
            try:
                value = float(slack)
            except ValueError:
                fail(f"{prefix}.endpoints.tsv: slack '{slack}' of {endpoint} is not a number")
            if kind == "scan" and leaf:
                kind = leaf.get(endpoint, "scan_port_hop")
            table[endpoint] = (kind, value)
        slacks.append((label, table))

    reference_label, reference = slacks[-1]
    kinds = sorted({kind for _, table in slacks for kind, _ in table.values()})
    for kind in kinds:
        print(f"class {kind}")
        for label, table in slacks:
            values = [value for k, value in table.values() if k == kind]
            if not values:
                print(f"  {label}: none within 60 ps")
                continue
            under = " ".join(f"<{limit}:{sum(value < limit for value in values)}"
                             for limit in (0, 5, 10, 15, 20))
            print(f"  {label}: {len(values)} within 60 ps, {under}, worst {min(values):.2f}")
        for label, table in slacks[:-1]:
            shifts = [reference[endpoint][1] - value
                      for endpoint, (k, value) in table.items()
                      if k == kind and endpoint in reference]
            if not shifts:
                print(f"  shift {label} to {reference_label}: no pairs")
                continue
            print(f"  shift {label} to {reference_label}: {len(shifts)} pairs, worst {min(shifts):.2f},"
                  f" 1st {percentile(shifts, 0.01):.2f}, 5th {percentile(shifts, 0.05):.2f},"
                  f" median {percentile(shifts, 0.5):.2f}")


if __name__ == "__main__":
    main(sys.argv[1:])
