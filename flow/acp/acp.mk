# acp, the top: synthesis with acp_slice as a black box, then own Tcl stages

TOP ?= build/acp
TOP_RTL ?= rtl/common/acp_pkg.sv \
	$(filter-out rtl/common/acp_pkg.sv,$(sort $(wildcard rtl/common/acp_*.sv))) \
	$(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
TOP_SDC := flow/acp/func.sdc flow/acp/shift.sdc flow/acp/bist.sdc
TOP_THREADS := 4
TOP_DONT_USE := $(SLICE_DONT_USE)

SPINE_WIDTH ?= 150

TOP_ORFS = PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(CURDIR)/$(TOP) SPINE_WIDTH=$(SPINE_WIDTH) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/acp/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(TOP_THREADS)

TOP_OPENROAD = TOP_BUILD=$(TOP) openroad -exit -no_init -threads $(TOP_THREADS)

# synthesis
$(TOP)/hash/synth: FORCE
	$(call content_hash,$(TOP_RTL) flow/acp/config.mk flow/acp/synth_blackbox.tcl flow/acp/func.sdc,$(TOP_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/hash/synth
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	cp $(TOP)/orfs/reports/asap7/acp/base/synth_stat.txt $(TOP)/1_synth.stat
	cp $(TOP)/orfs/results/asap7/acp/base/1_2_yosys.v $@

.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

# constraints before routing, on the synthesized netlist unless another database is named,
# with the slice's timing model so that paths at its pins are judged too
TOP_EARLY ?= $(TOP)/1_synth.v

.PHONY: early-top
early-top: $(TOP_EARLY) $(TOP)/views/acp_slice.lef
	signoff run signoff/acp.toml -j $(TOP_THREADS) --early $(TOP_EARLY) --out $(TOP)/early

# views of the slice: an abstract, and a timing model a corner, each in its own session
# They come from the final slice, or from the placed one where CI stops there.
SLICE_VIEW_DB ?= $(SLICE)/6_final.odb
SLICE_VIEW_GDS = $(SLICE_VIEW_DB:.odb=.gds)
# the slice's layout merged into the top's GDS: the views' database's own, unless the views come
# from a slice before routing, which has none
SLICE_GDS ?= $(SLICE_VIEW_GDS)
SLICE_VIEWS = PROJECT_ROOT=$(CURDIR) SLICE_PLACED=$(CURDIR)/$(SLICE_VIEW_DB) VIEW_ROLE=$(2) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/acp_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP)/views/orfs \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	NUM_CORES=$(TOP_THREADS) \
	CORNER=$(1) \
	TOP_BUILD=$(CURDIR)/$(TOP) \
	run RUN_SCRIPT=$(CURDIR)/flow/acp/slice_views.tcl RUN_LOG_NAME_STEM=slice_views_$(2)

$(TOP)/hash/views: $(SLICE_VIEW_DB) FORCE
	$(call content_hash,$< flow/acp/slice_views.tcl flow/acp_slice/func.sdc flow/acp_slice/config.mk)

$(TOP)/views/acp_slice.lef $(TOP)/views/acp_slice_slow.latency &: $(TOP)/hash/views | $(SLICE_VIEW_DB)
	$(call SLICE_VIEWS,WC,slow)
	$(call SLICE_VIEWS,TC,typical)
	$(call SLICE_VIEWS,BC,fast)

.PHONY: slice-views
slice-views: $(TOP)/views/acp_slice.lef

# own Tcl stages, run in the ORFS environment of the top's config
TOP_STAGE = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acp/$(1).tcl RUN_LOG_NAME_STEM=$(2)

$(TOP)/hash/floorplan: $(TOP)/1_synth.v $(TOP)/views/acp_slice.lef FORCE
	$(call content_hash,$(TOP)/1_synth.v $(TOP)/views/acp_slice.lef $(TOP)/views/acp_slice_slow.lib flow/acp/floorplan.tcl flow/common/scan.tcl flow/acp/config.mk flow/acp/func.sdc,$(SPINE_WIDTH))

$(TOP)/2_floorplan.odb: $(TOP)/hash/floorplan | $(TOP)/1_synth.v $(TOP)/views/acp_slice.lef
	$(call TOP_STAGE,floorplan,2_floorplan)

$(TOP)/hash/pdn: $(TOP)/2_floorplan.odb FORCE
	$(call content_hash,$< flow/acp/pdn.tcl flow/acp/config.mk,$(SPINE_WIDTH))

$(TOP)/3_pdn.odb: $(TOP)/hash/pdn | $(TOP)/2_floorplan.odb
	$(call TOP_STAGE,pdn,3_pdn)

# the slice's timing model too, which timing-driven placement reads: a new model leaves the
# floorplan's and the grid's databases as they were
$(TOP)/hash/place: $(TOP)/3_pdn.odb FORCE
	$(call content_hash,$< $(TOP)/views/acp_slice_slow.lib flow/acp/place.tcl flow/common/scan.tcl flow/common/timing.tcl flow/acp/config.mk flow/acp/func.sdc,$(SPINE_WIDTH))

$(TOP)/4_place.odb: $(TOP)/hash/place | $(TOP)/3_pdn.odb
	$(call TOP_STAGE,place,4_place)

.PHONY: top-floorplan top-pdn top-place
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# trial global route and layout picture of the placed top, for run records
.PHONY: top-congestion top-image
top-congestion: $(TOP)/4_place.odb
	$(call TOP_STAGE,congestion,4_congestion)

top-image: $(TOP)/4_place.odb
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(TOP)/4_place.def $(TOP)/reports/4_place.png \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
	  $(ASAP7)/lef/fakeram_256x64.lef $(TOP)/views/acp_slice.lef

# the same picture of the final top, from the final stage's DEF
.PHONY: top-final-image
top-final-image: $(TOP)/6_final.odb
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(TOP_RESULTS)/6_final.def $(TOP)/reports/6_final.png \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
	  $(ASAP7)/lef/fakeram_256x64.lef $(TOP)/views/acp_slice.lef

# stock stages after placement, with the settings of flow/acp/backend.mk
TOP_BACKEND = PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(CURDIR)/$(TOP) SPINE_WIDTH=$(SPINE_WIDTH) \
	FLOW_SDC=$(CURDIR)/flow/acp/flow.sdc \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/acp/backend.mk \
	WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	ADDITIONAL_GDS=$(CURDIR)/$(SLICE_GDS) \
	NUM_CORES=$(TOP_THREADS)
TOP_RESULTS = $(TOP)/orfs/results/asap7/acp/base
TOP_BACKEND_INPUTS = flow/acp/backend.mk flow/acp/config.mk flow/acp/flow.sdc flow/acp/func.sdc

$(TOP)/hash/cts: $(TOP)/4_place.odb FORCE
	$(call content_hash,$< $(TOP_BACKEND_INPUTS) $(TOP)/views/acp_slice_slow.latency flow/common/pre_cts.tcl flow/acp/pre_cts.tcl flow/acp/post_cts.tcl flow/acp/hold_classes.tcl,$(SPINE_WIDTH))

$(TOP)/5_cts.odb: $(TOP)/hash/cts | $(TOP)/4_place.odb
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/4_place.odb $(TOP_RESULTS)/3_place.odb
	cp flow/acp/flow.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_BACKEND) do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP)/hash/route: $(TOP)/5_cts.odb FORCE
	$(call content_hash,$< $(TOP_BACKEND_INPUTS) flow/acp/global_route.tcl,$(SPINE_WIDTH))

