#!/usr/bin/env bash
# PREFETCH_DEPTH trace check
set -euo pipefail
cd "$(dirname "$0")/.."

# check the model first, since the cases are shared by every depth
echo "model: workload lane trace at PREFETCH_DEPTH 4, 8 and 12"
python3 model/generate_cases.py --check-depth

status=0
for depth in 4 12; do
    dir=build/depth$depth
    echo "RTL: PREFETCH_DEPTH $depth in $dir"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"

    # change only the parameter's default, since the bench may not override it
    sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+PREFETCH_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$dir/rtl/mst_top.sv"
    if ! grep -Eq "PREFETCH_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$dir/rtl/mst_top.sv"; then
        echo "FAIL: PREFETCH_DEPTH default not found in mst_top.sv"
        exit 1
    fi

    if ! python3 scripts/compare_trace.py --rtl-dir "$dir/rtl" --build-dir "$dir/obj"; then
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS: lane traces at PREFETCH_DEPTH 4 and 12 equal the recorded trace"
else
    echo "FAIL: a lane trace differs from the recorded trace"
fi
exit "$status"
