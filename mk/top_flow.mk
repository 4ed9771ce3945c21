# top level: the partitions are hardened blocks, read by their abstracts and Liberty views

ifeq ($(origin flow_level),undefined)
include mk/flow.mk
endif

TOP_THREADS := 8
FLOW_ARGS_telemetry_loop = NUM_CORES=$(TOP_THREADS)
TOP_STUBS := build/telemetry_loop/stubs/partitions.v
PARTITION_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/formatter/*.sv)
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# port-only stubs of the partitions, for a top synthesis before their views exist (PARTITION_STUBS=$(TOP_STUBS))
$(TOP_STUBS): $(PARTITION_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/stubs.log -p "read_liberty -lib $(KIT_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  $(addprefix $(KIT_LIBS)/,$(addsuffix .lib,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_64x28)); \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top aggregation_slice --top report_formatter \
	  $(PARTITION_RTL); select =aggregation_slice =report_formatter; blackbox =aggregation_slice =report_formatter; \
	  write_verilog -blackboxes -noattr -selected $@.tmp"
	mv $@.tmp $@

# First pass (runs top-route-1 to top-route-4) was held at global route: the tree builder balanced the
# partitions' clock pins against their views' insertion delay with chains of up to 13 delay buffers in
# front of the top's registers (register skew 113.6 ps at SS), the stock hold repair stalled at -60 ps
# after 790 buffers, and hold stayed at -99.7 ps at FF. The tree is now built for the top's registers
# in two groups, and the trunk to the partitions is balanced by flow/telemetry_loop/post_cts.tcl on
# placement parasitics and again by grt_balance.tcl on global-route parasitics (files that the grt stage
# sources are keyed with the tree's, which its key follows); then flow/route_repair.tcl in place of the
# stock repair, and the repair ECO on the routed database, as at the partitions.
FLOW_CTS_FILES_telemetry_loop := flow/clock_detach.tcl flow/clock_attach.tcl flow/telemetry_loop/clock_balance.tcl \
  flow/route_repair.tcl
# setup margin at global route: the routed top read 39 ps worse at sign-off than at global route on a
# configuration net across the die (run top-route-11)
FLOW_GRT_MARGIN_telemetry_loop := SKIP_INCREMENTAL_REPAIR=1 SETUP_SLACK_MARGIN=40 HOLD_SLACK_MARGIN=15
FLOW_CTS_VARS_telemetry_loop := PARTITION_CLOCK_MEANS

ifndef telemetry_loop_results
$(eval $(call flow_level,telemetry_loop,top,constraints/telemetry_loop.flow.sdc,flow/scan_swap.tcl))
endif

# the partitions' views are read from synthesis on
build/telemetry_loop/stamps/synth.key: $(PARTITION_STUBS) build/aggregation_slice/stamps/views.done \
  build/report_formatter/stamps/views.done

# early sign-off of the top's constraints on its synthesized netlist
.PHONY: top-early
top-early: build/telemetry_loop/stamps/synth.done
	signoff run signoff/telemetry_loop.toml --early build/telemetry_loop/signoff/synth.v --out build/top_flow/early
