#!/bin/bash
# Collects one level of one revision for chip integration:
#   scripts/handoff.sh OUT LEVEL LEVEL_BUILD VIEWS GDS SIGNOFF_REPORT POWER_LOG
set -eo pipefail

out=$1
level=$2
level_build=$3
views=$4
gds=$5
report=$6
power_log=$7

rm -rf "$out"
mkdir -p "$out"

# views and layout
files=("$gds" "$level_build/final.v" "$views/$level.lef")
for corner in ss tt ff; do
  files+=("$views/${level}_$corner.lib" "$views/${level}_$corner.spef")
done
for mode in func shift; do
  files+=("constraints/${level}_$mode.sdc")
done
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing: $file"
    exit 1
  fi
done
cp "$gds" "$out/$level.gds"
cp "$level_build/final.v" "$out/$level.v"
cp "$views/$level.lef" "$out/"
for corner in ss tt ff; do
  cp "$views/${level}_$corner.lib" "$views/${level}_$corner.spef" "$out/"
done
for mode in func shift; do
  cp "constraints/${level}_$mode.sdc" "$out/"
done

# sign-off verdict and figures of the level's whole run
if [ ! -s "$report" ]; then
  echo "missing: $report"
  exit 1
fi
cp "$report" "$out/signoff_report.json"
python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "$report" > "$out/signoff_verdict.txt"

# idle power from the project's check
figure=$(grep -h '^FIGURE idle_power_pct ' "$power_log" || true)
if [ -z "$figure" ]; then
  echo "no idle power figure in $power_log"
  exit 1
fi
echo "$figure" > "$out/idle_power.txt"

(cd "$out" && sha256sum -- * > SHA256SUMS)
echo "$out: $(ls "$out" | wc -l) files, sign-off $(cat "$out/signoff_verdict.txt"), $figure"
