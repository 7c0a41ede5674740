#!/bin/bash
# ============================================================================
# round_check.sh : SAT proof of the product rounding
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/focuser/round_check}
mkdir -p "$output"

sources="rtl/focuser/tw_focuser_pkg.sv rtl/range/tw_range_chain.sv rtl/range/tw_range_cmul.sv \
         rtl/focuser/tw_focuser_multiplier.sv rtl/focuser/tw_focuser_cmul.sv tb/focuser/round_check.sv"

# ---------------------------------------------------------------- one proof per product and shift
# The sum registers are free in the first step of a one-step proof, so the
# rounded product is compared with round_limit for every 37-bit sum. The
# carry chain is read in its behavioural form, with SYNTHESIS undefined.
for unit in 0 1 2; do
  for shift in 16 17; do
    yosys -q -l "$output/unit_${unit}_shift_${shift}.log" -p "
      read_slang -U SYNTHESIS $sources --top round_check -G SHIFT=$shift -G UNIT=$unit
      proc
      memory
      flatten
      opt_clean
      sat -seq 1 -set real_value g_product.dut.real_sum -set imag_value g_product.dut.imag_sum \
          -prove product expected -verify"
    grep -q "SUCCESS" "$output/unit_${unit}_shift_${shift}.log"
    echo "unit $unit shift $shift: rounding equals round_limit"
  done
done
