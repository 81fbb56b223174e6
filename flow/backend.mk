# ORFS settings of gopak_core from the clock tree on, included by flow/config.mk

# Clock tree
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks at
# most, and the trunks get a buffer every 250 um.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 250
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL          = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl

# The tree builder moves a buffer off a macro by a rule of its own, which put
# the buffers for the SRAM clock pins in the channel rows on the far side of
# the SRAM (0.47 ns of slew at u_fb at global route). Without it, detailed
# placement takes them to the row that faces the pins. CTS_ARGS replaces
# every option of the stock script, so it repeats the settings above.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} \
  -no_obstruction_aware

# The stock repair after the tree would time the SDC as placement read it.
# post_cts.tcl reads it again with the tree built and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export GOPAK_SDC              = $(PROJECT_DIR)/constraints/gopak_core.sdc

# Repair margins
# A hold margin of 0.03 ns left nothing at sign-off on this kit, so the flow
# repairs hold at the fast corner to 0.1 ns.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.1

# Spare cells
export SPARE_SHARE_PCT  = 1.2
export SPARE_RADIUS_UM  = 250

# Global route
# Antennas are repaired in our own hook with a ratio margin, so the stock
# repair is skipped.
export SKIP_ANTENNA_REPAIR    = 1
export ANTENNA_RATIO_MARGIN   = 30
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl

# Detailed route
# Setup, slew and capacitance are repaired once more on extracted parasitics,
# and the changed nets are routed again. The rounds repair antennas too,
# each with a single routing (flow/detail_route.tcl), so the stock repair
# after the first routing, which routes again for each of its passes, is
# skipped.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap and fill
# Decap goes in before detailed routing, where IHP's decap cells stay clean
# of M1.b. Plain fill cells take the gaps after routing.
export DECAP_SHARE_PCT      = 55
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_DIR)/gds/$(m).gds)

# Metrics
# report_metrics reads the clock skew across every path, which our own
# clock script measures instead.
export REPORT_CLOCK_SKEW = 0
