#!/bin/bash
# ============================================================================
# check_utilization.sh : floorplan utilization with spares, from the floorplan check
# ============================================================================
# Usage: check_utilization.sh FLOORPLAN_DEF PLACED_DEF REPORT CONFIG...
floorplan_def=$1
placed_def=$2
report=$3
shift 3
config="$*"

mkdir -p "$(dirname "$report")"
log=${report%.txt}.log
fail() {
    { echo "INFO utilization floorplan $floorplan_def"; echo "FAIL utilization $1"; } | tee "$report"
    exit 1
}
[ -r "$floorplan_def" ] || fail "$floorplan_def cannot be read"

# The floorplan stage of the check alone, which measures utilization
CHECK_STAGE=floorplan CHECK_FLOORPLAN_DEF=$floorplan_def CHECK_PLACED_DEF=$placed_def \
CHECK_CONFIG="$config" openroad -no_init -no_splash -exit \
    "$(dirname "$0")/check_floorplan.tcl" > "$log" 2>&1
line=$(grep -E '^(PASS|FAIL) utilization ' "$log")
[ -n "$line" ] || fail "the floorplan check gave no utilization line, see $log"

pattern='^(PASS|FAIL) utilization +([0-9.]+)% (.*)$'
[[ $line =~ $pattern ]] || fail "unparsed line: $line"
{
    echo "INFO utilization floorplan $floorplan_def"
    echo "FIGURE utilization.floorplan_pct ${BASH_REMATCH[2]}"
    echo "${BASH_REMATCH[1]} utilization ${BASH_REMATCH[2]}% ${BASH_REMATCH[3]}"
} | tee "$report"
[ "${BASH_REMATCH[1]}" = PASS ]
