#!/usr/bin/env python3
# Mutated RTL copy

import argparse
import re
import shutil
import sys
from pathlib import Path

# Mutant descriptions as the mutation check prints them
DESCRIPTION = re.compile(
    r"^(?P<file>rtl/[\w.]+):(?P<line>\d+): (?P<signal>[\w.]+)\[(?P<bit>\d+)\] stuck at (?P<value>[01]) "
    r"in '(?P<text>.+?)'(?:, in the logic|$)")


def fail(message):
    print(f"mutate_rtl: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one stuck bit applied at one line")
    parser.add_argument("--description", required=True, help="the mutant as the mutation check describes it")
    parser.add_argument("--when", default="", help="condition on loop indexes that selects the unrolled copy")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    # Read the place and the change
    match = DESCRIPTION.match(args.description)
    if not match:
        fail(f"description not understood: {args.description}")
    source = Path(match["file"])
    line_number = int(match["line"])
    signal = match["signal"].split(".")[-1]
    bit = int(match["bit"])
    value = match["value"]
    text = match["text"]
    print(f"mutate_rtl: {source}:{line_number}, {signal}[{bit}] stuck at {value} in '{text}'")

    # Copy every RTL file
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source.parent, out)

    # Find the operand in the quoted text on its line
    lines = (out / source.name).read_text().split("\n")
    if line_number > len(lines) or text not in lines[line_number - 1]:
        fail(f"'{text}' not found at {source}:{line_number}")
    operand = re.search(rf"\b{re.escape(signal)}\b", text)
    if not operand:
        fail(f"{signal} is not an operand of '{text}'")

    # Build the operand with the bit forced, only in the selected copy
    width_match = re.search(rf"logic\s*\[(\d+):0\]\s*{re.escape(signal)}\s*;", "\n".join(lines))
    if not width_match:
        fail(f"declaration of {signal} not found in {source}")
    high = int(width_match[1])
    parts = []
    for index in range(high, -1, -1):
        parts.append(f"1'b{value}" if index == bit else f"{signal}[{index}]")
    forced = "{" + ", ".join(parts) + "}"
    if args.when:
        forced = f"(({args.when}) ? {forced} : {signal})"
    mutated_text = text[:operand.start()] + forced + text[operand.end():]

    # Write the changed line
    lines[line_number - 1] = lines[line_number - 1].replace(text, mutated_text, 1)
    (out / source.name).write_text("\n".join(lines))
    print(f"mutate_rtl: wrote {out / source.name}:{line_number}: {lines[line_number - 1].strip()}")


if __name__ == "__main__":
    main()
