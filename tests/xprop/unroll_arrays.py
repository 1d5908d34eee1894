#!/usr/bin/env python3
# Whole-array assignments for Icarus

# Icarus 13 rejects an assignment of one unpacked array to another, so this
# copies a source file and writes each such assignment as a loop over the
# elements. Nothing else in the file changes.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find unpacked arrays of one dimension
sizes = {}
for match in re.finditer(r"^\s*(?:logic|reg|wire|\w+_t)\b[^;=(]*?\b(\w+)\s*\[\s*(\w+)\s*\]\s*;", text, re.M):
    sizes[match.group(1)] = match.group(2)

# Rewrite assignments of a whole array
pattern = re.compile(r"^(\s*)(\w+)\s*(<=|=)\s*(\w+)\s*;", re.M)
count = 0


def unroll(match):
    global count
    indent, left, operator, right = match.groups()
    if left in sizes and right in sizes and sizes[left] == sizes[right]:
        count += 1
        size = sizes[left]
        return f"{indent}for (int element = 0; element < {size}; element++) {left}[element] {operator} {right}[element];"
    return match.group(0)


text = pattern.sub(unroll, text)
open(target, "w").write(text)
if count:
    print(f"  {source}: {count} whole-array assignment(s) unrolled")
