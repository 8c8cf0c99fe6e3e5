#!/usr/bin/env bash
# usage: scripts/handoff.sh OUT SLICE_LAYOUT SLICE_SIGNOFF TOP_LAYOUT TOP_SIGNOFF VIEWS CHECK_REPORTS RUN SLICE_IR_BEFORE TOP_IR_BEFORE
set -euo pipefail
if [ $# -ne 10 ]; then
    echo "usage: handoff.sh OUT SLICE_LAYOUT SLICE_SIGNOFF TOP_LAYOUT TOP_SIGNOFF VIEWS CHECK_REPORTS RUN SLICE_IR_BEFORE TOP_IR_BEFORE" >&2
    exit 2
fi
out=$1 slice=$2 slice_signoff=$3 top=$4 top_signoff=$5 views=$6 checks=$7 run=$8 slice_before=$9 top_before=${10}
root=$(pwd)
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit with uncommitted changes"
fi

rm -rf "$out"
mkdir -p "$out/acp_slice" "$out/acp" "$out/ir" "$out/reports"
manifest=$out/MANIFEST
missing=0

take() {
    local from=$1 to=$2 what=$3
    if [ ! -s "$from" ]; then
        echo "handoff: missing $from ($what)" >&2
        missing=$((missing + 1))
        return
    fi
    cp "$from" "$out/$to"
    printf '%-40s %s\n' "$to" "$what" >>"$manifest"
}

{
    echo "Waterbuck-ACP hand-off views"
    echo "commit  $commit"
    echo "run     $run"
    echo
} >"$manifest"

# slice
take "$slice/6_final.gds" acp_slice/acp_slice.gds "slice layout, $slice"
take "$views/acp_slice.lef" acp_slice/acp_slice.lef "slice abstract, flow/acp/slice_views.tcl"
for corner in slow typical fast; do
    take "$views/acp_slice_$corner.lib" acp_slice/acp_slice_$corner.lib "slice timing model, $corner corner, a session of its own"
done
take "$slice/6_final.v" acp_slice/acp_slice.v "slice netlist"
for corner in SS TT FF; do
    take "$slice_signoff/parasitics/$corner.spef" acp_slice/acp_slice_$corner.spef "slice parasitics at $corner, sign-off's extraction"
done
for mode in func shift; do
    take "flow/acp_slice/$mode.sdc" acp_slice/acp_slice_$mode.sdc "slice constraints, mode $mode"
done
# each level's BIST mode reads its functional constraints first, so the file delivered holds both
cat flow/acp_slice/func.sdc flow/acp_slice/bist.sdc >"$out/bist.sdc"
take "$out/bist.sdc" acp_slice/acp_slice_bist.sdc "slice constraints, mode bist (func.sdc, then bist.sdc)"
rm "$out/bist.sdc"

# top
take "$top/6_final.gds" acp/acp.gds "top layout with the slices merged, $top"
take "$top/6_final.v" acp/acp.v "top netlist"
for corner in SS TT FF; do
    take "$top_signoff/parasitics/$corner.spef" acp/acp_$corner.spef "top parasitics at $corner, sign-off's extraction"
done
for mode in func shift; do
    take "flow/acp/$mode.sdc" acp/acp_$mode.sdc "top constraints, mode $mode"
done
cat flow/acp/func.sdc flow/acp/bist.sdc >"$out/bist.sdc"
take "$out/bist.sdc" acp/acp_bist.sdc "top constraints, mode bist (func.sdc, then bist.sdc)"
rm "$out/bist.sdc"

# static IR
for level in acp_slice acp; do
    folder=$slice_signoff before=$slice_before
    [ "$level" = acp ] && folder=$top_signoff before=$top_before
    for rail in VDD VSS; do
        take "$before/ir/$rail.log" ir/${level}_before_$rail.log "$level static IR at virus power before the grid fixes, sign-off's run"
        take "$folder/ir/$rail.log" ir/${level}_$rail.log "$level static IR at virus power, sign-off's run"
    done
done
take "$checks/ir_bound.rpt" ir/acp_ir_bound.rpt "top drop with every feed point at the slice's largest current, make check-ir-bound"

# timing on the final extraction
for level in acp_slice acp; do
    take "$checks/spef_$level.rpt" reports/spef_$level.rpt "$level SPEF header and annotation against its netlist, make check-spef"
done
for mode in func shift bist; do
    for corner in slow typical fast; do
        take "$checks/flat_timing_${mode}_$corner.out" reports/flat_timing_${mode}_$corner.txt "flat timing, $mode mode at the $corner corner, make check-flat-timing"
    done
done

# each delivered SDC must read on its own, from a folder that holds nothing else
scratch=$(mktemp -d)
for sdc in "$out"/acp_slice/*.sdc "$out"/acp/*.sdc; do
    case $sdc in
        */acp_slice/*) netlist=$out/acp_slice/acp_slice.v design=acp_slice libs= ;;
        *) netlist=$out/acp/acp.v design=acp libs=$out/acp_slice/acp_slice_slow.lib ;;
    esac
    rm -f "$scratch/done"
    # paths made absolute here, since the session runs from the scratch folder and $out may be relative
    sdc_path=$(realpath -m "$sdc")
    netlist_path=$(realpath -m "$netlist")
    [ -n "$libs" ] && libs=$(realpath -m "$libs")
    (cd "$scratch" && CHECK_LIBRARIES=$root/scripts/checks/libraries.tcl SDC_FILE=$sdc_path \
        SDC_NETLIST=$netlist_path SDC_TOP=$design SDC_LIBS="$libs" CHECK_DONE=$scratch/done \
        sta -no_init -no_splash -exit "$root/scripts/checks/read_sdc_alone.tcl" >"$scratch/log" 2>&1) || true
    if [ ! -s "$scratch/done" ] || grep -q '^Error' "$scratch/log"; then
        echo "handoff: $sdc does not read on its own:" >&2
        grep -m 3 '^Error' "$scratch/log" >&2 || tail -3 "$scratch/log" >&2
        missing=$((missing + 1))
    fi
done
rm -rf "$scratch"

if [ $missing -ne 0 ]; then
    echo "FAIL  handoff  $missing files missing or unreadable, see above; $out is incomplete" >&2
    exit 1
fi
echo "PASS  handoff  $(($(wc -l <"$manifest") - 4)) files in $out, commit $commit"
