yosys -import

# The copies stay black boxes: the column's own logic is its wiring.
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
read_slang {*}$::env(COLUMN_RTL_FILES) --top rdo_column --keep-hierarchy

# Elaboration names each copy's module after its instance
blackbox bergamot_rdo*
foreach plane {0 1 2} {
    chtype -map "bergamot_rdo\$rdo_column.u_plane$plane" bergamot_rdo
}
yosys rename "bergamot_rdo\$rdo_column.u_plane0" bergamot_rdo
hierarchy -top rdo_column
opt_clean -purge
synth -top rdo_column

# Port buffers of the column, in the strips beside the stack
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
iopadmap -bits -inpad BUFx4_ASAP7_75t_L Y:A -outpad BUFx4_ASAP7_75t_L A:Y -ignore bergamot_rdo clk
opt_clean -purge
write_verilog -noattr $::env(COLUMN_WORK)/synth.v
