#!/bin/bash
# Slice layout named but not there
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.def $case_dir/final.def
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

rm $case_dir/final.def
