# the whole sign-off: every level rebuilt to GDS from committed files, the command run whole at every level,
# then the project's own checks on the layouts. SIGNOFF_ARGS=--record renews runs/signoff.csv.

SIGNOFF_ARGS ?=

# partitions first, since the top's levels check reads their runs under build/signoff
.PHONY: signoff signoff-slice signoff-formatter signoff-top
signoff: signoff-top
	$(MAKE) --no-print-directory own-layout-checks

signoff-slice: build/aggregation_slice/stamps/repair.done
	signoff run signoff/aggregation_slice.toml $(SIGNOFF_ARGS)

signoff-formatter: build/report_formatter/stamps/repair.done
	signoff run signoff/report_formatter.toml $(SIGNOFF_ARGS)

signoff-top: build/telemetry_loop/stamps/repair.done
	-$(MAKE) --no-print-directory signoff-slice
	-$(MAKE) --no-print-directory signoff-formatter
	signoff run signoff/telemetry_loop.toml $(SIGNOFF_ARGS)
