#!/bin/bash
# Slice layout with every RVT cell made SLVT
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.def $case_dir/final.def
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $case_dir/final.def
! grep -q '_ASAP7_75t_R ' $case_dir/final.def
grep -q '_ASAP7_75t_SL ' $case_dir/final.def
