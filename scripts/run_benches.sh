#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_benches.sh  Unit and core benches on one copy of the RTL
# ------------------------------------------------------------------
# Usage: run_benches.sh OUT RTL_DIR TB_DIR [CORE_HALF_NS]
#
# UNIT_SIM and CORE_SIM hold the simulator's command lines. The benches'
# file lists are rewritten from rtl/ and tb/ to RTL_DIR and TB_DIR. With
# CORE_HALF_NS the bridge protection bench runs too, at that core_clk half
# period; the 1.0 bridge has no protection input, so it is left out there.
# A run passes only with exit status 0 and its bench's own PASS line.
set -u

out=$1
rtl_dir=$2
tb_dir=$3
core_half_ns=${4:-}
: "${UNIT_SIM:?}" "${CORE_SIM:?}"

unit_benches="tb_wrappers tb_canceller tb_sample_side tb_bridge"
core_cases="workload resolve saturate subband fullscale"
core_lanes=3

rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

file_list() {
    sed -e "s|^rtl/|$rtl_dir/|" -e "s|^tb/|$tb_dir/|" "$tb_dir/$1.f" > "$out/$(basename "$1").f"
    local file
    for file in $(grep -v '^\$' "$out/$(basename "$1").f"); do
        [ -f "$file" ] || { echo "$1: $file is missing"; exit 1; }
    done
}

# run NAME PASS_PATTERN COMMAND...
run() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "$pattern" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass  $name: $(grep -m1 "$pattern" "$out/$name.log" | cut -c1-110)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, $(grep -m1 -E "ERROR|FAIL|error" "$out/$name.log" | cut -c1-110)"
    fi
}

# Unit benches
for bench in $unit_benches; do
    file_list unit/$bench
    run $bench "^$bench: PASS" $UNIT_SIM "$out/$bench.f"
done

if [ -n "$core_half_ns" ]; then
    file_list unit/tb_bridge_protection
    run tb_bridge_protection "^tb_bridge_protection: PASS" \
        $UNIT_SIM "$out/tb_bridge_protection.f" +core_half_ns=$core_half_ns
fi

# Core benches
python3 tb/core/cordic_vectors.py "$out/cordic" > "$out/cordic_vectors.log" 2>&1 \
    || { echo "cordic vectors failed"; exit 1; }
python3 tb/core/normalize_vectors.py tests/cases/workload "$out/normalize" > "$out/normalize_vectors.log" 2>&1 \
    || { echo "normalize vectors failed"; exit 1; }

file_list core/tb_cordic
run tb_cordic "^PASS tb_cordic" $CORE_SIM --top tb_cordic -f "$out/tb_cordic.f" +vectors="$out/cordic"

file_list core/tb_cmac_lane
run tb_cmac_lane "^PASS tb_cmac_lane" $CORE_SIM --top tb_cmac_lane -f "$out/tb_cmac_lane.f"

file_list core/tb_core
for case in $core_cases; do
    run tb_core_$case "^PASS tb_core tests/cases/$case LANES=$core_lanes" \
        $CORE_SIM --top tb_core -G LANES=$core_lanes -f "$out/tb_core.f" +case=tests/cases/$case
done
run tb_core_rules "^PASS tb_core rules LANES=$core_lanes" \
    $CORE_SIM --top tb_core -G LANES=$core_lanes -f "$out/tb_core.f" +rules
run tb_core_normalize "^PASS tb_core normalize LANES=$core_lanes" \
    $CORE_SIM --top tb_core -G LANES=$core_lanes -f "$out/tb_core.f" +case=tests/cases/workload \
    +normalize="$out/normalize"

echo "$passed passed, $failed failed ($rtl_dir, $tb_dir${core_half_ns:+, core_clk half period $core_half_ns ns})"
[ $failed -eq 0 ]
