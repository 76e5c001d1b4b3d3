#!/usr/bin/env python3
"""Liberty timing group order"""

# write_timing_model lists the timing groups of a pin with arcs to two clocks in an order that changes from one
# session to the next. The committed views are compared with each new build group by group, so the groups of every
# pin are put in one order here: by related pin, timing type and sense, then by their text.

import re
import sys

HEADER = re.compile(r"^\s*([A-Za-z_][\w]*)\s*\(.*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]*)\"?\s*;")


def parse(lines, start, path):
    items = []
    index = start
    while index < len(lines):
        line = lines[index]
        if line.strip() == "}":
            return items, index
        match = HEADER.match(line)
        if match:
            children, close = parse(lines, index + 1, path)
            if close >= len(lines):
                sys.exit(f"liberty order: {path}: group at line {index + 1} is not closed")
            items.append({"name": match.group(1), "head": line, "items": children, "tail": lines[close]})
            index = close + 1
        elif "{" in line or "}" in line:
            sys.exit(f"liberty order: {path}: line {index + 1} not understood: {line.strip()}")
        else:
            items.append(line)
            index += 1
    return items, index


def text(item):
    if isinstance(item, str):
        return item + "\n"
    return item["head"] + "\n" + "".join(text(child) for child in item["items"]) + item["tail"] + "\n"


def key(group):
    found = {"related_pin": "", "timing_type": "", "timing_sense": ""}
    for child in group["items"]:
        if isinstance(child, str):
            match = ATTRIBUTE.match(child)
            if match:
                found[match.group(1)] = match.group(2)
    return (found["related_pin"], found["timing_type"], found["timing_sense"], text(group))


def order(items):
    moved = 0
    for item in items:
        if not isinstance(item, str):
            moved += order(item["items"])
    places = [index for index, item in enumerate(items) if not isinstance(item, str) and item["name"] == "timing"]
    groups = sorted((items[index] for index in places), key=key)
    for index, group in zip(places, groups):
        if items[index] is not group:
            moved += 1
        items[index] = group
    return moved


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_order.py FILE.lib")
    path = sys.argv[1]
    with open(path) as file:
        lines = file.read().splitlines()
    items, end = parse(lines, 0, path)
    if end != len(lines):
        sys.exit(f"liberty order: {path}: unmatched closing brace at line {end + 1}")
    moved = order(items)
    with open(path, "w") as file:
        file.write("".join(text(item) for item in items))
    print(f"liberty order: {path}: {moved} timing groups moved")


if __name__ == "__main__":
    main()
