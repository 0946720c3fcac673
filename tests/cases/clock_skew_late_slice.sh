#!/bin/bash
# Top netlist with eight delay cells in front of the clock of slice 0's root gate
set -euo pipefail
case_dir=$1

cp build/horsefly_ecc/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

python3 tests/cases/delay_chain.py $case_dir/final.v u_root_gate_0.u_icg CLK
