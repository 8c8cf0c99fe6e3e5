export PLATFORM         = asap7
export DESIGN_NAME      = acp
export DESIGN_NICKNAME  = acp

# sources, passed in by flow/acp/acp.mk
export VERILOG_FILES    = $(TOP_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/flow/acp/func.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The slice's SRAM wrappers are elaborated too, though acp_slice is a black box here, so the
# slice's SRAMs need their views to be known as cells.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = acp_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/acp/synth_blackbox.tcl
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL     = 0

# no stock adder map or generic abc pass, as in the slice, for carry chains at 800 MHz
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# floorplan, power grid and placement (own Tcl stages)
# The spine is an odd number of 50 um bump pitches wide, so that the mirrored slices keep the
# same rail under each bump.
export SPINE_WIDTH       ?= 150
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The spine's cells fill 29% of it. At a target density of 0.88 the placer packed them into
# blocks: in top route 2, 255 bins of 5 x 5 um held 90 to 107% of their area in cells after the
# repairs at global route while 228 stood empty, and the router's first pass met 292,005
# markers on every layer. 0.55 spreads them to about twice their area.
export PLACE_DENSITY     = 0.55
