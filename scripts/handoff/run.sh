#!/bin/bash
# One step of the hand-off views, as scripts/handoff.mk calls it
# usage: scripts/handoff/run.sh STEP, with the make include's variables in the environment
set -euo pipefail

step=$1
here=scripts/handoff
out=$HANDOFF_DIR
work=$HANDOFF_DIR/work
layout=$LAYOUT_DIR/final.def
corners="SS TT FF"
mkdir -p "$work"

lower() {
    echo "$1" | tr '[:upper:]' '[:lower:]'
}

# run TOOL SCRIPT LOG: a Tcl script in the router or the timer, its log kept
run() {
    local tool=$1 script=$2 log=$work/$3.log
    if ! $tool "$here/$script.tcl" > "$log" 2>&1; then
        tail -30 "$log"
        echo "handoff: $script failed, see $log" >&2
        exit 1
    fi
}

case $step in
extract)
    run "$PNR" extract extract
    grep "handoff: physical-only" "$work/extract.log" || true
    for corner in $corners; do
        cp "$work/bfw.spef" "$out/bfw_$(lower "$corner").spef"
    done
    ;;

arrivals)
    # The timer reads -reference_pin as sign-off does. The router's own reading of it on output delays
    # was 19 to 34 ps off sign-off's, so the project's slacks are taken from the timer.
    for mode in func shift; do
        sdc=$SDC_FUNC
        [ "$mode" = shift ] && sdc=$SDC_SHIFT
        for corner in $corners; do
            CORNER=$corner MODE=$mode SDC=$sdc run "$STA" arrivals "arrivals_${mode}_$(lower "$corner")"
        done
    done
    ;;

sdc)
    for mode in func shift; do
        sdc=$SDC_FUNC
        [ "$mode" = shift ] && sdc=$SDC_SHIFT
        arrivals=()
        for corner in $corners; do
            arrivals+=("$corner=$work/${mode}_$(lower "$corner").arrivals")
        done
        python3 $here/standalone_sdc.py --sdc "$sdc" --arrivals "${arrivals[@]}" --layout "$layout" \
            --out "$out/bfw_$mode.sdc"
        if [ "$mode" = func ]; then
            python3 $here/standalone_sdc.py --sdc "$sdc" --arrivals "${arrivals[@]}" --layout "$layout" \
                --no-driving-cell --out "$work/bfw_func_model.sdc"
        fi
    done
    ;;

models)
    # A session a corner: with several corners loaded, the fast view takes slow delays.
    for corner in $corners; do
        stem=$(lower "$corner")
        CORNER=$corner SDC=$work/bfw_func_model.sdc run "$PNR" model "liberty_$stem"
        grep "^model: corner" "$work/liberty_$stem.log"
        python3 $here/finish_lib.py "$work/bfw_$stem.lib" --corner "$corner" --sdc "$work/bfw_func_model.sdc" \
            --source-sdc "$SDC_FUNC" --spef "$out/bfw_$stem.spef" --layout "$layout" \
            --sram-ports "$work/sram_ports_$stem.txt" --out "$out/bfw_$stem.lib"
    done
    ;;

abstract)
    run "$PNR" abstract abstract
    tech_lef=$(sed -n 's/^set platform_tech_lef \[list \(.*\)\]$/\1/p' "$PLATFORM_DIR/platform.tcl")
    python3 $here/abstract.py "$work/bfw_raw.lef" --def "$layout" --gds "$out/bfw.gds" \
        --tech-lef "$tech_lef" --settings flow/settings.tcl --out "$out/bfw.lef"
    ;;

copies)
    cp "$LAYOUT_DIR/final.gds" "$out/bfw.gds"
    { echo "// bfw routed netlist, copied by scripts/handoff/run.sh from $LAYOUT_DIR/final.v"
      cat "$LAYOUT_DIR/final.v"; } > "$out/bfw.v"
    { echo "// bfw routed netlist without fill, taps or decaps, written by scripts/handoff/extract.tcl from $layout"
      cat "$work/bfw_nophys.v"; } > "$out/bfw_nophys.v"
    python3 $here/readme.py --layout "$layout" --out "$out/README.txt"
    ;;

check)
    failed=0
    run "$PNR" place_test place_test
    grep "place_test:" "$work/place_test.log"
    python3 $here/wrapper.py "$out/bfw.v" --out "$work/bfw_top.v"

    # Liberty model against the flat block, at the corners that bound setup and hold.
    # The reset pins keep a bound that ignores clock latency, which no Liberty arc can hold.
    for corner in SS FF; do
        stem=$(lower "$corner")
        FLAT=router CORNER=$corner SPEF=$out/bfw_$stem.spef SDC=$out/bfw_func.sdc OUT=$work/flat_$stem.slacks \
            run "$PNR" port_slacks "flat_$stem"
        CORNER=$corner MODEL=$out/bfw_$stem.lib WRAPPER=$work/bfw_top.v SDC=$out/bfw_func.sdc \
            OUT=$work/model_$stem.slacks run "$STA" port_slacks "model_$stem"
        python3 $here/compare.py --flat "$work/flat_$stem.slacks" --model "$work/model_$stem.slacks" \
            --label "$corner" --skip rst_core_n rst_fh_n rst_reg_n \
            --show 'iq_data[0]' iq_valid 'sec_tdata[0]' 'reg_wdata[0]' 'ant_data[0]' iq_ready sec_tready \
                'reg_rdata[0]' || failed=1
    done

    # The typical view is read and timed, not compared
    CORNER=TT MODEL=$out/bfw_tt.lib WRAPPER=$work/bfw_top.v SDC=$out/bfw_func.sdc OUT=$work/model_tt.slacks \
        run "$STA" port_slacks model_tt

    # Netlist, SPEF and both stand-alone SDCs in the timer, held to the project's SDC at every corner
    for mode in func shift; do
        for corner in $corners; do
            stem=${mode}_$(lower "$corner")
            FLAT=timer CORNER=$corner NETLIST=$out/bfw.v SPEF=$out/bfw_$(lower "$corner").spef SDC=$out/bfw_$mode.sdc \
                OUT=$work/timer_$stem.slacks run "$STA" port_slacks "timer_$stem"
            python3 $here/compare.py --flat "$work/$stem.project_slacks" --model "$work/timer_$stem.slacks" \
                --limit 5 --label "sdc-$stem" --names project stand-alone || failed=1
        done
    done
    grep -A3 "^Found\|annotat" "$work/timer_func_ss.log" | head -8 || true
    echo "handoff: flat block in the timer against the router, SS, for information"
    python3 $here/compare.py --flat "$work/flat_ss.slacks" --model "$work/timer_func_ss.slacks" \
        --label timer-vs-router --names router timer | grep -v "^compare: FAIL" || true
    if [ "$failed" != 0 ]; then
        echo "handoff: the Liberty model differs from the flat block, or a stand-alone SDC from the project's" >&2
        exit 1
    fi
    ;;

*)
    echo "run.sh: no step $step" >&2
    exit 2
    ;;
esac