$(TOP)/5_route.odb: $(TOP)/hash/route | $(TOP)/5_cts.odb
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/acp/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/5_grt.odb
	rm -f $(TOP)/orfs/reports/asap7/acp/base/5_route_drc.rpt*
	$(TOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# ECO on the routed top, the slice's script with the top's constraints; the shift constraints
# are left out, since they can't be read over the functional ones
# Run 7 routed every signal net again, since with only the changed ones its router had stopped
# in pin access (DRT-1231); its passes then took 27 to 12 minutes each and stood at 9,249
# markers after five, and it was stopped (runs/top_route_7.rst). eco.tcl has since learnt to
# route again the nets of a pin without access and go on.
# On the 550 um die the threshold-voltage ECO left two endpoints under 0 ps, -1.30 and -0.23 ps,
# with the next at +3.04 ps, and sign-off read the same two (-1.25 ps in shift, -0.23 ps in
# func). The ECO now follows it (TOP_ECO_INPUT = 5_hold) with a hold margin of 1 ps, so that it
# buffers only those, and routes again only the changed nets.
TOP_ECO_INPUT ?= 5_hold
TOP_ECO_HOLD_MARGIN := 1
TOP_ECO_REROUTE := changed
TOP_ECO_END_ITERATION ?= 20
$(TOP)/hash/eco: $(TOP)/$(TOP_ECO_INPUT).odb FORCE
	$(call content_hash,$< $(TOP_BACKEND_INPUTS) flow/common/eco.tcl flow/common/extracted.tcl flow/common/extract.tcl,$(SPINE_WIDTH) $(TOP_ECO_INPUT) $(TOP_ECO_REROUTE) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_END_ITERATION))

