# Clock tree stage settings

# Build the tree from BUFx12, then repair against the propagated clocks in the
# stage's own hook, which reads the constraints again (SDC_FILE is unset there).
cts_settings = SKIP_CTS_REPAIR_TIMING=1 \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
  PRE_CTS_TCL=$(CURDIR)/flow/lib/clock_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/lib/clock.tcl \
  PROJECT_SDC=$(CURDIR)/constraints/$(1).func.sdc

# Routing stage settings: the layer capacities of global routing
route_settings = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lib/route_pre.tcl
