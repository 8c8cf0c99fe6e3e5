#!/usr/bin/env bash
# usage: scripts/checks/test_checks.sh [SLICE_PLACED.odb TOP_PLACED.odb]
# Runs each own check on inputs made to fail it, and on the placed layouts where a check should pass.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
slice=${1:-build/acp_slice/4_place.odb}
top=${2:-build/acp/4_place.odb}
out=build/checks/test
checks=scripts/checks
python="openroad -python -exit -no_splash"
mkdir -p $out
cases=0
wrong=0

# expect NAME STATUS PATTERN COMMAND...: the exit status, and a pattern the verdict line must match
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" >$out/$name.log 2>&1
    local got=$?
    local line
    line=$(grep -E '^(PASS|FAIL|OPEN) ' $out/$name.log | tail -1)
    cases=$((cases + 1))
    if [ $got -eq $status ] && grep -Eq "$pattern" <<<"$line"; then
        echo "ok     $name  $line"
    else
        echo "WRONG  $name  status $got, wanted $status and /$pattern/; see $out/$name.log"
        wrong=$((wrong + 1))
    fi
}

make_input() {
    $python $checks/make_bad_inputs.py "$@" >$out/make_$1.log 2>&1 || { echo "cannot make the $1 input"; exit 1; }
}

# SLVT share
make_input slvt $slice $out/slvt.odb
expect slvt-heavy 1 '^FAIL .*acp_slice above 25%' $python $checks/check_slvt.py $out/slvt.odb $top
expect slvt-missing 1 '^FAIL .*missing file' $python $checks/check_slvt.py $slice $out/none.odb
expect slvt-placed 0 '^PASS ' $python $checks/check_slvt.py $slice $top

# utilization
: >$out/pending_empty
make_input thin $slice $out/thin.odb
expect utilization-unrouted 1 '^FAIL .*not routed' $python $checks/check_utilization.py $slice signoff/pending
expect utilization-not-pending 1 '^FAIL .*not in' $python $checks/check_utilization.py --placed $slice $out/pending_empty
expect utilization-pending 0 '^OPEN .*open \(pending\)' $python $checks/check_utilization.py --placed $slice signoff/pending
expect utilization-thin 1 '^FAIL .*not in' $python $checks/check_utilization.py --placed $out/thin.odb $out/pending_empty
make_input fit $slice $out/fit.odb
expect utilization-fit 0 '^PASS ' $python $checks/check_utilization.py --placed $out/fit.odb $out/pending_empty

# channels
make_input channel $slice $out/channel.odb
expect channel-wide 1 '^FAIL .*u_link_ram.u_ram plain and [0-9.]+ um wide' $python $checks/check_channels.py $out/channel.odb $top
expect channel-placed 0 '^PASS ' $python $checks/check_channels.py $slice $top

# IR sum, on solver reports written for the test
cases_ir=tests/cases/ir_sum
expect ir-sum-high 1 '^FAIL .*over 3.0% on VDD$' python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/top_high
expect ir-sum-unparsed 1 "^FAIL .*0 lines 'Supply voltage'" python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/garbage
expect ir-sum-missing 1 '^FAIL .*missing file' python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/none
expect ir-sum-low 0 '^PASS .*VDD 2.[0-9]+%, VSS' python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/top

# IR bound: a bound over the limit beside a low sign-off figure, a torn bound report, a torn slice current file
expect ir-sum-bound-high 1 '^FAIL .*over 3.0% on VSS$' python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/top $cases_ir/bound_high.rpt
expect ir-sum-bound-torn 1 '^FAIL .*bound_torn.rpt line 2 unparsed' python3 $checks/check_ir_sum.py $cases_ir/slice $cases_ir/top $cases_ir/bound_torn.rpt
expect ir-bound-torn-currents 1 '^FAIL .*VDD.current.csv line 4 unparsed' \
    $python $checks/ir_bound.py $cases_ir/feed.toml $cases_ir/slice_torn/ir $cases_ir/top $top acp_slice $out/ir_bound.rpt
expect ir-bound-missing 1 '^FAIL .*missing file .*VDD.tcl' \
    $python $checks/ir_bound.py $cases_ir/feed.toml $cases_ir/slice $cases_ir/top $top acp_slice $out/ir_bound.rpt
expect make-ir-bound 2 '^FAIL  check-ir-bound ' make --no-print-directory -f $checks/checks.mk check-ir-sum \
    SLICE_SIGNOFF=$cases_ir/slice_torn FEED_POINTS=$cases_ir/feed.toml CHECK_REPORTS=$out

