#!/usr/bin/env python3
"""Damaged copies of the hand-off views."""

import argparse
import re
import shutil
import sys
from pathlib import Path

TOP = "wobble_detector"
VIEWS = ["lef", "verilog", "lib"]
KINDS = ["side", "arc", "fast", "port"]


class Refusal(Exception):
    pass


def one_file(directory, pattern):
    files = sorted(directory.glob(pattern))
    if len(files) != 1:
        raise Refusal(f"{directory} holds {len(files)} files matching {pattern}, not one")
    return files[0]


def pin_block(text, name):
    # Find the lines of one LEF pin
    match = re.search(rf"^[ \t]*PIN {re.escape(name)}[ \t]*\n.*?^[ \t]*END {re.escape(name)}[ \t]*\n",
                      text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Refusal(f"the abstract has no PIN {name}")
    return match


def closing_brace(text, start):
    # Find the brace that closes the one at start, past strings and comments
    depth = 0
    position = start
    while position < len(text):
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1) + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise Refusal("a Liberty group is not closed")


def move_to_south(destination):
    # Move the res_valid shape onto the south edge, keeping its size
    path = one_file(destination / "lef", "*.lef")
    text = path.read_text()
    block = pin_block(text, "res_valid")
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group()))
    if not rects:
        raise Refusal("PIN res_valid has no RECT")
    bottom = min(min(float(rect.group(2)), float(rect.group(4))) for rect in rects)
    if abs(bottom) < 0.005:
        raise Refusal("PIN res_valid already lies on the south edge")
    moved = block.group()
    for rect in reversed(rects):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        shifted = f"RECT  {x1:g} {y1 - bottom:g} {x2:g} {y2 - bottom:g} ;"
        moved = moved[:rect.start()] + shifted + moved[rect.end():]
    path.write_text(text[:block.start()] + moved + text[block.end():])
    return f"moved PIN res_valid down by {bottom:g} um onto the south edge of {path}"


def remove_port(destination):
    # Remove the lens_ack pin from the abstract
    path = one_file(destination / "lef", "*.lef")
    text = path.read_text()
    block = pin_block(text, "lens_ack")
    path.write_text(text[:block.start()] + text[block.end():])
    return f"removed PIN lens_ack from {path}"


def remove_arcs(destination):
    # Remove every timing group of res_ready from the func fast model
    path = destination / "lib" / f"{TOP}_func_fast.lib"
    if not path.is_file():
        raise Refusal(f"{path} is missing")
    text = path.read_text()
    pin = re.search(r'\bpin\s*\(\s*"?res_ready"?\s*\)\s*\{', text)
    if not pin:
        raise Refusal(f"{path} has no pin res_ready")
    end = closing_brace(text, pin.end() - 1)
    body = text[pin.end():end]
    removed = 0
    while True:
        timing = re.search(r"[ \t]*\btiming\s*\(\s*\)\s*\{", body)
        if not timing:
            break
        close = closing_brace(body, timing.end() - 1)
        following = close + 1
        if body[following:following + 1] == "\n":
            following += 1
        body = body[:timing.start()] + body[following:]
        removed += 1
    if removed == 0:
        raise Refusal(f"pin res_ready in {path} has no timing group")
    path.write_text(text[:pin.end()] + body + text[end:])
    return f"removed {removed} timing groups of pin res_ready from {path}"


def copy_slow_delays(destination):
    # Put the func slow model under the fast library name and nom_ lines
    slow_path = destination / "lib" / f"{TOP}_func_slow.lib"
    fast_path = destination / "lib" / f"{TOP}_func_fast.lib"
    for path in (slow_path, fast_path):
        if not path.is_file():
            raise Refusal(f"{path} is missing")
    slow, fast = slow_path.read_text(), fast_path.read_text()
    keep = re.compile(r"^[ \t]*(library\s*\(|nom_\w+\s*:).*$", re.MULTILINE)
    fast_lines = {re.sub(r"\W.*", "", line.group().strip()): line.group() for line in keep.finditer(fast)}
    slow_lines = {re.sub(r"\W.*", "", line.group().strip()): line.group() for line in keep.finditer(slow)}
    if "library" not in fast_lines or set(fast_lines) != set(slow_lines):
        raise Refusal(f"the library and nom_ lines of {slow_path.name} and {fast_path.name} differ in kind")
    text = keep.sub(lambda line: fast_lines[re.sub(r"\W.*", "", line.group().strip())], slow)
    fast_path.write_text(text)
    return (f"copied {slow_path.name} over {fast_path.name}, keeping its "
            f"{', '.join(sorted(fast_lines))} lines")


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and damage one thing.")
    parser.add_argument("source", type=Path, help="directory holding lef/, verilog/ and lib/")
    parser.add_argument("destination", type=Path, help="directory for the damaged copy")
    parser.add_argument("kind", choices=KINDS, help="what to damage")
    args = parser.parse_args()

    # Refuse to damage the views themselves
    source, destination = args.source.resolve(), args.destination.resolve()
    if destination == source or source in destination.parents or destination in source.parents:
        print(f"break_views: {destination} overlaps {source}", file=sys.stderr)
        return 1

    # Copy the views
    for view in VIEWS:
        if not (source / view).is_dir():
            print(f"break_views: {source / view} is missing", file=sys.stderr)
            return 1
        if (destination / view).is_symlink():
            (destination / view).unlink()
        elif (destination / view).exists():
            shutil.rmtree(destination / view)
        shutil.copytree(source / view, destination / view)
    print(f"break_views: copied {', '.join(VIEWS)} from {source} to {destination}")

    # Damage one thing
    damage = {"side": move_to_south, "arc": remove_arcs, "fast": copy_slow_delays, "port": remove_port}
    try:
        print(f"break_views: {args.kind}: {damage[args.kind](destination)}")
    except Refusal as refusal:
        print(f"break_views: {args.kind}: nothing damaged, {refusal}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
