export PLATFORM         = asap7
export DESIGN_NAME      = acp_slice
export DESIGN_NICKNAME  = acp_slice

# sources, passed in by the project Makefile
export VERILOG_FILES    = $(SLICE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/flow/acp_slice/func.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL     = 0

# adders from plain gates, mapped once by abc against the clock
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# floorplan, power grid and placement (own Tcl stages)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER  = M7
export PLACE_DENSITY     = 0.60
