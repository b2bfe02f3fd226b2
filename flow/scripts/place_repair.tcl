# Setup repair after placement buffering, ahead of legalization, so that
# the placed database is timed near its target.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
estimate_parasitics -placement
report_tns
report_wns

source $::env(FLOW_SCRIPTS)/region_members.tcl
