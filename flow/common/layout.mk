# Settings shared by both levels from the clock tree on

# clock tree: SLVT buffers, timing repaired in the hook once port delays follow the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACQ_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_flow.sdc

# the top's own trunk ahead of the tree builder, and its legs and delay line after it
ACQ_CLOCK_TRUNK_acq_corr =
ACQ_CLOCK_TRUNK_acq_top = $(PROJECT_DIR)/flow/acq_top/clock_trunk.tcl
export ACQ_CLOCK_TRUNK = $(ACQ_CLOCK_TRUNK_$(DESIGN_NAME))
ACQ_CLOCK_PLAN_acq_corr =
ACQ_CLOCK_PLAN_acq_top = $(PROJECT_DIR)/flow/acq_top/clock_plan.tcl
export ACQ_CLOCK_PLAN = $(ACQ_CLOCK_PLAN_$(DESIGN_NAME))


# At the top the tree builder balanced the spine's flops against the partitions' latency from
# their views, with chains of up to 17 delay buffers on the gated branches only, which left
# 500 ps of skew inside the spine and 400 ps hold misses on its scan paths. The top's tree is
# built without the macros' insertion delay.
CTS_ARGS_acq_top = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
export CTS_ARGS = $(CTS_ARGS_$(DESIGN_NAME))

# The top's clock mux selects the clock ahead of the port delays' reference pin, and the flow's
# metric reports (report_checks -from) did not end there in 20 minutes, so the top skips them.
SKIP_REPORT_METRICS_acq_corr = 0
SKIP_REPORT_METRICS_acq_top = 1
export SKIP_REPORT_METRICS = $(SKIP_REPORT_METRICS_$(DESIGN_NAME))
