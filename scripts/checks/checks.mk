# own layout checks beside signoff, on the final databases unless others are named

SLICE_FINAL ?= build/acp_slice/6_final.odb
TOP_FINAL ?= build/acp/6_final.odb
SLICE_FINAL_NETLIST ?= build/acp_slice/orfs/results/asap7/acp_slice/base/6_final.v
SLICE_FINAL_SPEF ?= build/acp_slice/orfs/results/asap7/acp_slice/base/6_final.spef
TOP_FINAL_NETLIST ?= build/acp/6_final.v
TOP_FINAL_SPEF ?= build/acp/6_final.spef
CHECK_PENDING ?= signoff/pending
CHECK_SDC ?= flow/acp/func.sdc
CHECK_REPORTS ?= build/checks/reports
CHECK_THREADS ?= 4
SLICE_SIGNOFF ?= build/signoff/acp_slice
TOP_SIGNOFF ?= build/signoff/acp

export FLOW_HOME ?= /opt/orfs/flow
CHECK_PYTHON = openroad -python -exit -no_splash

# A status other than 1 is a crash or an abort, which prints no verdict of its own.
check_run = $(1) || { status=$$?; [ $$status -eq 1 ] || echo "FAIL  $(2)  ended with status $$status"; exit 1; }

.PHONY: own-checks check-slvt check-utilization check-channels check-flat-timing check-ir-bound check-ir-sum check-spef
own-checks:
	@status=0; \
	for check in check-slvt check-utilization check-channels check-flat-timing check-ir-sum check-spef check-bumps; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

check-slvt:
	@$(call check_run,$(CHECK_PYTHON) scripts/checks/check_slvt.py $(SLICE_FINAL) $(TOP_FINAL),check-slvt)

check-utilization:
	@$(call check_run,$(CHECK_PYTHON) scripts/checks/check_utilization.py $(SLICE_FINAL) $(CHECK_PENDING),check-utilization)

check-channels:
	@$(call check_run,$(CHECK_PYTHON) scripts/checks/check_channels.py $(SLICE_FINAL) $(TOP_FINAL),check-channels)

# the top's own IR run with each slice feed point at the largest feed-point current of the slice's sign-off run
FEED_POINTS ?= signoff/acp_slice.feed.toml
SLICE_MASTER ?= acp_slice
IR_BOUND_REPORT = $(CHECK_REPORTS)/ir_bound.rpt
ir_bound = CHECK_THREADS=$(CHECK_THREADS) $(CHECK_PYTHON) scripts/checks/ir_bound.py $(FEED_POINTS) \
	$(SLICE_SIGNOFF)/ir $(TOP_SIGNOFF)/ir $(TOP_FINAL) $(SLICE_MASTER) $(IR_BOUND_REPORT)

check-ir-bound:
	@mkdir -p $(CHECK_REPORTS)
	@$(call check_run,$(ir_bound),check-ir-bound)

# the slice's worst static drop a rail from its sign-off run, plus the top's bound, scaled to 1.25 times
check-ir-sum: check-ir-bound
	@$(call check_run,python3 scripts/checks/check_ir_sum.py $(SLICE_SIGNOFF)/ir $(TOP_SIGNOFF)/ir $(IR_BOUND_REPORT),check-ir-sum)

# setup at the slow corner and hold at the fast one, each in its own session
flat_timing = CHECK_CORNER=$(1) CHECK_SDC=$(CHECK_SDC) CHECK_REPORT=$(CHECK_REPORTS)/flat_timing_$(1).rpt \
	TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
	SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/check_flat_timing.tcl

check-flat-timing:
	@status=0; \
	( $(call check_run,$(call flat_timing,slow),check-flat-timing slow) ) || status=1; \
	( $(call check_run,$(call flat_timing,fast),check-flat-timing fast) ) || status=1; \
	exit $$status

# each level's sign-off SPEF of the three corners against the netlist it was extracted from
spef_report = python3 scripts/checks/spef_report.py $(1) $(2)/layout/final.v $(1) $(CHECK_REPORTS)/spef_$(1).rpt \
	$(2)/parasitics/SS.spef $(2)/parasitics/TT.spef $(2)/parasitics/FF.spef

check-spef:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	( $(call check_run,$(call spef_report,acp_slice,$(SLICE_SIGNOFF)),check-spef acp_slice) ) || status=1; \
	( $(call check_run,$(call spef_report,acp,$(TOP_SIGNOFF)),check-spef acp) ) || status=1; \
	exit $$status
