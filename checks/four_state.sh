#!/usr/bin/env bash
# Four-state check after reset
set -uo pipefail

cd "$(dirname "$0")/.."
out=${BUILD:-build}/four_state
plusargs=()
if [[ ${1:-} == --no-reset ]]; then
    plusargs+=(+no_reset)
    out=$out/no_reset
fi

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

# Find the simulator and the clock gate model
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $cell_model ]] || fail "no ASAP7 cell model at $cell_model"

# Take the RTL files from the design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#rtl[@]} -gt 0 ]] || fail "design.json lists no RTL files"
models=(tb/hbu_fault_pkg.sv sim/macros/*.sv)
for file in "${rtl[@]}" "${models[@]}"; do
    [[ -f $file ]] || fail "$file is missing"
done

# Compile the bench, the package first and the cell model last
# Icarus leaves out the RTL's concurrent assertions, which the Verilator bench checks.
mkdir -p "$out"
echo "four_state: compiling ${#rtl[@]} RTL files with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$out/four_state.vvp" \
        checks/four_state_tb.sv "${models[@]}" "${rtl[@]}" "$cell_model" >"$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
    fail "iverilog stopped, see $out/compile.log"
fi

# Run it with a time-out
echo "four_state: running"
timeout 600 vvp -n "$out/four_state.vvp" "${plusargs[@]}" | tee "$out/run.log"
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -q "^four_state: FAIL" "$out/run.log" && exit 1
grep -qx "four_state: PASS" "$out/run.log" || fail "the bench gave no verdict"
