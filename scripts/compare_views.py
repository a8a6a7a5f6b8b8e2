#!/usr/bin/env python3
"""Compare two timing views of one block, arc by arc."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    stack = [("root", [], {}, [])]
    words = tokens(text)
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "(":
            end = words.index(")", position)
            arguments = [w.strip('"') for w in words[position + 2:end] if w != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                stack.append((word, arguments, {}, []))
                position = end + 2
            else:
                stack[-1][2].setdefault(word, []).append(arguments)
                position = end + 1
                if position < len(words) and words[position] == ";":
                    position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == ":":
            stack[-1][2][word] = words[position + 2].strip('"')
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced groups")
    return stack[0]


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(v) for v in argument.split(",") if v.strip())
    return values


def table(group, templates):
    """Values and the index points of each axis, from the table or its template."""
    values = numbers(group[2]["values"][0]) if group[2].get("values") else []
    axes = []
    template = templates.get(group[1][0] if group[1] else "", {})
    for axis in ("index_1", "index_2"):
        points = group[2].get(axis) or template.get(axis)
        if points:
            axes.append(numbers(points[0]))
    return values, axes


def lookup(values, axes, point):
    """Linear interpolation of a one- or two-axis table, extended past its ends."""
    def bracket(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(points) - 1 and points[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - points[lower]) / (points[upper] - points[lower])
    if len(axes) == 1:
        low, high, t = bracket(axes[0], point[0])
        return values[low] + t * (values[high] - values[low])
    i0, i1, t = bracket(axes[0], point[0])
    j0, j1, u = bracket(axes[1], point[1])
    width = len(axes[1])
    def at(i, j):
        return values[i * width + j]
    first = at(i0, j0) + u * (at(i0, j1) - at(i0, j0))
    second = at(i1, j0) + u * (at(i1, j1) - at(i1, j0))
    return first + t * (second - first)


def arcs(path):
    """Every timing table and pin capacitance of the view's cell, by key."""
    with open(path) as handle:
        root = parse(handle.read())
    libraries = [g for g in root[3] if g[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library")
    templates = {g[1][0]: g[2] for g in libraries[0][3] if g[0] == "lu_table_template"}
    cells = [g for g in libraries[0][3] if g[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    found = {}

    def pins(group, prefix):
        for child in group[3]:
            if child[0] in ("pin", "bus"):
                name = prefix + child[1][0]
                if "capacitance" in child[2]:
                    found[(name, "capacitance")] = ([float(child[2]["capacitance"])], [])
                for timing in (g for g in child[3] if g[0] == "timing"):
                    attributes = timing[2]
                    base = (name, attributes.get("related_pin", ""), attributes.get("timing_type", ""),
                            attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""))
                    for group in (g for g in timing[3] if g[0] in TABLES):
                        key = base + (group[0],)
                        if key in found:
                            raise ValueError(f"{path}: {key} twice")
                        found[key] = table(group, templates)
                if child[0] == "bus":
                    pins(child, name + ".")
    pins(cells[0], "")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--clock-pins", nargs="*", default=[],
                        help="pins whose own arcs are listed but not held to the limit")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    failures = []
    if not before:
        failures.append("no arcs in the first view")
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))
    for key in missing[:5]:
        failures.append(f"arc {key} only in the first view")
    for key in extra[:5]:
        failures.append(f"arc {key} only in the second view")

    worst_time = (0.0, None)
    worst_capacitance = (0.0, None)
    reported = []
    for key in sorted(set(before) & set(after)):
        old, old_axes = before[key]
        new, new_axes = after[key]
        if not old:
            continue
        if [len(a) for a in old_axes] == [len(a) for a in new_axes] and len(old) == len(new) and old_axes == new_axes:
            difference = max(abs(a - b) for a, b in zip(old, new))
        elif old_axes and new_axes and len(old_axes) == len(new_axes):
            # index points moved: the second view is read at the first one's points
            points = [(x,) for x in old_axes[0]] if len(old_axes) == 1 else \
                [(x, y) for x in old_axes[0] for y in old_axes[1]]
            difference = max(abs(a - lookup(new, new_axes, p)) for a, p in zip(old, points))
        else:
            failures.append(f"arc {key}: tables of different shape")
            continue
        if key[0] in args.clock_pins:
            reported.append((key, difference, old, new))
        elif key[1] == "capacitance":
            worst_capacitance = max(worst_capacitance, (difference, key), key=lambda item: item[0])
        else:
            worst_time = max(worst_time, (difference, key), key=lambda item: item[0])

    print(f"compare_views: {args.label} {len(before)} arcs and pin loads, {len(missing)} missing, {len(extra)} added")
    print(f"compare_views: {args.label} largest timing difference {worst_time[0]:.3f} ps at {worst_time[1]}")
    print(f"compare_views: {args.label} largest pin load difference {worst_capacitance[0]:.4f} fF at {worst_capacitance[1]}")
    for key, difference, old, new in reported:
        print(f"compare_views: {args.label} clock pin arc {key} moved by up to {difference:.3f} ps "
              f"(first values {old[0]:.2f} and {new[0]:.2f})")
    if worst_time[0] > args.limit_ps:
        failures.append(f"timing differs by {worst_time[0]:.3f} ps, limit {args.limit_ps} ps")
    for failure in failures:
        print(f"compare_views: {args.label} {failure}")
    print(f"compare_views: {'FAIL' if failures else 'PASS'} {args.label}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
