#!/usr/bin/env bash
# Four-state reset run of the RTL in the simulator
# usage: scripts/xcheck.sh RTL_FILE..., with SIM and OUT set (XCHECK_BENCH replaces the bench)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/own_checks/xcheck}

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM is not set"
[ $# -gt 0 ] || fail "no RTL files given"
mkdir -p "$out"

files=()
for file in "${XCHECK_BENCH:-scripts/xcheck.sv}" "$@" tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv; do
    case $file in
        /*) ;;
        *) file=$root/$file ;;
    esac
    [ -f "$file" ] || fail "no file $file"
    files+=("$file")
done
printf '%s\n' "${files[@]}" > "$out/files.f"

log=$out/xcheck.log
# shellcheck disable=SC2086
$SIM -f "$out/files.f" --top xcheck_tb > "$log" 2>&1
status=$?
grep -E '^([a-z_]+ +(pass|FAIL) |xcheck: )' "$log"
if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS' "$log"; then
    grep -q '^xcheck: ' "$log" || tail -20 "$log"
    fail "see $log"
fi
