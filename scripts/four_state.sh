#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

# rtl in the order of design.json; the derivative gives its own copy and top name
design=${DESIGN:-melkweg_wc}
design_json=${DESIGN_JSON:-design.json}
work=build/four_state/$design
mkdir -p $work
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")

# each argument FILE=REPLACEMENT builds with REPLACEMENT in place of the RTL file FILE. with
# rtl/reset_sync.sv=tests/cases/reset_sync_unreset.sv the run must end in FOUR-STATE FAIL, since
# the synchronizer flops then power up unknown and the port readies follow them.
for swap in "$@"; do
    original=${swap%%=*}
    replacement=${swap#*=}
    found=0
    for i in "${!files[@]}"; do
        if [ "${files[$i]}" = "$original" ]; then
            files[$i]=$replacement
            found=1
        fi
    done
    [ $found -eq 1 ] || { echo "FOUR-STATE FAIL: $original is not a file of the design"; exit 1; }
done

# kit memories, with a write that replaces the word where the kit model ORs it in, and
# without the specify block, whose full-path delay Icarus does not parse
memories=()
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' $kit/$macro.v > $work/$macro.v
    grep -q 'mem\[addr_in\] <= wd_in;' $work/$macro.v || { echo "FOUR-STATE FAIL: the write of $macro was not replaced"; exit 1; }
    memories+=($work/$macro.v)
done

sed "s/^  melkweg_wc dut (/  $design dut (/" tests/cases/four_state_tb.sv > $work/four_state_tb.sv
grep -q "^  $design dut (" $work/four_state_tb.sv || { echo "FOUR-STATE FAIL: the bench instantiates no $design"; exit 1; }

if ! iverilog -g2012 -o $work/four_state.vvp -s four_state_tb \
        $work/four_state_tb.sv tests/cases/icg_model.v "${memories[@]}" "${files[@]}" > $work/build.log 2>&1; then
    cat $work/build.log
    echo "FOUR-STATE FAIL: Icarus could not build the design"
    exit 1
fi

timeout 600 vvp -n $work/four_state.vvp > $work/run.log 2>&1 || true
grep -v '^warning: ce_in' $work/run.log || true
grep '^FOUR-STATE \(PASS\|FAIL\)' $work/run.log | tail -n 1 | grep -q '^FOUR-STATE PASS'
