#!/bin/bash
# RTL of the read output register without the reset of unit_rd_valid
set -euo pipefail
case_dir=$1

cp rtl/ecc_read_output.sv $case_dir/ecc_read_output.sv
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

# the first assignment of the low value is the one in the reset branch
line=$(grep -n -m1 "^ *unit_rd_valid <= 1'b0;$" $case_dir/ecc_read_output.sv | cut -d: -f1 || true)
test -n "$line" || { echo "no reset of unit_rd_valid"; exit 1; }
sed -n "$((line - 1))p" $case_dir/ecc_read_output.sv | grep -q 'if (!rst_n)' \
  || { echo "line $line is not in the reset branch"; exit 1; }
sed -i "${line}d" $case_dir/ecc_read_output.sv
