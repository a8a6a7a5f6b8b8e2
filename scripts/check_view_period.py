#!/usr/bin/env python3
"""The minimum period that each timing view states for its clock pins, held
to a bin's clock.

    check_view_period.py --period-ps P VIEW.lib...

Every view must state at least one minimum_period constraint, and each of its
values must be at most P ps (the views are written in ps). A view without one,
or a value that cannot be read, fails.
"""

import argparse
import re
import sys

TIMING = re.compile(r'timing\s*\(\s*\)\s*\{')
PIN = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')


def minimum_periods(text):
    """(pin, value) for each value of every minimum_period timing group."""
    found = []
    for match in re.finditer(r'timing_type\s*:\s*minimum_period\s*;', text):
        start = text.rfind('timing()', 0, match.start())
        pin_match = None
        for pin_match in PIN.finditer(text, 0, start):
            pass
        pin = pin_match.group(1) if pin_match else '?'
        # the group's end: the brace that closes its timing() group
        depth = 0
        end = None
        for index in range(start, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    end = index
                    break
        if end is None:
            raise ValueError(f'unclosed minimum_period group at offset {start}')
        values = re.findall(r'values\s*\(\s*"([^"]*)"\s*\)', text[start:end])
        if not values:
            raise ValueError(f'minimum_period of pin {pin} has no values')
        for row in values:
            for value in row.split(','):
                found.append((pin, float(value)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--period-ps', type=float, required=True)
    parser.add_argument('views', nargs='+')
    args = parser.parse_args()
    status = 0
    for view in args.views:
        try:
            periods = minimum_periods(open(view).read())
        except (OSError, ValueError) as error:
            print(f'check_view_period: {view}: FAIL, {error}')
            status = 1
            continue
        if not periods:
            print(f'check_view_period: {view}: FAIL, no minimum_period in the view')
            status = 1
            continue
        pin, worst = max(periods, key=lambda item: item[1])
        verdict = 'pass' if worst <= args.period_ps else 'FAIL'
        if verdict == 'FAIL':
            status = 1
        print(f'check_view_period: {view}: {verdict}, minimum period {worst:.3f} ps at pin {pin} '
              f'against {args.period_ps:g} ps ({len(periods)} values)')
    return status


if __name__ == '__main__':
    sys.exit(main())
