#!/bin/bash
# ==============================================================================
# scan_shift_faults.sh : scan shift check run on planted faults
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

slice_netlist=${SCAN_SLICE_NETLIST:-build/cauca_slice/6_final.v}
slice_chains=${SCAN_SLICE_CHAINS:-build/cauca_slice/scan_chains.txt}
top_netlist=${SCAN_TOP_NETLIST:-build/cauca_mshr/6_final.v}
top_chains=${SCAN_TOP_CHAINS:-build/cauca_mshr/scan_chains.txt}
work=build/scan_shift/faults
missed=0

miss() {
    echo "not as expected: $*"
    missed=$((missed + 1))
}

rm -rf "${work}"
mkdir -p "${work}/inputs"
for file in "${slice_netlist}" "${slice_chains}" "${top_netlist}" "${top_chains}"; do
    [ -f "${file}" ] || { echo "scan shift faults: ${file} does not exist"; exit 1; }
done
cp "${slice_netlist}" "${work}/inputs/cauca_slice.v"
cp "${slice_chains}"  "${work}/inputs/cauca_slice_chains.txt"
cp "${top_netlist}"   "${work}/inputs/cauca_mshr.v"
cp "${top_chains}"    "${work}/inputs/cauca_mshr_chains.txt"
slice_netlist=${work}/inputs/cauca_slice.v
slice_chains=${work}/inputs/cauca_slice_chains.txt

# Runs the check on the slice, which must fail with the given text in its report
expect_slice_failure() {
    local case=$1 text=$2
    shift 2
    if env "$@" SCAN_WORK="${work}/${case}" scripts/scan_shift.sh cauca_slice > "${work}/${case}.log" 2>&1; then
        miss "${case}: the check passed"
    elif ! grep -qF -- "${text}" "${work}/${case}/report.txt"; then
        miss "${case}: no \"${text}\" in ${work}/${case}/report.txt"
    else
        echo "seen: ${case}"
    fi
}

# ------------------------------------------------------------------------------
# Inputs that stop the check
# ------------------------------------------------------------------------------
expect_slice_failure missing_netlist "does not exist" \
    SCAN_NETLIST="${work}/inputs/none.v" SCAN_CHAINS="${slice_chains}"

last_chain=$(awk '!/^#/ {chain = $1} END {print chain}' "${slice_chains}")
grep -v "^${last_chain} " "${slice_chains}" > "${work}/inputs/chain_missing.txt"
expect_slice_failure chain_count "the chain files describe ${last_chain} chains" \
    SCAN_NETLIST="${slice_netlist}" SCAN_CHAINS="${work}/inputs/chain_missing.txt"

sed '10s/ [^ ]*$//' "${slice_chains}" > "${work}/inputs/chain_unread.txt"
expect_slice_failure chain_line "line 10 is not" \
    SCAN_NETLIST="${slice_netlist}" SCAN_CHAINS="${work}/inputs/chain_unread.txt"

# ------------------------------------------------------------------------------
# scan_en changed inside its window
# ------------------------------------------------------------------------------
# The chains still shift, so only the scan_en window assertion may fail.
expect_slice_failure scan_en_window "SCAN SHIFT FAIL: scan_en changed within 10 cycles" \
    SCAN_NETLIST="${slice_netlist}" SCAN_CHAINS="${slice_chains}" SCAN_PLUSARGS=+scan_en_drop=4

# ------------------------------------------------------------------------------
# Slice netlist with broken chains
# ------------------------------------------------------------------------------
SCAN_LEVEL=cauca_slice SCAN_NETLIST="${slice_netlist}" SCAN_CHAINS="${slice_chains}" \
SCAN_FAULTS=tests/cases/scan_shift_slice_faults.tcl SCAN_NETLIST_OUT="${work}/inputs/cauca_slice_faults.v" \
    openroad -no_init -exit scripts/scan_shift_plant.tcl > "${work}/plant_slice.log" 2>&1 \
    || { echo "scan shift faults: the slice faults could not be planted (${work}/plant_slice.log)"; exit 1; }

