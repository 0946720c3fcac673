#!/bin/bash
# Slice netlist whose chain 0 ends on a flop named as a synchronizer's first stage
set -euo pipefail
case_dir=$1

cp build/ecc_slice/final.v $case_dir/final.v
[ "${CASE_DAMAGE:-yes}" = no ] && exit 0

# last flop of chain 0, as the tracer finds it
python3 scripts/scan_chains.py --top ecc_slice --header $case_dir/chains.svh --instance $case_dir/instance.svh \
  $case_dir/final.v > $case_dir/chains.log
last=$(sed -n 's/^chain 0: .*, last //p' $case_dir/chains.log)
test -n "$last" || { echo "chain 0 has no last flop"; exit 1; }

python3 - $case_dir/final.v "$last" <<'END'
import sys

path, last = sys.argv[1:]
text = open(path).read()
old = "\\" + last + " "
if text.count(old) != 1:
    sys.exit(f"{last} is not named exactly once")
open(path, "w").write(text.replace(old, "\\" + last.split("$")[0] + ".sync_stage1 "))
END
