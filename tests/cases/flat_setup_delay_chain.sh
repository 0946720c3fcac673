#!/bin/bash
# Top netlist with eight delay cells in front of a DRAM read data register
set -euo pipefail
case_dir=$1

cp build/horsefly_ecc/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

python3 tests/cases/delay_chain.py $case_dir/final.v 'u_channel_1.read_data[221]$_DFF_P_' D
