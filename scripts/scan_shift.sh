#!/usr/bin/env bash
# Scan shift simulation of the placed or routed gate netlist
# usage: scripts/scan_shift.sh DESIGN.def|NETLIST.v [SCAN_CHAINS.txt], with SIM, PNR, PLATFORM_DIR and OUT set
# (SCAN_BENCH replaces the bench)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
input=$1
record=${2:-}
out=${OUT:-$root/build/own_checks/scan_shift}
platform=${PLATFORM_DIR:-$root/build/platform}

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM is not set"
[ -f "$input" ] || fail "no design $input"
bench=${SCAN_BENCH:-scripts/scan_shift.sv}
case $bench in
    /*) ;;
    *) bench=$root/$bench ;;
esac
[ -f "$bench" ] || fail "no bench $bench"
mkdir -p "$out"

# netlist
case $input in
    *.def)
        [ -n "${PNR:-}" ] || fail "PNR is not set"
        netlist=$out/bfw.v
        if ! SCAN_DEF=$input SCAN_NETLIST=$netlist PLATFORM_DIR=$platform \
                $PNR "$root/scripts/scan_shift.tcl" > "$out/netlist.log" 2>&1; then
            tail -20 "$out/netlist.log"
            fail "netlist not written from $input"
        fi
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "$input is neither a DEF nor a Verilog netlist"
        ;;
esac

# Cell models from the slow Liberty files, whose functions are those of every corner. The
# clock gate and the SRAM have hand-written models, since the Liberty reader leaves them out.
libs=$(sed -n 's/^PLATFORM_LIB_SS = //p' "$platform/platform.mk")
[ -n "$libs" ] || fail "no Liberty files in $platform/platform.mk"
read_libs=""
for lib in $libs; do
    read_libs="$read_libs read_liberty -ignore_miss_func -ignore_miss_data_latch $lib;"
done
if ! yosys -q -p "$read_libs write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1; then
    tail -20 "$out/cells.log"
    fail "cell models not written"
fi
hand_models=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x128.sv")

# every cell of the netlist needs a model
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$netlist" | awk '$1 != "module" {print $1}' | sort -u > "$out/used_cells.txt"
cat "$out/cells.v" "${hand_models[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$out/model_cells.txt"
missing=$(comm -23 "$out/used_cells.txt" "$out/model_cells.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

# expected lengths from the stitching record, and the scan flop count; the
# spare flip-flops stay off the chains until a fix uses them, and a fix that
# uses one puts it in the record
plusargs=()
flops=$(grep -E '^ *SDFH[A-Za-z0-9_]* ' "$netlist" | grep -cvE '^ *SDFH[A-Za-z0-9_]* +spare_')
if [ -n "$record" ] && [ -f "$record" ]; then
    used=$(grep -cE '^ +spare_[0-9]+_dff_[a-z0-9]+$' "$record" || true)
    flops=$((flops + used))
fi
plusargs+=("+flops=$flops")
longest=0
if [ -n "$record" ]; then
    [ -f "$record" ] || fail "no stitching record $record"
    while read -r _ chain _ length _; do
        plusargs+=("+length$chain=$length")
        [ "$length" -gt "$longest" ] && longest=$length
    done < <(grep '^chain ' "$record")
else
    longest=$flops
fi
cycles=$((longest + 256))
[ "$cycles" -le 8192 ] || cycles=8192
plusargs+=("+cycles=$cycles")

# simulation
printf '%s\n' "$bench" "$netlist" "$out/cells.v" "${hand_models[@]}" > "$out/files.f"
log=$out/scan_shift.log
echo "scan_shift: $netlist, $flops scan flops, $cycles shift cycles"
# shellcheck disable=SC2086
$SIM -f "$out/files.f" --top scan_shift_tb "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^(chain |scan_shift: )' "$log"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$log"; then
    grep -q '^scan_shift: ' "$log" || tail -20 "$log"
    fail "see $log"
fi