$(TOP)/5_eco.odb: $(TOP)/hash/eco | $(TOP)/$(TOP_ECO_INPUT).odb
	cp $(TOP)/$(TOP_ECO_INPUT).odb $(TOP_RESULTS)/$(TOP_ECO_INPUT).odb
	cp $(TOP)/$(TOP_ECO_INPUT).sdc $(TOP_RESULTS)/$(TOP_ECO_INPUT).sdc
	ECO_REPORTS=$(CURDIR)/$(TOP)/reports ECO_FLOW_SDC=$(CURDIR)/flow/acp/flow.sdc \
	  ECO_INPUT=$(TOP_ECO_INPUT) ECO_SHIFT_SDC= ECO_REROUTE=$(TOP_ECO_REROUTE) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_END_ITERATION=$(TOP_ECO_END_ITERATION) \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(TOP_RESULTS)/5_eco.sdc $(TOP)/5_eco.sdc
	cp $(TOP_RESULTS)/5_eco.odb $@

# Hold ECO by threshold voltage on the routed top (flow/common/hold_vt.tcl): no cell moves and
# no wire changes. Hold to reach and setup to keep in ps, slew to keep at a swapped output in ps.
TOP_HOLD_VT_INPUT ?= 5_route
TOP_HOLD_VT_MARGIN ?= 3
TOP_HOLD_VT_SETUP_MARGIN ?= 5
TOP_HOLD_VT_SLEW_LIMIT ?= 300
# paths from input ports: sign-off read them 9.4 ps worse than the stage in top route 8
TOP_HOLD_VT_PORT_MARGIN ?= 15
$(TOP)/hash/hold: $(TOP)/$(TOP_HOLD_VT_INPUT).odb FORCE
	$(call content_hash,$< $(TOP_BACKEND_INPUTS) flow/common/hold_vt.tcl flow/common/hold_vt_check.tcl flow/common/extracted.tcl flow/common/extract.tcl,$(SPINE_WIDTH) $(TOP_HOLD_VT_INPUT) $(TOP_HOLD_VT_MARGIN) $(TOP_HOLD_VT_SETUP_MARGIN) $(TOP_HOLD_VT_SLEW_LIMIT) $(TOP_HOLD_VT_PORT_MARGIN))

$(TOP)/5_hold.odb: $(TOP)/hash/hold | $(TOP)/$(TOP_HOLD_VT_INPUT).odb
	cp $(TOP)/$(TOP_HOLD_VT_INPUT).odb $(TOP_RESULTS)/$(TOP_HOLD_VT_INPUT).odb
	cp $(TOP)/$(TOP_HOLD_VT_INPUT).sdc $(TOP_RESULTS)/$(TOP_HOLD_VT_INPUT).sdc
	HOLD_VT_INPUT=$(TOP_HOLD_VT_INPUT) HOLD_VT_FLOW_SDC=$(CURDIR)/flow/acp/flow.sdc \
	  HOLD_VT_REPORTS=$(CURDIR)/$(TOP)/reports HOLD_VT_MARGIN=$(TOP_HOLD_VT_MARGIN) \
	  HOLD_VT_SETUP_MARGIN=$(TOP_HOLD_VT_SETUP_MARGIN) HOLD_VT_SLEW_LIMIT=$(TOP_HOLD_VT_SLEW_LIMIT) \
	  HOLD_VT_PORT_MARGIN=$(TOP_HOLD_VT_PORT_MARGIN) \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_vt.tcl RUN_LOG_NAME_STEM=5_hold
	cp $(TOP_RESULTS)/5_hold.sdc $(TOP)/5_hold.sdc
	cp $(TOP_RESULTS)/5_hold.odb $@

