#!/bin/bash
# ==============================================================================
# xcheck.sh : four-state simulation of the top's control outputs
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/tb/xcheck}
mkdir -p "${build}"
rm -f "${build}/xcheck.vvp" "${build}/xcheck.log"

# Sources, the committed trees or a patched copy of them
tree=${XCHECK_TREE:-.}
package=${tree}/rtl/cauca_pkg.sv
models="${tree}/rtl/models/fakeram_256x64.sv ${tree}/rtl/models/fakeram7_64x28.sv ${tree}/tb/cauca_icg_model.sv"
rtl="${tree}/rtl/lib/*.sv ${tree}/rtl/slice/*.sv ${tree}/rtl/spine/*.sv"
bench=${tree}/tb/cauca_xcheck_tb.sv
[ -f "${bench}" ] || { echo "xcheck: ${bench} does not exist"; exit 1; }

# Icarus reads the RTL where it can, else Yosys writes it as plain Verilog first
if [ "${XCHECK_CONVERT:-0}" = "0" ] && \
   iverilog -g2012 -o "${build}/xcheck.vvp" ${package} ${rtl} ${models} "${bench}" \
     > "${build}/iverilog.log" 2>&1; then
    echo "xcheck: RTL read by Icarus"
else
    echo "xcheck: RTL converted by Yosys"
    yosys -q -l "${build}/yosys.log" -p "read_slang ${package} ${rtl} ${models}; hierarchy -top cauca_mshr; proc; bwmuxmap; opt_clean; write_verilog -noattr ${build}/cauca_mshr.v"
    iverilog -g2012 -o "${build}/xcheck.vvp" ${package} "${build}/cauca_mshr.v" "${bench}" \
        > "${build}/iverilog.log" 2>&1 || { cat "${build}/iverilog.log"; exit 1; }
fi

# Run
vvp -n "${build}/xcheck.vvp" "$@" | tee "${build}/xcheck.log"
grep -q "^XCHECK PASS" "${build}/xcheck.log"
