#!/usr/bin/env bash
# Four-state reset check of the elaborated RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
bench="${2:-}"
build="${XCHECK_BUILD:-build/xcheck}"
mkdir -p "$build"

# Elaborate the RTL into plain Verilog, since Icarus reads only part of SystemVerilog
files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in json.load(open('design.json'))['files']))")
echo "xcheck: elaborating $rtl_dir with yosys"
yosys -q -l "$build/yosys.log" -p "read_slang tests/xcheck/blackboxes.sv $files --top mst_top; hierarchy -top mst_top; proc; flatten; opt_clean; write_verilog -noattr $build/mst_top_elaborated.v"

# Pick the top: the base bench, or a bench that wraps it with more checks
top=mst_xcheck_tb
if [ -n "$bench" ]; then
    top=$(basename "$bench" .v)
fi

# Simulate with unknown start values
echo "xcheck: simulating $top in Icarus"
iverilog -g2012 -o "$build/xcheck.vvp" -s "$top" \
    sim/icg_model.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
    "$build/mst_top_elaborated.v" tests/xcheck/mst_xcheck_tb.v ${bench:+"$bench"}
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