# Threshold-voltage ECO by sign-off's modes and corners (flow/common/mode_vt_stage.tcl), after
# the hold stage: each job times one mode at one corner alone, as sign-off does. Top route 13's
# hold stage read setup at -3.76 ps where sign-off read -6.65 ps (cpl_data[35], func and bist at
# SS), and sign-off's shift hold miss at FF (-0.19 ps, scan_in[18] to a producer-index scan
# input) was not among its paths, since the flow's constraints take scan_in as a false path.
# Jobs are mode:corner:check:margin (ps). Setup alone: with the ICG condition taken out of the
# stage's libraries the stage read sign-off's -0.19 ps at scan_in[18] too, but its one remedy
# by threshold voltage, the capturing scan flop to RVT, read +1.39 ps at FF and -1.09 ps at SS
# (it read +0.28 ps there as LVT): every cell on the path before it is RVT already. The hold
# buffer stage below takes that miss.
TOP_VT_INPUT ?= 5_hold
TOP_VT_JOBS := func:slow:setup:5 bist:slow:setup:5
TOP_VT_GUARD := 3
TOP_VT_SLEW_LIMIT := 300
$(TOP)/hash/vt: $(TOP)/$(TOP_VT_INPUT).odb FORCE
	$(call content_hash,$< $(TOP_SDC) $(TOP)/views/acp_slice_slow.lib $(TOP)/views/acp_slice_fast.lib flow/common/mode_vt_stage.tcl flow/common/mode_vt.tcl flow/common/extract.tcl,$(TOP_VT_INPUT) $(TOP_VT_JOBS) $(TOP_VT_GUARD) $(TOP_VT_SLEW_LIMIT))

$(TOP)/5_vt.odb: $(TOP)/hash/vt | $(TOP)/$(TOP_VT_INPUT).odb
	cp $(TOP)/$(TOP_VT_INPUT).odb $(TOP_RESULTS)/$(TOP_VT_INPUT).odb
	MODE_VT_INPUT=$(TOP_VT_INPUT) MODE_VT_JOBS="$(TOP_VT_JOBS)" MODE_VT_GUARD=$(TOP_VT_GUARD) \
	  MODE_VT_SLEW_LIMIT=$(TOP_VT_SLEW_LIMIT) MODE_VT_REPORTS=$(CURDIR)/$(TOP)/reports \
	  MODE_VT_SDC_func=$(CURDIR)/flow/acp/func.sdc MODE_VT_SDC_shift=$(CURDIR)/flow/acp/shift.sdc \
	  MODE_VT_SDC_bist="$(CURDIR)/flow/acp/func.sdc $(CURDIR)/flow/acp/bist.sdc" \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_vt_stage.tcl RUN_LOG_NAME_STEM=5_vt
	cp $(TOP)/$(TOP_VT_INPUT).sdc $(TOP)/5_vt.sdc
	cp $(TOP_RESULTS)/5_vt.odb $@

# A hold buffer ahead of each named pin on the routed top (flow/common/hold_buffer.tcl), for hold
# misses that the threshold-voltage stages can't mend (see TOP_VT_JOBS above).
TOP_BUFFER_INPUT ?= 5_vt
TOP_HOLD_BUFFER_PINS := u_producer_index.g_row[124].u_row.q[10]$$_DFF_P_/SI
TOP_HOLD_BUFFER_MASTER := BUFx2_ASAP7_75t_R
$(TOP)/hash/buffer: $(TOP)/$(TOP_BUFFER_INPUT).odb FORCE
	$(call content_hash,$< $(TOP_BACKEND_INPUTS) flow/common/hold_buffer.tcl,$(SPINE_WIDTH) $(TOP_BUFFER_INPUT) '$(TOP_HOLD_BUFFER_PINS)' $(TOP_HOLD_BUFFER_MASTER))

$(TOP)/5_buffer.odb: $(TOP)/hash/buffer | $(TOP)/$(TOP_BUFFER_INPUT).odb
	cp $(TOP)/$(TOP_BUFFER_INPUT).odb $(TOP_RESULTS)/$(TOP_BUFFER_INPUT).odb
	cp $(TOP)/$(TOP_BUFFER_INPUT).sdc $(TOP_RESULTS)/$(TOP_BUFFER_INPUT).sdc
	HOLD_BUFFER_INPUT=$(TOP_BUFFER_INPUT) HOLD_BUFFER_PINS='$(TOP_HOLD_BUFFER_PINS)' \
	  HOLD_BUFFER_MASTER=$(TOP_HOLD_BUFFER_MASTER) HOLD_BUFFER_REPORTS=$(CURDIR)/$(TOP)/reports \
	  $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_buffer.tcl RUN_LOG_NAME_STEM=5_buffer
	cp $(TOP_RESULTS)/5_buffer.sdc $(TOP)/5_buffer.sdc
	cp $(TOP_RESULTS)/5_buffer.odb $@

# The final stage takes the hold buffer stage's database; TOP_FINAL_INPUT=5_vt takes the sign-off
# modes' threshold-voltage ECO's, 5_eco the routed ECO's, 5_hold the hold stage's, and 5_route
# the routing stage's.
TOP_FINAL_INPUT ?= 5_buffer
$(TOP)/hash/final: $(TOP)/$(TOP_FINAL_INPUT).odb $(SLICE_GDS) FORCE
	$(call content_hash,$< $(SLICE_GDS) $(TOP_BACKEND_INPUTS) flow/acp/pre_final_report.tcl,$(SPINE_WIDTH))

