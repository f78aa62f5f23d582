#!/bin/bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of one level's netlist
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case "${level}" in
    cauca_slice|cauca_mshr) ;;
    *) echo "SCAN SHIFT FAIL: level must be cauca_slice or cauca_mshr, not '${level}'"; exit 1 ;;
esac

netlist=${SCAN_NETLIST:-build/${level}/6_final.v}
chains=${SCAN_CHAINS:-build/${level}/scan_chains.txt}
slice_netlist=${SCAN_SLICE_NETLIST:-build/cauca_slice/6_final.v}
slice_chains=${SCAN_SLICE_CHAINS:-build/cauca_slice/scan_chains.txt}
work=${SCAN_WORK:-build/scan_shift/${level}}
seed=${SCAN_SEED:-1}

fail() {
    echo "SCAN SHIFT FAIL: $*" | tee -a "${work}/report.txt"
    exit 1
}

rm -rf "${work}"
mkdir -p "${work}/inputs"
start=$(date +%s)
{
    echo "# scan shift, ${level}"
    echo "command: $0 $*"
    echo "commit:  $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- scripts/scan_shift* tb/scan_shift* || echo ' with local changes to the scan shift files')"
    echo "seed:    ${seed}"
    [ -z "${SCAN_PLUSARGS:-}" ] || echo "plusargs: ${SCAN_PLUSARGS}"
} > "${work}/report.txt"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Other runs may rewrite the netlists and chain files, so the run works on
# copies.
inputs=("${netlist}" "${chains}")
copies=("${work}/inputs/${level}.v" "${work}/inputs/${level}_chains.txt")
if [ "${level}" = cauca_mshr ]; then
    inputs+=("${slice_netlist}" "${slice_chains}")
    copies+=("${work}/inputs/cauca_slice.v" "${work}/inputs/cauca_slice_chains.txt")
fi
for index in "${!inputs[@]}"; do
    [ -f "${inputs[$index]}" ] || fail "${inputs[$index]} does not exist"
    cp "${inputs[$index]}" "${copies[$index]}"
    echo "input:   ${inputs[$index]} sha256 $(sha256sum < "${copies[$index]}" | cut -c1-16)" >> "${work}/report.txt"
done

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------
export SCAN_LEVEL=${level} SCAN_WORK=${work}
export SCAN_NETLIST=${copies[0]} SCAN_CHAINS=${copies[1]}
if [ "${level}" = cauca_mshr ]; then
    export SCAN_SLICE_NETLIST=${copies[2]} SCAN_SLICE_CHAINS=${copies[3]}
fi
openroad -no_init -exit scripts/scan_shift_trace.tcl > "${work}/trace.log" 2>&1
trace_status=$?
grep -E '^(Ports|Trace|Flops|Error)' "${work}/trace.log" | tee -a "${work}/report.txt"
[ ${trace_status} -eq 0 ] || fail "trace stopped (${work}/trace.log)"
[ -f "${work}/scan_chains.svh" ] || fail "trace wrote no chain parameters"
trace_time=$(date +%s)

if [ "${SCAN_TRACE_ONLY:-0}" = 1 ]; then
    echo "time:    trace $((trace_time - start)) s, no simulation" | tee -a "${work}/report.txt"
    grep -q '^Error' "${work}/trace.log" && fail "the trace found faults"
    echo "SCAN SHIFT PASS: ${level}, trace only" | tee -a "${work}/report.txt"
    exit 0
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Yosys writes every kit cell with a Liberty function as plain Verilog. The
# function is the same at every corner, so the typical views serve.
liberty=""
for vt in LVT SLVT; do
    for group in SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                 OA_${vt}_TT_nldm_211120.lib.gz; do
        liberty+="read_liberty -ignore_miss_func ${FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}; "
    done
done
yosys -q -l "${work}/yosys.log" -p "${liberty} write_verilog -noattr ${work}/liberty_cells.v" > /dev/null 2>&1 \
    || fail "Yosys could not write the cell models (${work}/yosys.log)"

# ------------------------------------------------------------------------------
# Instance names
# ------------------------------------------------------------------------------
# Verilog gives nets and instances one name space, and Verilator rejects an
# instance named like a net, which OpenROAD writes. The simulation copies
# rename such instances, which leaves every connection as it is.
simulated=()
for netlist_copy in "${copies[@]}"; do
    case "${netlist_copy}" in *.v) ;; *) continue ;; esac
    awk -v renamed="${netlist_copy%.v}.renamed" '
        NR == FNR {
            if ($1 == "module") module = $2
            if ($1 ~ /^(wire|input|output|inout)$/) {
                name = $NF
                sub(/;$/, "", name)
                net[module SUBSEP name] = 1
            }
            next
        }
        $1 == "module" { module = $2 }
        NF >= 3 && $3 ~ /^\(/ && (module SUBSEP $2) in net {
            print $2 > renamed
            $2 = $2 "_instance"
        }
        { print }
    ' "${netlist_copy}" "${netlist_copy}" > "${netlist_copy%.v}.sim.v" \
        || fail "could not write the simulation copy of ${netlist_copy}"
    if [ -s "${netlist_copy%.v}.renamed" ]; then
        echo "note:    $(wc -l < "${netlist_copy%.v}.renamed") instances of $(basename "${netlist_copy}") share a net's name and are renamed for Verilator: $(head -3 "${netlist_copy%.v}.renamed" | tr '\n' ' ')" \
            | tee -a "${work}/report.txt"
    fi
    simulated+=("${netlist_copy%.v}.sim.v")
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Verilator drops logic outside the cones of scan_out, which leaves the chains
# and the clock and enable nets that serve them.
sources=("${work}/liberty_cells.v" "${work}/kit_cells.v" rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x28.sv)
sources+=("${simulated[@]}" tb/scan_shift_tb.sv)

verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    -DSCAN_SHIFT_TOP="${level}" -I"${work}" --top-module scan_shift_tb \
    --Mdir "${work}/obj_dir" -o scan_shift "${sources[@]}" > "${work}/verilator.log" 2>&1 \
    || fail "Verilator could not build the simulation (${work}/verilator.log)"
build_time=$(date +%s)

# Flops and clock-gate latches start from random values. SCAN_PLUSARGS is
# for the planted faults.
"${work}/obj_dir/scan_shift" +verilator+rand+reset+2 +verilator+seed+"${seed}" ${SCAN_PLUSARGS:-} \
    > "${work}/simulation.log" 2>&1
simulation_status=$?
end=$(date +%s)
grep -vE '^(- |\[)' "${work}/simulation.log" | grep -v '^ *$' | tee -a "${work}/report.txt"
echo "time:    trace $((trace_time - start)) s, build $((build_time - trace_time)) s, simulation $((end - build_time)) s" \
    | tee -a "${work}/report.txt"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
grep -q '^Error' "${work}/trace.log" && fail "the trace found faults"
[ ${simulation_status} -eq 0 ] || fail "the simulation ended with status ${simulation_status}"
grep -q '^SCAN SHIFT PASS' "${work}/simulation.log" || fail "the simulation printed no verdict"
echo "SCAN SHIFT PASS: ${level}" | tee -a "${work}/report.txt"
