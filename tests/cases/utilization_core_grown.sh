#!/bin/bash
# Slice layout with the die and the core grown by 27 um to the north
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.def $case_dir/final.def
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

# A full-width row at the new top edge stretches the core, which is the rows' bounding box.
python3 - $case_dir/final.def <<'END'
import re
import sys

path = sys.argv[1]
growth = 27000
text = open(path).read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
if not die or not rows:
    sys.exit("no die area or rows")
site, _, _, _, _, step = rows[0]
left = min(int(row[1]) for row in rows)
right = max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows)
top = max(int(row[2]) for row in rows)
height = int(die.group(2)) + growth
text = text.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {die.group(1)} {height} ) ;")
row = f"ROW ROW_grown {site} {left} {top + growth} N DO {(right - left) // int(step)} BY 1 STEP {step} 0 ;"
text = text.replace("\nROW ", "\n" + row + "\nROW ", 1)
open(path, "w").write(text)
END
grep -q '^ROW ROW_grown ' $case_dir/final.def
