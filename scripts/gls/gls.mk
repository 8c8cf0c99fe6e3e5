# gate-level simulations: scan shift, unknowns after reset, memory BIST

GLS ?= build/gls
GLS_THREADS ?= 4
GLS_TIMEOUT ?= 3600

# final netlists where the flow leaves them; rtl as the top puts the slice netlist under the RTL top
GLS_SLICE_NETLIST ?= $(firstword $(wildcard build/acp_slice/6_final.v \
	build/acp_slice/orfs/results/asap7/acp_slice/base/6_final.v) build/acp_slice/6_final.v)
GLS_TOP_NETLIST ?= $(firstword $(wildcard build/acp/6_final.v \
	build/acp/orfs/results/asap7/acp/base/6_final.v) build/acp/6_final.v)

# the kit's cell models for Icarus, and their combinational part for Verilator
GLS_CELLS := $(GLS)/cells/asap7_cells.v $(GLS)/cells/asap7_combinational.v
GLS_RUN = GLS_CELLS=$(abspath $(GLS)/cells) GLS_THREADS=$(GLS_THREADS) GLS_TIMEOUT=$(GLS_TIMEOUT) \
	scripts/gls/simulate.sh

$(GLS)/cells/asap7_cells.v: scripts/gls/cells.sh
	scripts/gls/cells.sh $@

$(GLS)/cells/asap7_combinational.v: scripts/gls/cells.sh
	scripts/gls/cells.sh $@ combinational

.PHONY: scan-sim xprop-sim bist-sim bist-fault-sim gate-sims gls-netlists gls-test

scan-sim: $(GLS_CELLS)
	$(GLS_RUN) scan $(GLS)/scan $(GLS_TOP_NETLIST) $(GLS_SLICE_NETLIST)

# the RTL first, then the netlists, both reported
xprop-sim: $(GLS_CELLS)
	status=0; \
	$(GLS_RUN) xprop $(GLS)/xprop_rtl rtl rtl || status=1; \
	$(GLS_RUN) xprop $(GLS)/xprop $(GLS_TOP_NETLIST) $(GLS_SLICE_NETLIST) || status=1; \
	exit $$status

bist-sim: $(GLS_CELLS)
	$(GLS_RUN) bist $(GLS)/bist $(GLS_TOP_NETLIST) $(GLS_SLICE_NETLIST)

# BIST with bit 7 of slice 2's link SRAM stuck at 1: passes when BIST reports that SRAM's fail bit
# (bit 9 of the result) and no other; BIST_FAULT= runs it without the fault, which must fail
BIST_FAULT ?= +sram_stuck=u_slice2.u_link_ram +sram_stuck_bit=7
bist-fault-sim: $(GLS_CELLS)
	@mkdir -p $(GLS)
	@$(GLS_RUN) bist $(GLS)/bist_fault $(GLS_TOP_NETLIST) $(GLS_SLICE_NETLIST) \
	  $(BIST_FAULT) >$(GLS)/bist_fault.txt 2>&1 || true; \
	line=$$(grep -E '^(PASS|FAIL) bist-sim' $(GLS)/bist_fault.txt | tail -1 || true); \
	case "$$line" in \
	  "FAIL bist-sim: fail bits 00200,"*) echo "PASS bist-fault-sim: u_slice2.u_link_ram bit 7 stuck at 1 found, $${line#FAIL bist-sim: }";; \
	  *) echo "FAIL bist-fault-sim: wanted fail bits 00200, got '$$line', see $(GLS)/bist_fault.txt"; exit 1;; \
	esac

gate-sims: $(GLS_CELLS)
	status=0; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xprop-sim || status=1; \
	$(MAKE) --no-print-directory bist-sim || status=1; \
	$(MAKE) --no-print-directory bist-fault-sim || status=1; \
	exit $$status

# netlists from databases of earlier stages, for runs before the final netlists exist
GLS_SLICE_ODB ?= build/acp_slice/5_route.odb
GLS_TOP_ODB ?= build/acp/4_place.odb

gls-netlists:
	mkdir -p $(GLS)
	GLS_ODB=$(GLS_SLICE_ODB) GLS_NETLIST=$(GLS)/acp_slice.v openroad -exit -no_init -threads $(GLS_THREADS) scripts/gls/write_netlist.tcl
	GLS_ODB=$(GLS_TOP_ODB) GLS_NETLIST=$(GLS)/acp.v openroad -exit -no_init -threads $(GLS_THREADS) scripts/gls/write_netlist.tcl

# each simulation seen to fail on a bad input
gls-test: $(GLS_CELLS)
	GLS=$(GLS) GLS_CELLS=$(abspath $(GLS)/cells) GLS_THREADS=$(GLS_THREADS) GLS_TIMEOUT=$(GLS_TIMEOUT) \
	  scripts/gls/test_gls.sh $(GLS_TOP_NETLIST) $(GLS_SLICE_NETLIST)
