#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", re.MULTILINE)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.MULTILINE)
    pieces = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed += 1
    pieces.append(text[position:])
    stripped, attributes = POWER_ATTRIBUTES.subn("", "".join(pieces))
    return stripped, removed, attributes


def main():
    parser = argparse.ArgumentParser(description="Copy macro Liberty views without their power groups.")
    parser.add_argument("output", type=pathlib.Path, help="folder for the copies")
    parser.add_argument("views", nargs="+", type=pathlib.Path, help="kit Liberty files")
    args = parser.parse_args()

    # Sign-off adds each macro's specification power on top of Liberty, and the kit's views carry
    # placeholder internal power and leakage, so every power group goes.
    args.output.mkdir(parents=True, exist_ok=True)
    for view in args.views:
        stripped, groups, attributes = strip_power(view.read_text())
        if groups == 0:
            sys.exit(f"{view}: no power group found, so the view is not the one this script expects")
        if re.search(r"\b(internal_power|leakage_power)\s*\(", stripped):
            sys.exit(f"{view}: power groups left after stripping")
        target = args.output / view.name
        header = f"/* Written by flow/common/strip_macro_power.py from {view.name}: power groups removed. */\n"
        target.write_text(header + stripped)
        print(f"{target}: {groups} power groups and {attributes} leakage attributes removed")


if __name__ == "__main__":
    main()
