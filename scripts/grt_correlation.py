#!/usr/bin/env python3
import argparse
import sys

CHECK = "grt correlation"
COLUMNS = ["endpoint", "kind", "slack_ns"]
FIELDS = ("layout", "constraints", "parasitics", "corner", "group", "worst_ns", "tns_ns")

# Slacks are rounded to the picosecond, as the timing reports print them,
# before they are compared. A bin holds its lower edge.
UNIT = 1000
BINS = [(None, -0.3), (-0.3, -0.1), (-0.1, 0.1), (0.1, 0.3), (0.3, 0.5), (0.5, 0.7), (0.7, None)]


class TableError(Exception):
    pass


def picoseconds(text, where):
    try:
        return round(float(text) * UNIT)
    except (ValueError, OverflowError):
        raise TableError("%s: %r is not a slack" % (where, text))


def read_table(path):
    """Session fields and the slack of every endpoint, from one session's table."""
    fields, slacks = {}, {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            words = line.rstrip("\n").split("\t")
            if words[0] == "#" and len(words) == 3 and words[1] in FIELDS and not header:
                fields[words[1]] = words[2]
            elif words == COLUMNS and not header:
                header = True
            elif header and len(words) == 3 and words[0] and words[1]:
                if words[0] in slacks:
                    raise TableError("%s: endpoint %s listed twice" % (where, words[0]))
                slacks[words[0]] = picoseconds(words[2], where)
            else:
                raise TableError("%s: line not understood: %s" % (where, line.rstrip()))
    missing = [field for field in FIELDS if field not in fields]
    if missing or not header:
        raise TableError("%s: no %s" % (path, ", ".join(missing) or "column header"))
    if not slacks:
        raise TableError("%s: no endpoint" % path)
    for field in ("worst_ns", "tns_ns"):
        fields[field] = picoseconds(fields[field], "%s: %s" % (path, field))
    return fields, slacks


def percentile(ordered, fraction):
    """The value that has the fraction of the values before it."""
    return ordered[int(fraction * len(ordered))]


def median(ordered):
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def ns(value, sign=True):
    return ("%+.3f" if sign else "%.3f") % (value / UNIT)


def bin_name(low, high):
    if low is None:
        return "below %+.1f" % high
    if high is None:
        return "%+.1f and over" % low
    return "%+.1f to %+.1f" % (low, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="table of the session on the global routes")
    parser.add_argument("extracted", help="table of the session on the sign-off's SPEF")
    parser.add_argument("--unpaired", type=int, default=0,
                        help="most endpoints that may stand in one table only")
    parser.add_argument("--worst", type=int, default=30, help="endpoints listed, worst by extraction")
    args = parser.parse_args()

    try:
        estimate_fields, estimate = read_table(args.estimate)
        extracted_fields, extracted = read_table(args.extracted)
    except (OSError, TableError) as error:
        print("%s: FAIL, %s" % (CHECK, error))
        return 1
    for field in ("corner", "group", "constraints"):
        if estimate_fields[field] != extracted_fields[field]:
            print("%s: FAIL, %s %s in the estimate and %s in the extraction"
                  % (CHECK, field, estimate_fields[field], extracted_fields[field]))
            return 1

    # PAIRING
    paired = sorted(estimate.keys() & extracted.keys())
    alone = [(name, "estimate") for name in sorted(estimate.keys() - extracted.keys())] + \
            [(name, "extraction") for name in sorted(extracted.keys() - estimate.keys())]
    for name, table in alone[:10]:
        print("only in the %s: %s" % (table, name))
    if len(alone) > args.unpaired or not paired:
        print("%s: FAIL, %d endpoints in the estimate and %d in the extraction, %d unpaired (at most %d allowed)"
              % (CHECK, len(estimate), len(extracted), len(alone), args.unpaired))
        return 1

    # SLACK AND DIFFERENCE
    group = estimate_fields["group"]
    print("layout       %s" % estimate_fields["layout"])
    print("             %s" % extracted_fields["layout"])
    print("constraints  %s, %s corner, %s endpoints" % (estimate_fields["constraints"], estimate_fields["corner"], group))
    print("estimate     %s" % estimate_fields["parasitics"])
    print("extraction   %s" % extracted_fields["parasitics"])
    print()
    for name, fields, slacks in (("estimate", estimate_fields, estimate), ("extracted", extracted_fields, extracted)):
        failing = sum(1 for endpoint in paired if slacks[endpoint] < 0)
        print("%-9s WNS %s ns (%d endpoints failing), corner WNS %s ns, TNS %s ns"
              % (name, ns(min(slacks[endpoint] for endpoint in paired)), failing, ns(fields["worst_ns"]),
                 ns(fields["tns_ns"])))
    differences = sorted(extracted[endpoint] - estimate[endpoint] for endpoint in paired)
    count = len(differences)
    mean = sum(differences) / count
    deviation = (sum((value - mean) ** 2 for value in differences) / count) ** 0.5
    print("difference (extracted less estimate) over %d endpoints: mean %s, median %s, stdev %s, 5%% %s, 95%% %s ns"
          % (count, ns(mean), ns(median(differences)), ns(deviation, sign=False),
             ns(percentile(differences, 0.05)), ns(percentile(differences, 0.95))))
    print()

    # BINS
    print("%-16s %9s" % ("difference (ns)", "endpoints"))
    for low, high in BINS:
        inside = sum(1 for value in differences
                     if (low is None or value >= round(low * UNIT)) and (high is None or value < round(high * UNIT)))
        print("%-16s %9d" % (bin_name(low, high), inside))
    print()

    # WORST BY EXTRACTION
    worst = sorted(paired, key=lambda endpoint: (extracted[endpoint], endpoint))[:args.worst]
    print("%d worst endpoints by extraction, slack (ns)" % len(worst))
    print("%-48s %9s %9s %10s" % ("endpoint", "estimate", "extracted", "difference"))
    for endpoint in worst:
        print("%-48s %9s %9s %10s" % (endpoint, ns(estimate[endpoint]), ns(extracted[endpoint]),
                                       ns(extracted[endpoint] - estimate[endpoint])))
    worst_differences = [extracted[endpoint] - estimate[endpoint] for endpoint in worst]
    print("difference over these: mean %s, from %s to %s ns"
          % (ns(sum(worst_differences) / len(worst)), ns(min(worst_differences)), ns(max(worst_differences))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
