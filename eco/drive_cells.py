#!/usr/bin/env python3
"""Kinds of cell whose largest size cannot hold a transition limit into a given load, read from a Liberty file.

Every size of such a kind is printed, one name a line, for a dont_use list.
"""
import argparse
import bisect
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def table(body, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{(.*?)\}', body, re.S)
    if not match:
        return None
    group = match.group(1)
    if "index_1" not in group:
        return None
    index_1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', group).group(1))
    index_2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', group).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\);", group, re.S).group(1))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return position - 1, position, (value - low) / (high - low)


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i0, i1, fi = interpolate(index_1, slew)
    j0, j1, fj = interpolate(index_2, load)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return top + (bottom - top) * fi


def groups(text, keyword):
    """Yield (name, body) of each top-level group 'keyword ("name") { ... }' in text."""
    for match in re.finditer(keyword + r'\s*\("([^"]+)"\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():position]
                    break


def timing_groups(pin_body):
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", pin_body):
        depth = 0
        for position in range(match.end() - 1, len(pin_body)):
            if pin_body[position] == "{":
                depth += 1
            elif pin_body[position] == "}":
                depth -= 1
                if depth == 0:
                    yield pin_body[match.end():position]
                    break


def worst_transition(cell_body, slew, load):
    worst = None
    for _, pin_body in groups(cell_body, "pin"):
        if not re.search(r'direction\s*:\s*"?output', pin_body) or "function" not in pin_body:
            continue
        for arc in timing_groups(pin_body):
            for name in ("rise_transition", "fall_transition"):
                tab = table(arc, name)
                if tab:
                    value = lookup(tab, slew, load)
                    worst = value if worst is None else max(worst, value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--slew", type=float, required=True, help="input transition, ns")
    parser.add_argument("--load", type=float, required=True, help="output load, pF")
    parser.add_argument("--limit", type=float, required=True, help="output transition limit, ns")
    parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
    parser.add_argument("--report", help="every cell with its transition")
    args = parser.parse_args()

    text = open(args.liberty).read()
    rows = []
    for name, body in groups(text, r"\bcell"):
        if not name.startswith(args.prefix) or "ff (" in body or "latch (" in body or "statetable" in body:
            continue
        transition = worst_transition(body, args.slew, args.load)
        if transition is not None:
            rows.append((name, transition))
    if not rows:
        sys.exit(f"no combinational cells read from {args.liberty}")

    if args.report:
        with open(args.report, "w") as report:
            for name, transition in sorted(rows, key=lambda row: row[1]):
                report.write(f"{name} {transition:.3f}\n")
    kinds = {}
    for name, transition in rows:
        kind = re.sub(r"_\d+$", "", name)
        kinds.setdefault(kind, []).append((name, transition))
    for kind, sizes in sorted(kinds.items()):
        if min(transition for _, transition in sizes) > args.limit:
            for name, _ in sorted(sizes):
                print(name)


if __name__ == "__main__":
    main()
