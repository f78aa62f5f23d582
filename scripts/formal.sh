#!/bin/bash
# ==============================================================================
# formal.sh : proofs of the mutant survivors' arguments
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-proofs}
work=${FORMAL_WORK:-build/formal}
timeout=${FORMAL_TIMEOUT:-1800}
root=.
properties=cauca_properties.sby
tasks=(slice_fill slice_install spine_reset)
table=tests/cases/formal_faults.txt
failed=0

# Line poison sources
# The eco modes prove the patched copy that make eco-sources writes, in
# which tb/formal reads the patched RTL.
if [[ "${mode}" == eco-* ]]; then
    root=build/eco/src
    properties=cauca_eco_properties.sby
    tasks=(eco_fill eco_install eco_count eco_reset eco_route)
    table=tests/cases/formal_eco_faults.txt
    work=${FORMAL_WORK:-build/eco/formal}
    mode=${mode#eco-}
    [ -f build/eco/applied ] || { echo "FORMAL FAIL: no patched sources, run make eco-sources first"; exit 1; }
fi

# Runs one task of the properties file found under the given root. The
# status file holds PASS only when every assertion was proved unbounded.
prove() {
    local root=$1 task=$2 out=$3
    rm -rf "${out}"
    (cd "${root}/tb/formal" && timeout "${timeout}" sby -f -d "${out}" "${properties}" "${task}") \
        > "${out}.log" 2>&1
    local status=$?
    [ ${status} -eq 124 ] && { echo "TIMEOUT after ${timeout} s"; return; }
    [ -f "${out}/status" ] || { echo "ERROR no status, sby exit ${status}"; return; }
    cut -d' ' -f1 "${out}/status"
}

mkdir -p "${work}"
work=$(cd "${work}" && pwd)

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
if [ "${mode}" = proofs ]; then
    for task in "${tasks[@]}"; do
        start=$(date +%s)
        status=$(prove "${root}" "${task}" "${work}/${task}")
        echo "${task}: ${status} ($(( $(date +%s) - start )) s)"
        [[ "${status}" == PASS* ]] || failed=$((failed + 1))
    done
    if [ ${failed} -ne 0 ]; then
        echo "FORMAL FAIL: ${failed} of ${#tasks[@]} proofs not passed, see ${work}"
        exit 1
    fi
    echo "FORMAL PASS: ${#tasks[@]} proofs"
    exit 0
fi

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each case patches one RTL file of a copy of rtl/ and tb/. The proof on the
# copy must fail on the named property module.
[ "${mode}" = faults ] || { echo "FORMAL FAIL: mode must be proofs, faults, eco-proofs or eco-faults, not '${mode}'"; exit 1; }
[ -f "${table}" ] || { echo "FORMAL FAIL: ${table} does not exist"; exit 1; }
cases=0

while read -r name task file script property; do
    cases=$((cases + 1))
    copy=${work}/faults/${name}
    rm -rf "${copy}" && mkdir -p "${copy}"
    cp -r "${root}/rtl" "${root}/tb" "${copy}/"
    sed -f "${script}" "${root}/${file}" > "${copy}/${file}"
    if cmp -s "${root}/${file}" "${copy}/${file}"; then
        echo "${name}: not planted, ${script} changes nothing in ${file}"
        failed=$((failed + 1))
        continue
    fi
    status=$(prove "${copy}" "${task}" "${copy}/proof")
    if [[ "${status}" != FAIL* ]]; then
        echo "${name}: ${task} gave ${status}, due FAIL"
        failed=$((failed + 1))
        continue
    fi

    # The summary names each failed assertion by file and line only, so the
    # module around that line is looked up.
    modules=$(sed -n 's/.*failed assertion .* at \([a-z_]*\.sv\):\([0-9]*\)\..*/\1 \2/p' "${copy}/proof.log" |
        while read -r source line; do
            awk -v line="${line}" 'NR <= line && $1 == "module" {name = $2} END {sub(/[^a-z_].*/, "", name); print name}' \
                "${copy}/tb/formal/${source}"
        done | sort -u | tr '\n' ' ')
    if [[ " ${modules}" != *" ${property} "* ]]; then
        echo "${name}: ${task} failed, but in '${modules% }', not in ${property} (${copy}/proof.log)"
        failed=$((failed + 1))
    else
        echo "${name}: caught by ${property}"
    fi
done < <(grep -v '^#' "${table}")

[ ${cases} -gt 0 ] || { echo "FORMAL FAIL: ${table} lists no case"; exit 1; }
if [ ${failed} -ne 0 ]; then
    echo "FORMAL FAIL: ${failed} of ${cases} planted faults not caught"
    exit 1
fi
echo "formal proofs caught every planted fault (${cases})"
