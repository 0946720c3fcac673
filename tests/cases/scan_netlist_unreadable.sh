#!/bin/bash
# Slice netlist with an assign that the chain tracer does not read
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

sed -i 's/^endmodule$/ wire scan_en_inverted;\n assign scan_en_inverted = ~scan_en;\nendmodule/' $case_dir/final.v
grep -q '^ assign scan_en_inverted = ~scan_en;$' $case_dir/final.v
