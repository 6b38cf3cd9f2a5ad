#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$root/build/flow/results/asap7/bergamot_rdo/lanes6
database=${SCAN_DB:-$results/6_final.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_WORK:-$root/build/scan_shift}
threads=${SCAN_THREADS:-2}
export SCAN_DB=$database
export SCAN_CHAINS=$chains
export SCAN_CASE=${SCAN_CASE:-}
export SCAN_NETLIST=$work/netlist.v

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

for file in "$database" "$chains"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in openroad yosys verilator python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
echo "scan_shift: database $database"
echo "scan_shift: chain list $chains"

# GATE NETLIST
openroad -no_init -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$work/netlist.log" 2>&1 ||
    { tail -20 "$work/netlist.log"; fail "write_verilog failed, see $work/netlist.log"; }
grep '^scan_netlist:' "$work/netlist.log"

# CELL MODELS
# Yosys builds the logic cells and flops from the Liberty functions. The
# clock gates, whose Liberty has only a state table, and the SRAMs get
# models of their own.
liberty=$flow_home/platforms/asap7/lib/NLDM
read_commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
    for flavor in LVT RVT SLVT; do
        file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$file" ] || fail "no TT Liberty for $group $flavor in $liberty"
        read_commands="$read_commands read_liberty -ignore_miss_func $file;"
    done
done
yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $work/cells.v" > /dev/null ||
    fail "yosys could not build the cell models, see $work/cells.log"

: > "$work/clock_gates.v"
for master in $(grep -oE '^ ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$work/netlist.v" | sort -u); do
    cat >> "$work/clock_gates.v" <<EOF
module $master (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

EOF
done
models=("$work/cells.v" "$work/clock_gates.v" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv")

# CHAIN TRACE
trace_status=0
python3 "$root/scripts/scan_trace.py" --netlist "$work/netlist.v" --models "${models[@]}" \
    --chains "$chains" --plusargs "$work/plusargs.txt" | tee "$work/trace.log" || trace_status=1
grep -q '^+length' "$work/plusargs.txt" 2>/dev/null || fail "the chain trace gave no chain table"

# SHIFT SIMULATION
# The model is built again only when one of its sources changed.
sources=("$root/tb/scan_shift_tb.sv" "$work/netlist.v" "${models[@]}")
cat "${sources[@]}" | sha256sum > "$work/sources.sha"
if ! cmp -s "$work/sources.sha" "$work/obj/sources.sha" || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
    rm -rf "$work/obj"
    # The generated code is one large evaluation function, which an optimizing
    # compiler takes far longer to build than the shift takes to run.
    verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${sources[@]}" > "$work/verilator.log" 2>&1 ||
        { tail -20 "$work/verilator.log"; fail "verilator failed, see $work/verilator.log"; }
    cp "$work/sources.sha" "$work/obj/sources.sha"
fi
shift_status=0
"$work/obj/Vscan_shift_tb" $(cat "$work/plusargs.txt") > "$work/shift.log" 2>&1 || shift_status=1
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$work/shift.log" || true
grep -q '^SCAN SHIFT PASS' "$work/shift.log" || shift_status=1

# VERDICT
passed=0
for chain in $(seq 0 7); do
    if grep -q "^PASS trace chain $chain:" "$work/trace.log" && grep -q "^PASS shift chain $chain:" "$work/shift.log"; then
        passed=$((passed + 1))
    fi
done
if [ "$trace_status" -ne 0 ] || [ "$shift_status" -ne 0 ] || [ "$passed" -ne 8 ]; then
    echo "FAIL scan_shift: $passed of 8 chains shift and match the chain list"
    exit 1
fi
echo "PASS scan_shift: 8 of 8 chains shift and match the chain list"