$(TOP)/6_final.odb: $(TOP)/hash/final | $(TOP)/$(TOP_FINAL_INPUT).odb
	cp $(TOP)/$(TOP_FINAL_INPUT).odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/$(TOP_FINAL_INPUT).sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BACKEND) do-gds
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP)/

.PHONY: top-cts top-route top-eco top-hold top-vt top-buffer top-final
top-cts: $(TOP)/5_cts.odb
top-hold: $(TOP)/5_hold.odb
top-vt: $(TOP)/5_vt.odb
top-buffer: $(TOP)/5_buffer.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb

# sign-off's IR of the final top with its first grid of M8 and M9 (pairs every 10 um), rebuilt by
# flow/acp/pdn.tcl on a copy of the final database, for the before-and-after tables; the other
# files of the run are the final top's, its bump list that of the first grid (scripts/bumps.py
# with 'first'), and the target passes once power passed and IR measured
TOP_IR_BEFORE = $(TOP)/ir_before
TOP_IR_BEFORE_OUT ?= build/signoff/acp_ir_before
TOP_SIGNOFF_VARS ?=
.PHONY: top-ir-before
top-ir-before: $(TOP)/6_final.odb
	mkdir -p $(TOP_IR_BEFORE)
	TOP_BUILD=$(CURDIR)/$(TOP_IR_BEFORE) SPINE_WIDTH=$(SPINE_WIDTH) GRID_INPUT=$(TOP)/6_final.odb \
	  GRID_OUTPUT=$(TOP_IR_BEFORE)/6_final.odb openroad -exit -no_splash -threads $(TOP_THREADS) flow/acp/pdn.tcl \
	  >$(TOP_IR_BEFORE)/grid_before.log 2>&1 || { tail -20 $(TOP_IR_BEFORE)/grid_before.log; exit 1; }
	for file in views 1_synth.v 6_final.gds; do ln -sfn $(abspath $(TOP))/$$file $(TOP_IR_BEFORE)/$$file; done
	cp signoff/acp.toml $(TOP_IR_BEFORE)/acp.toml
	openroad -python -exit scripts/bumps.py $(TOP_IR_BEFORE)/6_final.odb $(TOP_IR_BEFORE)/acp.toml first
	signoff run $(TOP_IR_BEFORE)/acp.toml --only power,ir -D layout=$(TOP_IR_BEFORE) $(TOP_SIGNOFF_VARS) -j $(NUM_CORES) \
	  --out $(TOP_IR_BEFORE_OUT) \
	  || true
	@python3 -c "import json, sys; checks = json.load(open('$(TOP_IR_BEFORE_OUT)/report.json'))['checks']; \
	  sys.exit(0 if checks['ir']['status'] in ('pass', 'fail') and checks['power']['status'] == 'pass' else 'IR run did not complete')"

# sign-off's bump list (the [power] sources in signoff/acp.toml), written from the top's die by
# scripts/bumps.py; check-bumps fails where the committed list is not the one that the die gives
.PHONY: bumps check-bumps
# The die is read from the top's floorplan as it stands; these targets don't rebuild it.
BUMPS_DB ?= $(TOP)/2_floorplan.odb
bumps:
	openroad -python -exit scripts/bumps.py $(BUMPS_DB) signoff/acp.toml

check-bumps:
	@mkdir -p $(TOP)/reports
	cp signoff/acp.toml $(TOP)/reports/bumps.toml
	openroad -python -exit scripts/bumps.py $(BUMPS_DB) $(TOP)/reports/bumps.toml
	@if diff signoff/acp.toml $(TOP)/reports/bumps.toml; then echo "check-bumps: pass"; \
	  else echo "check-bumps: FAIL, signoff/acp.toml holds another bump list than the die gives (make bumps)"; exit 1; fi

# hand-off views of both levels from the final databases and their sign-off runs
HANDOFF ?= build/handoff
HANDOFF_RUN ?= unnamed
.PHONY: handoff
handoff:
	scripts/handoff.sh $(HANDOFF) $(SLICE) $(SLICE_SIGNOFF) $(TOP) $(TOP_SIGNOFF) $(TOP)/views $(CHECK_REPORTS) "$(HANDOFF_RUN)" \
	  $(SLICE_IR_BEFORE_OUT) $(TOP_IR_BEFORE_OUT)
