#!/bin/bash
# Slice netlist with three small delay cells in front of D of one array output register, which leaves it
# with positive setup slack under the reserve
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

python3 tests/cases/delay_chain.py $case_dir/final.v 'g_lane[1].u_lane.syndrome_2[6]$_DFF_P_' D \
  --cells 3 --cell HB2xp67_ASAP7_75t_R
