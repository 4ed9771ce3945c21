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

# First pass (runs top-route-1 to top-route-4; the top is still held at global route, -119 ps):
# - the stock hold repair at global route stalled at -60 ps on a shift path between two of the top's own
#   counters (u_drops.sum[0] to u_evictions.sum[1]) after 790 buffers and ten minutes without a new
#   iteration (top-route-1), and the partitions' second hold repair after global route stalled on the same
#   path at -100 ps (top-route-2), so the top keeps the tree stage's 1,051 hold buffers and repairs only
#   slew and setup at global route (flow/telemetry_loop/grt_repair.tcl);
# - setup at global route misses on scan-in ports far from their slice (scan_in[11] to u_slice2, -119 ps),
#   paths that shift at 10 ns in sign-off's shift mode but that the flow times at the functional clock;
#   detailed routing waits for the stock floor all the same;
# - the repair ECO is left out until those two are mended.
FLOW_GRT_MARGIN_telemetry_loop := SKIP_INCREMENTAL_REPAIR=1
FLOW_ECO_telemetry_loop := off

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
