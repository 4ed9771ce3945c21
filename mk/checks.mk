# the project's own checks: what sign-off does not measure

.PHONY: own-checks sets-check reset-x-check scan-capture-cases

own-checks: sets-check reset-x-check scan-capture-cases clock-network-case signoff-verdicts-case

# the proof behind the scan ports' setup exception, on two small netlists: it passes where the scan enable
# reaches every scan flop, and fails where one flop's enable is tied high
scan-capture-cases:
	scripts/scan_capture_check scan_capture_case tests/cases/scan_capture_good.v $(BUILD)/checks/scan_capture/good
	if scripts/scan_capture_check scan_capture_case tests/cases/scan_capture_bad.v $(BUILD)/checks/scan_capture/bad; then \
	  echo "FAIL the scan capture check passed a netlist whose scan enable is tied high"; exit 1; fi

# the slice at 128 and 512 sets, beside the 256 of the product
sets-check:
	scripts/slice_sets_check

# four-state reset simulation: no control output unknown after reset
reset-x-check:
	scripts/reset_x_check tb/reset_x_tb.sv $(BUILD)/checks/reset_x

# early sign-off of every level's constraints: the slice on the database that CI placed, the others on their
# synthesized netlists
.PHONY: early early-slice early-formatter early-top
early: early-slice early-formatter early-top

early-slice: build/aggregation_slice/stamps/global_place.done
	signoff run signoff/aggregation_slice.toml --early $(aggregation_slice_results)/3_3_place_gp.odb \
	  --out $(BUILD)/ci/early_slice

early-formatter: build/report_formatter/stamps/synth.done
	signoff run signoff/report_formatter.toml --early build/report_formatter/signoff/synth.v \
	  --out $(BUILD)/ci/early_formatter

# the top's synthesized netlist with port-only stubs of the partitions, so that CI needs no partition views
CI_TOP := $(BUILD)/ci/telemetry_loop
CI_TOP_NETLIST := $(CI_TOP)/results/asap7/telemetry_loop/base/1_2_yosys.v

$(CI_TOP_NETLIST): $(TOP_STUBS) $(wildcard rtl/top/*.sv rtl/common/*.sv) constraints/telemetry_loop.flow.sdc \
  flow/telemetry_loop/config.mk flow/common.mk
	rm -f $(CI_TOP)/results/asap7/telemetry_loop/base/clock_period.txt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/telemetry_loop/config.mk \
	  WORK_HOME=$(CURDIR)/$(CI_TOP) NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  PARTITION_STUBS=$(TOP_STUBS) PARTITION_SLOW_LIBS= PARTITION_FAST_LIBS= PARTITION_LEFS= \
	  $(CURDIR)/$(CI_TOP)/results/asap7/telemetry_loop/base/clock_period.txt do-yosys-canonicalize do-yosys

early-top: $(CI_TOP_NETLIST)
	signoff run signoff/telemetry_loop.toml --early $(CI_TOP_NETLIST) --out $(BUILD)/ci/early_top
