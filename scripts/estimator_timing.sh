#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL=${1:-$ROOT/rtl}
WORK=${2:-$ROOT/build/estimator_timing}
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$WORK/lib"

# LIBERTY
# Yosys reads the libraries uncompressed, so they are unpacked in the work folder.
LIBS=""
for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  zcat "$NLDM/asap7sc7p5t_$name.lib.gz" > "$WORK/lib/$name.lib"
  LIBS="$LIBS $WORK/lib/$name.lib"
done
cp "$NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$WORK/lib/SEQ_LVT_SS_nldm_220123.lib"
SEQ=$WORK/lib/SEQ_LVT_SS_nldm_220123.lib
LIBS="$LIBS $SEQ"

LIB_ARGS=""
for lib in $LIBS; do
  LIB_ARGS="$LIB_ARGS -liberty $lib"
done
DONT_USE="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF* -dont_use DFFHQx4*"

# SYNTHESIS
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$WORK/abc.constr"
cat > "$WORK/synth.ys" <<EOF
read_liberty -lib $SEQ
read_slang $RTL/rdo_clock_gate.sv $RTL/rdo_rate_est.sv --top rdo_rate_est
hierarchy -top rdo_rate_est
chformal -remove
synth -flatten -top rdo_rate_est
dfflibmap -liberty $SEQ -dont_use DFFHQx4*
abc -D 909 -script $FLOW_HOME/scripts/abc_speed.script -constr $WORK/abc.constr $LIB_ARGS $DONT_USE
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets -ports
opt_clean
stat $LIB_ARGS
autoname
write_verilog -noattr -noexpr $WORK/rdo_rate_est.v
EOF
TMPDIR=/tmp yosys -q -l "$WORK/synth.log" -s "$WORK/synth.ys" > /dev/null

# TIMING
{
  for lib in $LIBS; do
    echo "read_liberty $lib"
  done
  cat <<EOF
read_verilog $WORK/rdo_rate_est.v
link_design rdo_rate_est
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 1 -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 1
EOF
} > "$WORK/sta.tcl"
sta -no_init -exit "$WORK/sta.tcl" > "$WORK/sta.log" 2>&1
grep -q "slack" "$WORK/sta.log"
grep "Chip area" "$WORK/synth.log" | tail -1
sed -n '/^Endpoint /,/^$/p' "$WORK/sta.log" | head -8
