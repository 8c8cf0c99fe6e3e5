# settings of the stock stages after placement: clock tree, routing and final
include $(PROJECT_ROOT)/flow/acp_slice/config.mk

# both corners repaired
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# Port budgets count from the tree's mean arrival, so repair waits for the SDC to be read again
# once the tree stands.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# BUFx12 in place of the builder's BUFx24, so that no pair of clock buffers makes a hot spot in
# the static drop
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Run 2 met setup in the flow and missed it by 14 ps at sign-off, on extracted nets.
export SETUP_SLACK_MARGIN     = 20

# Extraction after routing gave slews up to 25% above the flow's estimates on long nets, so
# repair aims a fifth below the cells' limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# routing
# The router's stubborn-tile passes stalled at 13 markers near the pin edge, about 15 minutes a
# pass; the ECO stage routes again around what 20 passes leave.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS     = 1
