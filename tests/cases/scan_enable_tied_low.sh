#!/bin/bash
# Slice netlist with the scan enable of one flop tied low
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

python3 - $case_dir/final.v <<'END'
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(\n\s*SDF\w+\s+\S+\s+\([^;]*?\.SE\()[^()]*\)", r"\g<1>1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan flop with an SE pin")
open(path, "w").write(text)
END
