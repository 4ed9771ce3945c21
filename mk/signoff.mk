# the whole sign-off: every level rebuilt to GDS from committed files, the command run whole at every level,
# then the project's own checks on the layouts. SIGNOFF_ARGS=--record renews runs/signoff.csv.

SIGNOFF_ARGS ?=

# A partition's run may fail or stay open without stopping the top's, whose levels check reads the partitions'
# runs under build/signoff and fails on any that did not pass. Under make -j the partitions' runs go beside the
# top's flow, and the top's run waits for them.
# The own checks of both revisions run after every sign-off run, each revision's whole even when a check
# or a sign-off run fails (a failed top run had stopped them in this release's trial build), and the target
# then fails naming each failed own check set and each sign-off run whose verdict is neither PASS nor OPEN.
.PHONY: signoff signoff-slice signoff-formatter signoff-top
SIGNOFF_RUNS := aggregation_slice-base report_formatter-base telemetry_loop-base \
  aggregation_slice-eco report_formatter-eco telemetry_loop-eco
SIGNOFF_VERDICTS ?= build/signoff

signoff: signoff-top signoff-top-eco
	@failed=""; \
	$(MAKE) --no-print-directory own-layout-checks OWN_VARIANT=base || failed="$$failed own-checks-base"; \
	$(MAKE) --no-print-directory own-layout-checks OWN_VARIANT=eco || failed="$$failed own-checks-eco"; \
	$(MAKE) --no-print-directory signoff-verdicts || failed="$$failed sign-off-runs"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF make signoff fails in:$$failed"; exit 1; fi

# the verdict of each sign-off run of both revisions, read from its report; a run that is missing or whose
# verdict is neither PASS nor OPEN (the top's tool: row) fails the target, which names it
.PHONY: signoff-verdicts signoff-verdicts-case
signoff-verdicts:
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$($(PYTHON_EXE) -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_VERDICTS)/$$run/report.json 2>/dev/null || echo missing); \
	  echo "SIGNOFF $$verdict $$run"; \
	  case $$verdict in PASS|OPEN) ;; *) failed="$$failed $$run";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF_VERDICTS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF_VERDICTS PASS"

# the verdict gate on made-up reports (tests/cases/signoff_verdicts): one FAIL and one missing report must
# fail it, naming both
signoff-verdicts-case:
	@rm -rf build/signoff_verdicts_case && mkdir -p build/signoff_verdicts_case
	cp -r tests/cases/signoff_verdicts/. build/signoff_verdicts_case/
	if $(MAKE) --no-print-directory signoff-verdicts SIGNOFF_VERDICTS=build/signoff_verdicts_case \
	  > build/signoff_verdicts_case/out.txt; then cat build/signoff_verdicts_case/out.txt; \
	  echo "FAIL the verdict gate passed a FAIL and a missing report"; exit 1; fi
	cat build/signoff_verdicts_case/out.txt
	grep -q '^SIGNOFF_VERDICTS FAIL: aggregation_slice-base telemetry_loop-eco$$' build/signoff_verdicts_case/out.txt

signoff-slice: build/aggregation_slice/stamps/repair.done
	-signoff run signoff/aggregation_slice.toml $(SIGNOFF_ARGS)

signoff-formatter: build/report_formatter/stamps/repair.done
	-signoff run signoff/report_formatter.toml $(SIGNOFF_ARGS)

signoff-top: build/telemetry_loop/stamps/repair.done signoff-slice signoff-formatter
	-signoff run signoff/telemetry_loop.toml $(SIGNOFF_ARGS)

# the ECO revision: the ECO slice, the base formatter and the top on the ECO slice, each signed off under
# variant eco, then the own checks on those layouts
.PHONY: signoff-eco signoff-slice-eco signoff-formatter-eco signoff-top-eco
signoff-eco: signoff-top-eco
	$(MAKE) --no-print-directory own-layout-checks OWN_VARIANT=eco

signoff-slice-eco: eco-source eco-final
	-signoff run signoff/aggregation_slice.toml -D variant=eco $(SIGNOFF_ARGS)

signoff-formatter-eco: eco-source build/report_formatter/stamps/repair.done
	-signoff run signoff/report_formatter.toml -D variant=eco $(SIGNOFF_ARGS)

signoff-top-eco: eco-source top-eco signoff-slice-eco signoff-formatter-eco
	-signoff run signoff/telemetry_loop.toml -D variant=eco $(SIGNOFF_ARGS)
