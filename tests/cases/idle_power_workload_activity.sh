#!/bin/bash
# Slice power step given the workload window's activity as the idle window's
set -euo pipefail
case_dir=$1
damage=${CASE_DAMAGE:-yes}

# The activity files live only between the check's simulation and power steps, so the case wraps the
# power step and replaces the idle file there.
cat > $case_dir/power_step <<END
#!/bin/bash
set -euo pipefail
if [ $damage != no ]; then
  cmp -s \$POWER_BUILD/workload.vcd \$POWER_BUILD/idle.vcd && { echo "idle activity is the workload's already"; exit 1; }
  ln -f \$POWER_BUILD/workload.vcd \$POWER_BUILD/idle.vcd
  echo "idle activity replaced by the workload's"
fi
exec "\$@"
END
chmod +x $case_dir/power_step
