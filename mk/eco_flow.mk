# functional ECO of the slice on its signed-off database, staged like the base flow under a work folder of
# its own

ECO_WORK ?= build/aggregation_slice/eco
ECO_THREADS := 4
ECO_BASE_ODB := build/aggregation_slice/signoff/final.odb
ECO_SIGNOFF := build/aggregation_slice/signoff/eco
ECO_VIEWS := build/aggregation_slice/views/eco
ECO_SDC := constraints/aggregation_slice.flow.sdc

eco_work := $(abspath $(ECO_WORK))
eco_stamps := $(ECO_WORK)/stamps
eco_results := $(ECO_WORK)/results/asap7/aggregation_slice/eco
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/aggregation_slice/config.mk \
  WORK_HOME=$(eco_work) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# the patched RTL that the eco-source target writes, read by the same file list as the base
ECO_RTL := build/eco/src/rtl
ECO_VERILOG := $(addprefix $(abspath $(ECO_RTL))/common/,telemetry_pkg.sv clock_gate.sv regfile_128x64.sv) \
  $(patsubst rtl/%,$(abspath $(ECO_RTL))/%,$(wildcard rtl/slice/*.sv))

# synthesis with the base's settings but for the sources
$(eco_stamps)/synth.key: FORCE | eco-source $(MACRO_LIBS)
	@mkdir -p $(@D)
	@$(eco_orfs) VERILOG_FILES='$(ECO_VERILOG)' $(addprefix print-,$(FLOW_SYNTH_VARS)) \
	  | $(PYTHON_EXE) flow/stage_key.py --out $@ flow/stage_key.py $(ECO_SDC)

$(eco_stamps)/synth.done: $(eco_stamps)/synth.key
	rm -f $(eco_results)/clock_period.txt
	$(eco_orfs) VERILOG_FILES='$(ECO_VERILOG)' $(eco_work)/results/asap7/aggregation_slice/eco/clock_period.txt \
	  do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(ECO_SIGNOFF)/synth.v: $(eco_stamps)/synth.done
	mkdir -p $(@D)
	cp $(eco_results)/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_SIGNOFF)/synth.v

# the patch: the signed-off database's connectivity against the resynthesised netlist, as odb edits
ECO_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
  build/macros/fakeregfile_128x64.lib

$(eco_stamps)/patch.key: $(eco_stamps)/synth.key FORCE
	@printf 'ECO_BASE_ODB: $(ECO_BASE_ODB)\nECO_LIBERTY: $(ECO_LIBERTY)\n' \
	  | $(PYTHON_EXE) flow/stage_key.py --out $@ --after $< flow/eco_patch.py flow/eco_netlist.tcl

# (after the base slice's repair stage, which writes the database that the patch reads: a clean build had
# started the patch before it)
$(eco_stamps)/patch.done: $(eco_stamps)/patch.key $(eco_stamps)/synth.done build/aggregation_slice/stamps/repair.done
	mkdir -p $(ECO_WORK)/patch
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  ECO_ODB=$(CURDIR)/$(ECO_BASE_ODB) ECO_DUMP=$(eco_work)/patch/base.tsv
	$(PYTHON_EXE) flow/eco_patch.py --base $(ECO_WORK)/patch/base.tsv --eco $(eco_results)/1_2_yosys.v \
	  --top aggregation_slice --liberty $(ECO_LIBERTY) --inserted 'scan_out*' --out $(ECO_WORK)/patch/edits.tcl \
	  --report $(ECO_WORK)/patch/patch.txt --patch-verilog $(ECO_WORK)/patch/patch.v
	touch $@

# the edits on the signed-off database, routed and filled, written as the variant's 6_1_fill.odb. The new
# logic is repaired on placement parasitics with this setup margin in ps, against the extraction's later
# reading.
ECO_LAYOUT_SETUP_MARGIN := 30
ECO_BASE_SPEF := build/signoff/aggregation_slice-base/parasitics
eco_spef = ECO_SPEF_SLOW=$(CURDIR)/$(ECO_BASE_SPEF)/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_BASE_SPEF)/FF.spef

# The layout reads sign-off's extraction of the base slice. Under make signoff (or make with no goal) it waits
# for the slice's sign-off run of that invocation, which rewrites the extraction; with other goals it runs the
# slice's sign-off only where no extraction is there yet.
ECO_AFTER_SIGNOFF := $(if $(filter all signoff signoff-eco signoff-slice-eco signoff-top-eco,$(or $(MAKECMDGOALS),all)),\
  signoff-slice,$(if $(wildcard $(ECO_BASE_SPEF)/SS.spef),,signoff-slice))

# (keyed on the edits themselves, so that a change of the patch script that gives the same edits routes nothing;
# and on the parasitics without their *DATE line, which every sign-off run writes anew)
$(eco_stamps)/layout.key: FORCE | $(eco_stamps)/patch.done $(ECO_AFTER_SIGNOFF)
	@for spef in $(ECO_BASE_SPEF)/SS.spef $(ECO_BASE_SPEF)/FF.spef; do \
	  test -s $$spef || { echo "ECO layout: no sign-off extraction $$spef of the base slice (make signoff-slice)"; exit 1; }; \
	done
	@printf 'ECO_BASE_ODB: $(ECO_BASE_ODB)\nECO_EDITS: $(ECO_WORK)/patch/edits.tcl\nECO_THREADS: $(ECO_THREADS)\nECO_SPEF: %s\nECO_SETUP_MARGIN: $(ECO_LAYOUT_SETUP_MARGIN)\nDONT_USE_CELLS: $(FLOW_DONT_USE)\n' \
	  "$$(for spef in $(ECO_BASE_SPEF)/SS.spef $(ECO_BASE_SPEF)/FF.spef; do grep -v '^\*DATE' $$spef | sha256sum | cut -c1-64; done | tr '\n' ' ')" \
	  | $(PYTHON_EXE) flow/stage_key.py --out $@ flow/aggregation_slice/eco.tcl $(ECO_SDC)

$(eco_stamps)/layout.done: $(eco_stamps)/layout.key
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/aggregation_slice/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_ODB=$(CURDIR)/$(ECO_BASE_ODB) ECO_EDITS=$(eco_work)/patch/edits.tcl ECO_SDC=$(CURDIR)/$(ECO_SDC) \
	  $(eco_spef) ECO_THREADS=$(ECO_THREADS) ECO_SETUP_MARGIN=$(ECO_LAYOUT_SETUP_MARGIN) \
	  ECO_OUT=$(eco_work)/results/asap7/aggregation_slice/eco/6_1_fill.odb
	touch $@

# final report and GDS as the base's, then the copies that sign-off reads
$(eco_stamps)/final.key: $(eco_stamps)/layout.key FORCE
	@$(eco_orfs) $(addprefix print-,$(FLOW_FINAL_VARS)) | $(PYTHON_EXE) flow/stage_key.py --out $@ --after $<

$(eco_stamps)/final.done: $(eco_stamps)/final.key $(eco_stamps)/layout.done
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc
	$(eco_orfs) do-6_report do-gds
	touch $@

$(ECO_SIGNOFF)/final.odb $(ECO_SIGNOFF)/final.gds &: $(eco_stamps)/final.done
	mkdir -p $(@D)
	cp $(eco_results)/6_final.odb $(ECO_SIGNOFF)/final.odb
	cp $(eco_results)/6_final.gds $(ECO_SIGNOFF)/final.gds

# figures of the ECO slice on the final extraction, the record loop among them
$(ECO_WORK)/eco.txt: $(eco_stamps)/final.done flow/report_placed.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_eco REPORT_TREE=1 \
	  REPORT_ODB=$(eco_work)/results/asap7/aggregation_slice/eco/6_final.odb REPORT_SDC=$(CURDIR)/$(ECO_SDC) \
	  REPORT_PARASITICS=$(eco_work)/results/asap7/aggregation_slice/eco/6_final.spef \
	  REPORT_LOOP_FROM='$(FLOW_LOOP_FROM_aggregation_slice)' REPORT_LOOP_TO='$(FLOW_LOOP_TO_aggregation_slice)' > $@.tmp
	grep -h 'FIGURE' $(ECO_WORK)/patch/patch.txt >> $@.tmp
	grep -h 'FLW-07' $(ECO_WORK)/logs/asap7/aggregation_slice/eco/eco.log >> $@.tmp
	mv $@.tmp $@

# views for the top, one corner per session as the base's
$(eco_stamps)/views.key: $(eco_stamps)/final.key FORCE
	@$(eco_orfs) $(addprefix print-,CORNERS TYPICAL_LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES) \
	  | $(PYTHON_EXE) flow/stage_key.py --out $@ --after $< flow/write_views.tcl $(ECO_SDC)

$(eco_stamps)/views.done: $(eco_stamps)/views.key $(eco_stamps)/final.done
	mkdir -p $(ECO_VIEWS)
	for corner in slow typical fast; do \
	  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(eco_work)/results/asap7/aggregation_slice/eco/6_final.odb \
	    VIEW_SDC=$(CURDIR)/$(ECO_SDC) VIEW_SPEF=$(eco_work)/results/asap7/aggregation_slice/eco/6_final.spef \
	    VIEW_LIB=$(abspath $(ECO_VIEWS))/aggregation_slice_$$corner.lib \
	    VIEW_LEF=$(abspath $(ECO_VIEWS))/aggregation_slice.lef || exit 1; \
	done
	touch $@

# the budget seen to fail: the routed ECO slice with 201 cells more must fail goals and nothing else
.PHONY: eco-budget-case
eco-budget-case: $(ECO_SIGNOFF)/final.odb
	openroad -exit -no_init -no_splash -threads 1 tests/cases/eco_over_budget.tcl
	-signoff run tests/cases/eco_over_budget.toml --only frozen,goals --out $(ECO_WORK)/over_budget \
	  > $(ECO_WORK)/over_budget.log 2>&1
	cat $(ECO_WORK)/over_budget.log
	grep -q '^PASS  frozen' $(ECO_WORK)/over_budget.log
	grep -q '^FAIL  goals' $(ECO_WORK)/over_budget.log

.PHONY: eco-patch eco-layout eco-final eco-report eco-views eco
eco-patch: $(eco_stamps)/patch.done
eco-layout: $(eco_stamps)/layout.done
eco-final: $(ECO_SIGNOFF)/synth.v $(ECO_SIGNOFF)/final.odb $(ECO_SIGNOFF)/final.gds
eco-report: $(ECO_WORK)/eco.txt
eco-views: $(eco_stamps)/views.done
eco: eco-final eco-report eco-views