# SPEF against its netlist, with the case's file in the SS place and the good one at TT and FF
cases_spef=tests/cases/spef
spef() {
    local name=$1 status=$2 pattern=$3 spef=$4
    expect $name $status "$pattern" python3 $checks/spef_report.py sync_pair $cases_spef/sync_pair.v sync_pair \
        $out/$name.rpt $spef $cases_spef/sync_pair.spef $cases_spef/sync_pair.spef
}
spef spef-good 0 '^PASS  check-spef sync_pair  SS/TT/FF 9 D_NET, 0 zero-cap, 0.00434 pF; 9 nets to annotate' $cases_spef/sync_pair.spef
spef spef-missing-net 1 '^FAIL .* SS: 1 of 9 nets of two or more connections with no D_NET \(_0_\)$' $cases_spef/missing_net.spef
spef spef-c-unit 1 '^FAIL .* SS: \*C_UNIT 1 FF, wanted 1 PF$' $cases_spef/c_unit.spef
spef spef-design 1 '^FAIL .* SS: \*DESIGN sync_single, netlist design sync_pair$' $cases_spef/design.spef
spef spef-no-divider 1 '^FAIL .* SS: no \*DIVIDER line$' $cases_spef/no_divider.spef
spef spef-zero-cap 1 '^FAIL .* SS: 1 D_NET of zero capacitance with a load \(u_sync.stage\[0\]\)$' $cases_spef/zero_cap.spef
spef spef-resized 1 '^FAIL .* SS: 1 instances of another cell than the netlist \(_4_ BUFx4f_ASAP7_75t_R' $cases_spef/resized.spef
spef spef-torn 1 '^FAIL .*torn.spef line 73 unparsed: \*D_NET \*3$' $cases_spef/torn.spef
spef spef-empty 1 '^FAIL .*empty file .*empty.spef$' $cases_spef/empty.spef
spef spef-missing 1 '^FAIL .*missing file .*none.spef$' $cases_spef/none.spef
expect make-spef 2 '^FAIL  check-spef acp  missing file ' make --no-print-directory -f $checks/checks.mk check-spef \
    SLICE_SIGNOFF=$out/none TOP_SIGNOFF=$out/none CHECK_REPORTS=$out

# the make fragment, and a crash that must not pass
echo garbage >$out/garbage.odb
expect make-slvt 2 '^FAIL  check-slvt ' make --no-print-directory -f $checks/checks.mk check-slvt SLICE_FINAL=$out/slvt.odb TOP_FINAL=$top
expect make-crash 2 '^FAIL  check-channels  ended with status' make --no-print-directory -f $checks/checks.mk check-channels SLICE_FINAL=$out/garbage.odb TOP_FINAL=$top

# flat timing on netlists and estimated SPEF of the placed databases
for level in slice top; do
    odb=$slice libs=
    [ $level = top ] && odb=$top libs=build/acp/views/acp_slice_slow.lib
    VIEW_ODB=$odb VIEW_OUT=$out/$level VIEW_LIBS=$libs openroad -no_init -no_splash -threads 4 -exit $checks/placed_views.tcl \
        >$out/views_$level.log 2>&1 || { echo "cannot write the $level views"; exit 1; }
done
# the top SPEF cut after half its nets
nets=$(grep -c '^\*D_NET' $out/top.spef)
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' $out/top.spef >$out/top_cut.spef
sed 's/-period 1250 /-period 100 /' flow/acp/func.sdc >$out/tight.sdc
grep -q -- '-period 100 ' $out/tight.sdc || { echo "cannot tighten the clock in $out/tight.sdc"; exit 1; }

flat() {
    local name=$1 status=$2 pattern=$3 corner=$4 top_spef=$5 sdc=$6
    expect $name $status "$pattern" env CHECK_MODE=func CHECK_CORNER=$corner CHECK_SDC=$sdc CHECK_REPORT=$out/$name.timing.rpt \
        TOP_NETLIST=$out/top.v TOP_SPEF=$top_spef SLICE_NETLIST=$out/slice.v SLICE_SPEF=$out/slice.spef \
        sta -no_init -no_splash -threads 4 -exit $checks/check_flat_timing.tcl
}
flat flat-missing 1 '^FAIL .*missing file .*none.spef' slow $out/none.spef flow/acp/func.sdc
flat flat-unannotated 1 '^FAIL .*hold .*; [1-9][0-9]* unannotated drivers with a load' fast $out/top_cut.spef flow/acp/func.sdc
flat flat-tight-clock 1 '^FAIL .*setup .* 0 unannotated drivers with a load.*; negative setup slack' slow $out/top.spef $out/tight.sdc
# the kit's sequential libraries with the clock gates' condition already gone: the check, which
# takes it out, must find it in each
fake=$out/flow_home/platforms/asap7/lib/NLDM
rm -rf $out/flow_home
mkdir -p $fake
for file in $FLOW_HOME/platforms/asap7/lib/NLDM/*; do ln -s $file $fake/; done
for file in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib; do
    rm $fake/$(basename $file)
    grep -v 'when : "(ENA) + (!ENA \* SE)";' $file >$fake/$(basename $file)
done
expect flat-no-gate-condition 1 '^FAIL .*libraries: no clock gate condition found' env FLOW_HOME=$out/flow_home \
    CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=flow/acp/func.sdc CHECK_REPORT=$out/flat-no-gate-condition.timing.rpt \
    TOP_NETLIST=$out/top.v TOP_SPEF=$out/top.spef SLICE_NETLIST=$out/slice.v SLICE_SPEF=$out/slice.spef \
    sta -no_init -no_splash -threads 4 -exit $checks/check_flat_timing.tcl

echo "$cases cases, $wrong wrong"
[ $wrong -eq 0 ]
