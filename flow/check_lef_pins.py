#!/usr/bin/env python3
"""Pins of two abstracts of one block: every pin of the first, with its direction, use, layers
and shapes, must stand unchanged in the second, and the second may add none."""

import argparse
import sys


def read_pins(path):
    pins = {}
    macro = None
    name = None
    body = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                name = words[1]
                body = []
            elif name and words == ["END", name]:
                pins[name] = body
                name = None
            elif name:
                body.append(" ".join(words))
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins must stay")
    parser.add_argument("changed", help="abstract of the changed block")
    args = parser.parse_args()

    try:
        reference_macro, reference = read_pins(args.reference)
        changed_macro, changed = read_pins(args.changed)
    except (OSError, ValueError) as error:
        print(f"miss: {error}")
        print("LEF PINS FAIL: an abstract could not be read")
        return 1

    misses = []
    if reference_macro != changed_macro:
        misses.append(f"macro {changed_macro}, not {reference_macro}")
    if not reference:
        misses.append(f"{args.reference} has no pin")
    for name, body in sorted(reference.items()):
        if name not in changed:
            misses.append(f"{name} is missing")
        elif changed[name] != body:
            first = next(i for i, (a, b) in enumerate(zip(body + [""], changed[name] + [""])) if a != b)
            was = body[first] if first < len(body) else "nothing"
            now = changed[name][first] if first < len(changed[name]) else "nothing"
            misses.append(f"{name} differs: '{was}' became '{now}'")
    for name in sorted(set(changed) - set(reference)):
        misses.append(f"{name} is new")

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"LEF PINS {verdict}: {len(reference)} pins of {reference_macro} compared, {len(misses)} differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
