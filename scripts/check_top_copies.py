#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import re
import sys

LISTING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_copies.csv")
COLUMNS = ["base", "derivative", "part", "base_from", "base_to", "derivative_from", "derivative_to",
           "reason", "source"]
REQUIRED = ["base", "derivative", "part", "base_from", "derivative_from", "reason", "source"]


class CheckError(Exception):
    pass


def read_listing(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                raise CheckError("%s: columns %s, expected %s" % (path, reader.fieldnames, COLUMNS))
            rows = list(reader)
    except OSError as error:
        raise CheckError(str(error))
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] is None for column in COLUMNS):
            raise CheckError("%s:%d: wrong number of fields" % (path, number))
        empty = [column for column in REQUIRED if not row[column].strip()]
        if empty:
            raise CheckError("%s:%d: empty %s" % (path, number, ", ".join(empty)))
    if not rows:
        raise CheckError("%s: no parts listed" % path)
    return rows


def line_of(text, index):
    return text.count("\n", 0, index)


def find_anchor(text, pattern, where):
    try:
        regex = re.compile(pattern, re.MULTILINE)
    except re.error as error:
        raise CheckError("%s: bad pattern %r (%s)" % (where, pattern, error))
    matches = list(regex.finditer(text))
    if not matches:
        raise CheckError("%s: anchor %r not found" % (where, pattern))
    if len(matches) > 1:
        lines = ", ".join(str(line_of(text, match.start()) + 1) for match in matches)
        raise CheckError("%s: anchor %r matches %d times (lines %s)" % (where, pattern, len(matches), lines))
    # White space at either end of the match does not move it onto a blank line.
    match = matches[0]
    start = match.start() + len(match.group()) - len(match.group().lstrip())
    end = match.start() + len(match.group().rstrip())
    if end <= start:
        raise CheckError("%s: anchor %r matches no text" % (where, pattern))
    return line_of(text, start), line_of(text, end - 1)


# A part runs from the first line of its start match to the last line of its
# end match, or covers the start match alone when no end is given.
def find_part(text, start, end, where):
    first, last = find_anchor(text, start, where + " start")
    if end:
        end_first, last = find_anchor(text, end, where + " end")
        if end_first < first:
            raise CheckError("%s: end anchor at line %d is above the start at line %d, so the part is empty" %
                             (where, end_first + 1, first + 1))
    return first, last


def read_file(root, path):
    try:
        with open(os.path.join(root, path)) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(str(error))


def outside(lines, parts, path):
    ordered = sorted(parts, key=lambda item: item[1][0])
    for (name, (first, last)), (next_name, (next_first, _)) in zip(ordered, ordered[1:]):
        if next_first <= last:
            raise CheckError("%s: parts '%s' and '%s' overlap at line %d" % (path, name, next_name, next_first + 1))
    cut = set()
    for _, (first, last) in ordered:
        cut.update(range(first, last + 1))
    return [(number + 1, line) for number, line in enumerate(lines) if number not in cut]


def check_pair(root, base, derivative, rows):
    errors = []
    base_text = read_file(root, base)
    derivative_text = read_file(root, derivative)
    base_lines = base_text.splitlines()
    derivative_lines = derivative_text.splitlines()

    # Parts
    base_parts = []
    derivative_parts = []
    names = set()
    for row in rows:
        name = row["part"]
        if name in names:
            raise CheckError("%s: part '%s' listed twice" % (derivative, name))
        names.add(name)
        base_range = find_part(base_text, row["base_from"], row["base_to"], "%s, part '%s'" % (base, name))
        derivative_range = find_part(derivative_text, row["derivative_from"], row["derivative_to"],
                                     "%s, part '%s'" % (derivative, name))
        base_parts.append((name, base_range))
        derivative_parts.append((name, derivative_range))
        base_part = base_lines[base_range[0]:base_range[1] + 1]
        derivative_part = derivative_lines[derivative_range[0]:derivative_range[1] + 1]
        if base_part == derivative_part:
            errors.append("part '%s' is equal in both files (%s:%d, %s:%d), so the listing is stale" %
                          (name, base, base_range[0] + 1, derivative, derivative_range[0] + 1))

    # Everything else
    base_rest = outside(base_lines, base_parts, base)
    derivative_rest = outside(derivative_lines, derivative_parts, derivative)
    matcher = difflib.SequenceMatcher(None, [line for _, line in base_rest],
                                      [line for _, line in derivative_rest], autojunk=False)
    differing = []
    for tag, base_first, base_last, derivative_first, derivative_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        for number, line in base_rest[base_first:base_last]:
            differing.append("  - %s:%d: %s" % (base, number, line))
        for number, line in derivative_rest[derivative_first:derivative_last]:
            differing.append("  + %s:%d: %s" % (derivative, number, line))
    if differing:
        errors.append("%s and %s differ outside the listed parts:\n%s" % (base, derivative, "\n".join(differing)))
    return errors, len(base_rest), len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", default=LISTING)
    parser.add_argument("--root", default=".", help="folder that holds the listed files")
    args = parser.parse_args()

    try:
        rows = read_listing(args.listing)
    except CheckError as error:
        print("top copies: FAIL, %s" % error)
        return 1

    pairs = {}
    for row in rows:
        pairs.setdefault((row["base"], row["derivative"]), []).append(row)

    failed = False
    for (base, derivative), pair_rows in pairs.items():
        try:
            errors, compared, parts = check_pair(args.root, base, derivative, pair_rows)
        except CheckError as error:
            errors = [str(error)]
        if errors:
            failed = True
            for error in errors:
                print("top copies: FAIL, %s" % error)
        else:
            print("top copies: %s and %s equal in %d lines outside %d parts" % (base, derivative, compared, parts))

    print("top copies: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
