#!/bin/sh
# Four-state reset simulation of tiq_top

set -e
rtl=${XSIM_RTL:-rtl}
work=${XSIM_WORK:-build/xsim}
mkdir -p "$work"
rm -f "$work/tiq_top.v" "$work/xsim.vvp" "$work/xsim.log"

# Write the RTL as plain Verilog. Processes become flops and muxes without
# initial values, so every register starts unknown. Resets and enables stay
# muxes (-nosdff -nodffe), so that an if statement cannot hide an unknown one,
# and -keepdc keeps undefined bits.
echo "xsim: converting $rtl to Verilog with yosys"
start=$(date +%s)
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib scripts/clock_gate_model.v model/fakeregfile_32x46.v
  read_slang --top tiq_top $rtl/tiq_pkg.sv $rtl/common/*.sv $rtl/dispatch/*.sv $rtl/cluster/*.sv $rtl/top/*.sv
  hierarchy -check -top tiq_top
  proc
  opt -keepdc -nodffe -nosdff
  write_verilog -noattr $work/tiq_top.v"
echo "xsim: converted in $(($(date +%s) - start)) s"

# Compile with the cell and macro models
start=$(date +%s)
iverilog -g2012 -s xsim_tb -o "$work/xsim.vvp" \
  scripts/xsim_tb.v "$work/tiq_top.v" scripts/clock_gate_model.v model/fakeregfile_32x46.v
echo "xsim: compiled with Icarus in $(($(date +%s) - start)) s"

# Run and look for the verdict
start=$(date +%s)
vvp -n "$work/xsim.vvp" | tee "$work/xsim.log"
echo "xsim: simulated in $(($(date +%s) - start)) s"
grep -q "^xsim: PASS" "$work/xsim.log"
