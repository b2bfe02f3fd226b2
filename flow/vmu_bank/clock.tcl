# CLOCK TREE
# The tree runs on M5 (19 ohm/um), where the platform estimates 51.
set_wire_rc -clock -layer M5

source $::env(FLOW_SCRIPTS)/macro_clocks.tcl
detach_macro_clocks

# Gated branches are balanced by level against the free ones.
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
