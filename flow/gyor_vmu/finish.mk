# GDS
export ADDITIONAL_GDS = $(BANK_RESULTS)/6_final.gds

# ECO
# The core reset's last synchronizer stage drives every partition's
# l2_req_valid mask, 400 um from the west end, and missed its 590 ps
# output budget by 21 ps after global routing (run R5). It takes its clock
# a buffer earlier.
export ECO_EARLY_CLOCK = u_reset/u_core_sync/q$$_DFF_P_
# Run R5 was placed while test_mode's buffers still went in ahead of
# global placement, which removed them. On a database placed since, the
# script finds its buffers and does nothing. Setup is repaired by sizing
# on the global route, and slew on the extraction (eco_timing.tcl); the
# nets that test_mode's case analysis holds constant are repaired for slew
# with it free; a pclk register far from its leaf driver gets a buffer of
# its own; the repairs after these edits start from placement estimates;
# and the detailed route after the edits routes again only the nets that
# they touch, with their near neighbours (eco_route.tcl, which lists the
# cells ahead of every edit and so comes first).
export ECO_EXTRA_TCL = $(LEVEL_DIR)/eco_route.tcl $(LEVEL_DIR)/eco_timing.tcl $(LEVEL_DIR)/constant_nets.tcl \
  $(LEVEL_DIR)/clock_leaves.tcl $(LEVEL_DIR)/test_mode.tcl $(LEVEL_DIR)/eco_estimate.tcl
