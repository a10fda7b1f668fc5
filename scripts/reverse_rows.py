#!/usr/bin/env python3
"""Rename the matcher's two-dimensional register arrays with each row reversed.

The copy names element [i][k] of an array with rows of N elements as [i][N-1-k].
It is wrong by the RTL on purpose: it shows which pairing the rtl check of
sign-off makes for these arrays.
"""
import re
import sys

# Row lengths from rtl/lce_cmp_match.sv: four earlier words, twelve stored words
ROWS = {"group": 4, "stored": 12}
ARRAY = re.compile(r"\\((?:decide|select)_(group|stored)_(?:full|upper3|upper2))\[(\d+)\]\[(\d+)\]")


def reverse(match):
    row = ROWS[match.group(2)]
    element = int(match.group(4))
    if element >= row:
        sys.exit(f"reverse_rows: {match.group(0)} lies outside a row of {row}")
    return f"\\{match.group(1)}[{match.group(3)}][{row - 1 - element}]"


source, target = sys.argv[1:3]
text, count = ARRAY.subn(reverse, open(source).read())
if not count:
    sys.exit(f"reverse_rows: no register of the matcher's arrays found in {source}")
open(target, "w").write(text)
print(f"reverse_rows: renamed {count} references in {target}")
