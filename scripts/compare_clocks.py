#!/usr/bin/env python3
"""Clock arrivals of a changed level against its release, one corner."""

import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            kind, pin, late, early = fields
            arrivals[(kind, pin)] = (float(late), float(early))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label", required=True)
    parser.add_argument("--register-limit-ps", type=float, required=True)
    parser.add_argument("--macro-limit-ps", type=float,
                        help="bound on each macro clock pin's move; without it the moves are listed only")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    failures = []

    # registers
    registers = [key for key in before if key[0] == "register"]
    if not registers:
        failures.append("no register clock pins in the release's file")
    missing = [key[1] for key in registers if key not in after]
    added = [key[1] for key in after if key[0] == "register" and key not in before]
    for pin in missing[:5]:
        failures.append(f"register clock pin {pin} is gone")
    for pin in added[:5]:
        failures.append(f"register clock pin {pin} is new")
    worst = (0.0, "")
    for key in registers:
        if key in after:
            move = max(abs(a - b) for a, b in zip(before[key], after[key]))
            worst = max(worst, (move, key[1]))
    print(f"compare_clocks: {args.label} {len(registers)} register clock pins, largest move "
          f"{worst[0]:.3f} ps at {worst[1]}, limit {args.register_limit_ps} ps")
    if worst[0] > args.register_limit_ps:
        failures.append(f"a register clock moved by {worst[0]:.3f} ps")

    # macros
    macros = [key for key in before if key[0] == "macro"]
    if not macros:
        failures.append("no macro clock pins in the release's file")
    for key in macros:
        if key not in after:
            failures.append(f"macro clock pin {key[1]} is gone")
            continue
        move = after[key][0] - before[key][0]
        print(f"compare_clocks: {args.label} {key[1]} at {before[key][0]:.1f} ps, now {after[key][0]:.1f} ps "
              f"({move:+.1f} ps)")
        if args.macro_limit_ps is not None and abs(move) > args.macro_limit_ps:
            failures.append(f"{key[1]} moved by {move:+.1f} ps, limit {args.macro_limit_ps} ps")

    # gates' enables
    for key in sorted(k for k in after if k[0] == "gate_enable_slack" and k not in before):
        setup, hold = after[key]
        print(f"compare_clocks: {args.label} new gate enable {key[1]}: setup slack {setup:.1f} ps, "
              f"hold slack {hold:.1f} ps")
        if setup < 0 or hold < 0:
            failures.append(f"{key[1]} misses its enable timing")

    for failure in failures:
        print(f"compare_clocks: {args.label} {failure}")
    print(f"compare_clocks: {'FAIL' if failures else 'PASS'} {args.label}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
