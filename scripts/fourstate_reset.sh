#!/bin/bash
# Four-state reset check of the RTL in Icarus: scripts/fourstate_reset.sh [build folder]
set -euo pipefail

build=${1:-build/checks/fourstate}
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
if [ -z "$rtl" ] || [ -z "$macros" ]; then
  echo "fourstate reset: FAIL, no RTL files or macros in design.json"
  exit 1
fi

# Kit SRAM models, read in place
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  models="$models $sram/$macro.v"
done

# FUNCTIONAL picks the models' branch without timing checks, whose delayed
# nets Icarus leaves undriven. Icarus reports every constant select in an
# always_comb as unsupported and only widens the sensitivity list, so we keep
# those lines in the log.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s katabatic_cir_x_tb -o "$build/x_tb.vvp" \
    tests/fourstate/katabatic_cir_x_tb.sv tests/fourstate/sg13g2_slgcp_1.v tests/fourstate/sg13g2_mux.v $rtl $models \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | tail -n 30
  echo "fourstate reset: FAIL, Icarus did not compile the bench"
  exit 1
fi

status=0
timeout 600 vvp -n "$build/x_tb.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ $status -ne 0 ]; then
  echo "fourstate reset: FAIL, simulation exit status $status"
  exit 1
fi

# Assertion failures and a missing verdict fail the check as well.
if grep -q -E "^(ERROR|FATAL)" "$build/sim.log"; then
  echo "fourstate reset: FAIL, errors in the simulation log"
  exit 1
fi
if ! grep -q "^fourstate reset: PASS" "$build/sim.log"; then
  echo "fourstate reset: FAIL, no verdict from the bench"
  exit 1
fi
