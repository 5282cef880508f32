#!/bin/sh
# A copy of the control registers whose s_axil_bvalid has lost its reset. With s_axil_bready low the flip-flop
# keeps its unknown start value, so the reset check must fail on s_axil_bvalid.
out=$1
mkdir -p "$out"
sed "/^      s_axil_bvalid <= 1'b0;\$/d" rtl/ctrl_regs.sv > "$out/ctrl_regs.sv"
if cmp -s rtl/ctrl_regs.sv "$out/ctrl_regs.sv"; then
    echo "reset_bad: no s_axil_bvalid reset found in rtl/ctrl_regs.sv"
    exit 1
fi
echo "$out/ctrl_regs.sv: s_axil_bvalid without its reset"
