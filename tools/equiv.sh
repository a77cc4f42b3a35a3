#!/bin/bash
# Prove a layout netlist of bfw, or of the top named by TOP, equal to the RTL with eqcheck
# usage: tools/equiv.sh NETLIST
# Environment: EQUIV_DIR, EQUIV_REF, EQUIV, EQUIV_BUDGET, PLATFORM_DIR, SYNTH_DIR,
# RTL_FILES, RTL_INCLUDES, THREADS
set -euo pipefail

export TOP=${TOP:-bfw}
top=$TOP

netlist=$1

fail() {
    echo "equiv: $*" >&2
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$SYNTH_DIR/stages" ] || fail "no synthesis stages in $SYNTH_DIR/stages"
[ -z "${RTL_INCLUDES// /}" ] || fail "gatesyn ref takes no include folders, and RTL_INCLUDES is set"

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$EQUIV_DIR")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
rm -f "$work"/job.yaml "$work"/equiv.log "$work"/report.json "$work"/ref.log

# Reference
# The RTL ties scan_out to 0 while the layout drives it from the chains, so
# the port is taken off both sides. With scan_en held at 0 nothing else of
# the chains is seen.
if ! $EQUIV_REF --remove-port scan_out --findings "$inputs/ref.findings" \
        -o "$inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    fail "the reference was not written"
fi

# Netlist without scan_out and physical cells
# scan_out stays as a wire, so that whatever drives it still reads. Instances
# without a single connection (taps, fill, decaps) have no Liberty function.
perl -0777 -pe '
    s/^(module\s+$ENV{TOP}\s*\([^;]*?)\bscan_out\s*,\s*/$1/m or s/^(module\s+$ENV{TOP}\s*\([^;]*?),\s*scan_out\s*\)/$1)/m
        or die "equiv: no scan_out in the port list\n";
    s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$1wire$2/m
        or die "equiv: no scan_out output\n";
    s/^\s*(?!module\b)[A-Za-z_]\w*\s+(?:\\\S+\s|\S+)\s*\(\s*\)\s*;[ \t]*\n//mg;
' "$netlist" > "$inputs/net.v"

# Hints from the synthesis run
cp -r "$SYNTH_DIR/stages" "$inputs/st"

# Job
libraries=$(realpath $PLATFORM_DIR/lib/asap7sc7p5t_*_SS_nldm_*.lib $PLATFORM_DIR/lib/fakeram_256x128.lib |
            sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fh', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/st']
report_json: 'report.json'
budget_wall_s: $EQUIV_BUDGET
threads: $THREADS
EOF

# Check
cd "$work"
status=0
$EQUIV job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict:\|diagnosis:\|Found difference" equiv.log || tail -20 equiv.log
if [ "$status" -ne 0 ]; then
    fail "eqcheck exit $status on $netlist (log in $work/equiv.log)"
fi
echo "equiv: $netlist equals the RTL"
