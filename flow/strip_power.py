#!/usr/bin/env python3
"""Macro Liberty without power."""

import argparse
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, brace):
    """Index just past the brace that closes the one at brace, skipping strings and comments."""
    depth = 0
    index = brace
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1) + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unclosed group at offset {brace}")


def groups(text, name):
    """(start, end) of every group called name, whole lines included."""
    found = []
    for match in re.finditer(rf"(^[ \t]*)?\b{name}\s*\([^)]*\)\s*\{{", text, re.M):
        end = group_end(text, match.end() - 1)
        if match.group(1) is not None and text.startswith("\n", end):
            end += 1
        found.append((match.start(), end))
    return found


def strip(text):
    counts = {}
    for name in POWER_GROUPS:
        spans = groups(text, name)
        counts[name] = len(spans)
        for start, end in reversed(spans):
            text = text[:start] + text[end:]
    for name in POWER_ATTRIBUTES:
        text, counts[name] = re.subn(rf"^[ \t]*{name}\s*:[^;]*;[ \t]*\n", "", text, flags=re.M)
    return text, counts


def timing_groups(text):
    return [text[start:end] for start, end in groups(text, "timing")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        original = handle.read()
    try:
        stripped, counts = strip(original)
        before = timing_groups(original)
        after = timing_groups(stripped)
    except ValueError as error:
        print(f"strip_power: FAIL {arguments.source}: {error}", file=sys.stderr)
        return 1

    # Check that timing is untouched and no power is left
    failures = []
    if not before or after != before:
        failures.append(f"timing groups differ ({len(before)} in the source)")
    for name in POWER_GROUPS + POWER_ATTRIBUTES:
        if re.search(rf"\b{name}\b", stripped):
            failures.append(f"{name} is left")
    if failures:
        for failure in failures:
            print(f"strip_power: FAIL {arguments.source}: {failure}", file=sys.stderr)
        return 1

    with open(arguments.target, "w") as handle:
        handle.write(stripped)
    removed = ", ".join(f"{count} {name}" for name, count in counts.items())
    print(f"strip_power: {arguments.target}: removed {removed}; {len(before)} timing groups kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
