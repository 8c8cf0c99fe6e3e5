# own layout checks beside signoff, on the final databases unless others are named

SLICE_FINAL ?= build/acp_slice/6_final.odb
TOP_FINAL ?= build/acp/6_final.odb
CHECK_PENDING ?= signoff/pending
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

# setup and hold of each mode at each corner, on the netlists and SPEF of both levels' sign-off runs
# Each mode and corner gets a session of its own, as sta mixes values when several corners are loaded.
FLAT_MODES = func shift bist
FLAT_CORNERS = slow typical fast
flat_sdc_func = flow/acp/func.sdc
flat_sdc_shift = flow/acp/shift.sdc
flat_sdc_bist = flow/acp/func.sdc flow/acp/bist.sdc
flat_extraction_slow = SS
flat_extraction_typical = TT
flat_extraction_fast = FF
flat_timing = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC="$(flat_sdc_$(1))" \
	CHECK_REPORT=$(CHECK_REPORTS)/flat_timing_$(1)_$(2).rpt \
	TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(flat_extraction_$(2)).spef \
	SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$(flat_extraction_$(2)).spef \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/check_flat_timing.tcl
flat_output = $(CHECK_REPORTS)/flat_timing_$(1)_$(2).out
flat_session = ( $(call check_run,$(call flat_timing,$(1),$(2)),check-flat-timing $(1) $(2)) ) >$(call flat_output,$(1),$(2)) 2>&1 \
	|| status=1; cat $(call flat_output,$(1),$(2));

# one row a session, taken from its verdict line; a session without one fails the check
flat_table = awk -v modes="$(FLAT_MODES)" -v corners="$(FLAT_CORNERS)" ' \
	$$1 ~ /^(PASS|FAIL)$$/ && $$2 == "check-flat-timing" && \
	match($$0, /  worst setup slack -?[0-9.]+ ps, worst hold slack -?[0-9.]+ ps, [0-9]+ unannotated drivers with a load/) { \
	  split(substr($$0, RSTART, RLENGTH), word, " "); \
	  row[$$3 " " $$4] = sprintf("%-6s %-8s %10s %10s %12s", $$3, $$4, word[4], word[9], word[11]) \
	} \
	END { \
	  printf "%-6s %-8s %10s %10s %12s\n", "mode", "corner", "setup ps", "hold ps", "unannotated"; \
	  split(modes, mode, " "); split(corners, corner, " "); \
	  for (m = 1; m in mode; m++) for (c = 1; c in corner; c++) { \
	    key = mode[m] " " corner[c]; \
	    if (key in row) print row[key]; \
	    else { printf "%-6s %-8s   no verdict line with its figures\n", mode[m], corner[c]; missing = 1 } \
	  } \
	  exit missing \
	}' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_output,$(mode),$(corner))))

check-flat-timing:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	$(flat_table) || status=1; \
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