expect_slice_failure slice_chains "SCAN SHIFT FAIL" \
    SCAN_NETLIST="${work}/inputs/cauca_slice_faults.v" SCAN_CHAINS="${slice_chains}"

# Each chain's row against the expected verdicts
missed_before=${missed}
table=${work}/slice_chains/simulation.log
while read -r chain parity trace shift result; do
    row=$(awk -v chain="${chain}" '$2 == chain' "${table}")
    [ -n "${row}" ] || { miss "slice_chains: no row for ${chain}"; continue; }
    read -r _ _ length have_parity have_trace have_shift have_result _ <<< "${row}"
    flops=$([ $((length % 2)) -eq 1 ] && echo odd || echo even)
    flipped=$([ "${flops}" = odd ] && echo even || echo odd)
    case "${parity}" in
        flops)   [ "${have_parity}" = "${flops}" ]   || miss "${chain}: parity ${have_parity}, due ${flops}" ;;
        flipped) [ "${have_parity}" = "${flipped}" ] || miss "${chain}: parity ${have_parity}, due ${flipped}" ;;
    esac
    for column in trace shift result; do
        due=${!column}
        have_name=have_${column}
        [ "${due}" = - ] || [ "${!have_name}" = "${due}" ] || miss "${chain}: ${column} ${!have_name}, due ${due}"
    done
done < <(grep -v '^#' tests/cases/scan_shift_slice_faults.expected)
[ "${missed}" -eq "${missed_before}" ] && echo "seen: slice_chains verdicts by chain"

# ------------------------------------------------------------------------------
# Top netlist with two slice chains exchanged
# ------------------------------------------------------------------------------
SCAN_LEVEL=cauca_mshr SCAN_NETLIST="${work}/inputs/cauca_mshr.v" SCAN_SLICE_NETLIST="${slice_netlist}" \
SCAN_SLICE_CHAINS="${slice_chains}" SCAN_FAULTS=tests/cases/scan_shift_top_faults.tcl \
SCAN_NETLIST_OUT="${work}/inputs/cauca_mshr_faults.v" \
    openroad -no_init -exit scripts/scan_shift_plant.tcl > "${work}/plant_top.log" 2>&1 \
    || { echo "scan shift faults: the top fault could not be planted (${work}/plant_top.log)"; exit 1; }

missed_before=${missed}
if SCAN_TRACE_ONLY=1 SCAN_WORK="${work}/top_joins" SCAN_NETLIST="${work}/inputs/cauca_mshr_faults.v" \
   SCAN_CHAINS="${work}/inputs/cauca_mshr_chains.txt" SCAN_SLICE_NETLIST="${slice_netlist}" \
   SCAN_SLICE_CHAINS="${slice_chains}" scripts/scan_shift.sh cauca_mshr > "${work}/top_joins.log" 2>&1; then
    miss "top_joins: the check passed"
fi
failing=$(grep -v '^#' tests/cases/scan_shift_top_faults.expected | awk '{print $1}')
rows=0
while read -r _ chain _ _ _ _ _ verdict; do
    rows=$((rows + 1))
    due=PASS
    grep -qx "${chain}" <<< "${failing}" && due=FAIL
    [ "${verdict}" = "${due}" ] || miss "top_joins: ${chain} ${verdict}, due ${due}"
done < <(grep '^Trace ' "${work}/top_joins/trace.log")
[ "${rows}" -gt 0 ] || miss "top_joins: no trace rows"
[ "${missed}" -eq "${missed_before}" ] && echo "seen: top_joins"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if [ "${missed}" -ne 0 ]; then
    echo "scan shift check: ${missed} planted-fault results not as expected"
    exit 1
fi
echo "scan shift check caught every planted fault"
