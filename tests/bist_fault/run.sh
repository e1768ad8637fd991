#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/bist_fault
out=${BIST_FAULT_BUILD:-$root/build/bist_fault}
models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="$root/rtl/mbist_ctrl.v $root/rtl/mbist_collar.v $root/rtl/hit_bank.v $root/rtl/cal_ram.v $root/rtl/sync_2ff.v $root/rtl/reset_sync.v"
kit_bank="$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
kit_cal="$models/RM_IHPSG13_1P_512x16_c2_bm_bist.v $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bad_bank=$here/RM_IHPSG13_2P_512x32_c2_bm_bist.v
bad_cal=$here/RM_IHPSG13_1P_512x16_c2_bm_bist.v

passed=0
failed=0

# tools and models
for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "bist_fault: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
for file in $kit_bank $kit_cal; do
    if [ ! -f "$file" ]; then
        echo "bist_fault: SRAM model $file not found (PDK_ROOT)"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

mkdir -p "$out"

run_case() {
    name=$1
    sources=$2
    defines=$3
    log=$out/$name.log
    if iverilog -g2005 -DFUNCTIONAL $defines -o "$out/$name.vvp" \
            "$here/bist_fault_tb.v" $rtl $sources > "$log" 2>&1 &&
        vvp -n "$out/$name.vvp" >> "$log" 2>&1 &&
        grep -q "^CASE PASS" "$log"; then
        passed=$((passed + 1))
        echo "pass  $name: $(grep '^bist_done' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log $log)"
        tail -5 "$log"
    fi
}

# pdk models, then each fault on its own RAM
run_case good_models "$kit_bank $kit_cal" \
    "-DEXPECT_RAM_FAIL=16'h0000"
run_case fault_models_idle "$bad_bank $bad_cal" \
    "-DEXPECT_RAM_FAIL=16'h0000"
run_case bank3_cell_stuck_1 "$bad_bank $kit_cal" \
    "-DFAULT_BANK=3 -DFAULT_B_OUTPUT=0 -DFAULT_ADDR=200 -DFAULT_BIT=17 -DFAULT_VALUE=1 -DEXPECT_RAM_FAIL=16'h0008"
run_case bank0_cell_stuck_0 "$bad_bank $kit_cal" \
    "-DFAULT_BANK=0 -DFAULT_B_OUTPUT=0 -DFAULT_ADDR=511 -DFAULT_BIT=31 -DFAULT_VALUE=0 -DEXPECT_RAM_FAIL=16'h0001"
run_case bank6_port_b_stuck_0 "$bad_bank $kit_cal" \
    "-DFAULT_BANK=6 -DFAULT_B_OUTPUT=1 -DFAULT_ADDR=0 -DFAULT_BIT=4 -DFAULT_VALUE=0 -DEXPECT_RAM_FAIL=16'h0040"
run_case cal5_cell_stuck_0 "$kit_bank $bad_cal" \
    "-DFAULT_CAL=5 -DFAULT_ADDR=0 -DFAULT_BIT=0 -DFAULT_VALUE=0 -DEXPECT_RAM_FAIL=16'h2000"
run_case cal7_cell_stuck_1 "$kit_bank $bad_cal" \
    "-DFAULT_CAL=7 -DFAULT_ADDR=300 -DFAULT_BIT=15 -DFAULT_VALUE=1 -DEXPECT_RAM_FAIL=16'h8000"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
