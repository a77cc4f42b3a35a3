#!/bin/bash
# Prove a layout netlist of bfw, or of the top named by TOP, equal to a synthesized netlist with eqcheck
# usage: tools/equiv_netlists.sh GOLDEN_NETLIST NETLIST
# Environment: EQUIV_DIR, EQUIV, EQUIV_BUDGET, PLATFORM_DIR, THREADS
#
# An ECO's netlist keeps most of an older synthesis run's cells and names, so
# a proof against the patched RTL finds no hints that fit both. Proved against
# the patched RTL's own synthesis, whose proof against the RTL has its hints,
# the two proofs together cover it.
set -euo pipefail

export TOP=${TOP:-bfw}
top=$TOP

golden=$1
netlist=$2

fail() {
    echo "equiv_netlists: $*" >&2
    exit 1
}

[ -f "$golden" ] || fail "no netlist $golden"
[ -f "$netlist" ] || fail "no netlist $netlist"

work=$(realpath -m "$EQUIV_DIR")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
rm -f "$work"/job.yaml "$work"/equiv.log "$work"/report.json

# Both sides without scan_out and physical cells, as tools/equiv.sh takes the layout's
strip_scan_out() {
    perl -0777 -pe '
        s/^(module\s+$ENV{TOP}\s*\([^;]*?)\bscan_out\s*,\s*/$1/m or s/^(module\s+$ENV{TOP}\s*\([^;]*?),\s*scan_out\s*\)/$1)/m
            or die "equiv_netlists: no scan_out in the port list\n";
        s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$1wire$2/m
            or die "equiv_netlists: no scan_out output\n";
        s/^\s*(?!module\b)[A-Za-z_]\w*\s+(?:\\\S+\s|\S+)\s*\(\s*\)\s*;[ \t]*\n//mg;
    ' "$1" > "$2"
}
strip_scan_out "$golden" "$inputs/golden.v"
strip_scan_out "$netlist" "$inputs/net.v"

libraries=$(realpath $PLATFORM_DIR/lib/asap7sc7p5t_*_SS_nldm_*.lib $PLATFORM_DIR/lib/fakeram_256x128.lib |
            sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - 'in/golden.v'
  - 'in/net.v'
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fh', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
budget_wall_s: $EQUIV_BUDGET
threads: $THREADS
JOB

cd "$work"
status=0
$EQUIV job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict:\|diagnosis:\|Found difference" equiv.log || tail -20 equiv.log
if [ "$status" -ne 0 ]; then
    fail "eqcheck exit $status on $netlist against $golden (log in $work/equiv.log)"
fi
echo "equiv_netlists: $netlist equals $golden"
