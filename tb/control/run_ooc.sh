#!/bin/bash
# ============================================================================
# run_ooc.sh : control units synthesized and timed out of context
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/control/ooc}
frequency=${FREQUENCY:-120}
seed=${SEED:-1}
units=${UNITS:-"tw_control tw_burst_timing tw_burst_events tw_doppler"}
parallel=${PARALLEL:-2}
mkdir -p "$output"

sources="rtl/common/tw_pkg.sv rtl/control/tw_control_pkg.sv rtl/control/tw_control_divider.sv"
sources="$sources rtl/control/tw_control_envelope.sv rtl/control/tw_control.sv"
sources="$sources rtl/control/tw_burst_timing.sv rtl/control/tw_doppler.sv rtl/top/tw_burst_events.sv"

# ---------------------------------------------------------------- synthesis, as in flow/synth.sh
for unit in $units; do
  yosys -q -l "$output/yosys_$unit.log" -p "
    read_slang $sources --top $unit
    proc
    setattr -set keep 1 a:keep %ci1 c:* %i
    synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top $unit -run begin:map_gates
    techmap -map +/techmap.v -map flow/ccu2c_map.v
    synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top $unit -run map_gates:
    write_json $output/$unit.json
    tee -o $output/utilization_$unit.txt stat"
done

# ---------------------------------------------------------------- place and route, PARALLEL units at a time
running=0
for unit in $units; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/$unit.json" \
    --out-of-context --placer static --freq "$frequency" --seed "$seed" \
    --report "$output/report_$unit.json" --log "$output/nextpnr_$unit.log" --quiet &
  running=$((running + 1))
  if [ "$running" -ge "$parallel" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

# ---------------------------------------------------------------- every unit must have met the clock
status=0
for unit in $units; do
  final=$(grep "Max frequency for clock" "$output/nextpnr_$unit.log" 2>/dev/null | tail -n 1 || true)
  if [[ "$final" != *"(PASS at"* ]]; then
    echo "$unit: no passing timing report" >&2
    status=1
  fi
done
exit $status
