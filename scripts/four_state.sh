#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != plant ]; }; then
    echo "usage: $0 LEVEL [plant]" >&2
    exit 2
fi
level=$1
plant=${2:-}
out=${FOUR_STATE_OUT:-build/sims/four_state_$level${plant:+_$plant}}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7
rm -rf "$out"
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")

# the kit's models of the clock mux and clock gate cells, and models of the macros
cells=()
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    cells+=(-l "$kit/verilog/stdcell/asap7sc7p5t_$group.v")
done
macros=()
defines=()
if [ "$level" = psw_top ]; then
    macros=(tests/four_state_ram.v rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_128x64.v)
    defines+=(-DFOUR_STATE_TOP)
fi
if [ -n "$plant" ]; then
    defines+=(-DFOUR_STATE_PLANT)
fi

# the kit's models carry specify paths that Icarus does not take; their
# warnings are kept in the build log
iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$out/four_state.vvp" "${cells[@]}" \
    "${macros[@]}" "${sources[@]}" tests/four_state_tb.sv > "$out/build.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20; echo "FOUR STATE FAIL: $level did not build"; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/run.log"

if ! tail -n 2 "$out/run.log" | grep -q '^FOUR STATE PASS' || grep -q '^FOUR STATE FAIL' "$out/run.log"; then
    echo "FOUR STATE FAIL $level"
    exit 1
fi
echo "FOUR STATE PASS $level"
