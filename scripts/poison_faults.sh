#!/bin/bash
# ==============================================================================
# poison_faults.sh : line poison runs on planted faults
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

patched=build/eco/src
work=build/eco/faults
list=tests/cases/poison_faults.expected
jobs=${POISON_FAULT_JOBS:-2}
missed=0

miss() {
    echo "not as expected: $*"
    missed=$((missed + 1))
}

[ -f build/eco/applied ] || { echo "poison faults: no patched sources, run make eco-sources first"; exit 1; }
[ -f "${list}" ] || { echo "poison faults: ${list} does not exist"; exit 1; }
mkdir -p "${work}"

# Bench sources of a level in one tree, with the macro and clock-gate models
bench_files() {
    local level=$1 tree=$2
    python3 - "designs/cauca_${level}.json" "${tree}" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
tree = sys.argv[2]
files = [tree + "/" + name for name in design["files"] + design["bench"]["files"]]
files += ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_64x28.sv", "tb/cauca_icg_model.sv"]
print("\n".join(files))
EOF
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Faults named on the command line, or every listed fault
cases=0
while read -r fault level run text; do
    case "${fault}" in ''|'#'*) continue ;; esac
    if [ $# -gt 0 ] && [[ " $* " != *" ${fault} "* ]]; then
        continue
    fi
    cases=$((cases + 1))
    tree=${work}/${fault}/src
    rm -rf "${work:?}/${fault}"
    mkdir -p "${tree}"
    cp -R "${patched}/rtl" "${patched}/tb" "${tree}/"

    # Frozen RTL under the patched bench, or one fault patch on the patched RTL
    if [ "${fault}" = frozen ]; then
        rm -rf "${tree}/rtl"
        cp -R rtl "${tree}/rtl"
    elif ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
            -d "${tree}" -i "${PWD}/tests/cases/${fault}.patch" > "${work}/${fault}/patch.log" 2>&1; then
        miss "${fault}: tests/cases/${fault}.patch does not apply"
        continue
    fi

    mapfile -t files < <(bench_files "${level}" "${tree}")
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${jobs}" \
            --top-module "cauca_${level}_tb" -Mdir "${work}/${fault}/obj" -o bench "${files[@]}" \
            > "${work}/${fault}/build.log" 2>&1; then
        miss "${fault}: the bench does not build (${work}/${fault}/build.log)"
        continue
    fi

    log=${work}/${fault}/${run}.log
    timeout 120 "${work}/${fault}/obj/bench" "+test=${run}" +period_ns=1.0 > "${log}" 2>&1
    if [ "$(grep -E '^BENCH (PASS|FAIL)$' "${log}" | tail -1)" != "BENCH FAIL" ]; then
        miss "${fault}: run ${run} did not end in BENCH FAIL (${log})"
    elif ! grep '^BENCH ERROR' "${log}" | grep -qF -- "${text}"; then
        miss "${fault}: no error with \"${text}\" in ${log}"
    else
        echo "seen: ${fault} ($(grep -c '^BENCH ERROR' "${log}") errors, first: $(grep -m1 '^BENCH ERROR' "${log}" | cut -c1-110))"
    fi
done < "${list}"

[ "${cases}" -gt 0 ] || miss "no fault listed in ${list}"
if [ "${missed}" -ne 0 ]; then
    echo "poison faults: ${missed} of ${cases} not as expected"
    exit 1
fi
echo "poison faults: all ${cases} seen"
