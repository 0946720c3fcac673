#!/bin/bash
# Placed slice with the first inversion XNOR moved 20 um from its register
set -euo pipefail
case_dir=$1

cp build/ecc_slice/placed.def $case_dir/placed.def
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

# Move it toward the middle of the die, so that it stays inside.
python3 - $case_dir/placed.def <<'END'
import re
import sys

path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die_x = [int(x) for x in re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M).groups()]
cell = re.compile(r"^(\s*- spare_invert_xnor_0 \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", re.M)
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"spare_invert_xnor_0 is placed {len(found)} times")
x = int(found[0][1])
step = 20 * units if x < sum(die_x) / 2 else -20 * units
text = cell.sub(lambda match: f"{match.group(1)}{x + step}{match.group(3)}", text)
open(path, "w").write(text)
print(f"spare_invert_xnor_0 moved from x {x} to {x + step}")
END
