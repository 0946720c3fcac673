#!/bin/bash
# Top netlist with the enable of slice 0's root clock gate tied low
set -euo pipefail
case_dir=$1

cp build/horsefly_ecc/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

python3 - $case_dir/final.v <<'END'
import re
import sys

path = sys.argv[1]
text = open(path).read()
gate = r"(\\u_root_gate_0\.u_icg\s+\([^;]*?\.ENA\()[^()]*\)"
text, count = re.subn(gate, r"\g<1>1'b0)", text)
if count != 1:
    sys.exit(f"{count} enables of u_root_gate_0 found")
open(path, "w").write(text)
END
