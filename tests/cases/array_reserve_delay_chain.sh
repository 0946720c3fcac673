#!/bin/bash
# Slice netlist with eight delay cells in front of the D pin of one array output register
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

register=$(grep -oE '^\s*SDFH\w+\s+\\?\S*u_lane\.check_2\S*' $case_dir/final.v | head -1 | awk '{print $2}' | sed 's/^\\//')
if [ -z "$register" ]; then
  echo "no array output register in the netlist"
  exit 1
fi
python3 tests/cases/delay_chain.py $case_dir/final.v "$register" D
