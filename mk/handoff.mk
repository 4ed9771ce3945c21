# hand-off views of each revision for chip integration, in build/handoff/<revision>/: the top's GDS with the
# partitions' layouts merged, LEF abstracts of the partitions and the top, Liberty of the partitions and the
# top at SS, TT and FF, every level's netlist, every level's SPEF at each corner from sign-off's extraction,
# and SDC by mode. They are read from the signed-off databases and sign-off's runs, which `make signoff`
# builds; nothing of them is committed.

HANDOFF := build/handoff
HANDOFF_MODES := func shift

# the database and sign-off run of a level in a revision; the ECO revision changes the slice and the top
handoff_eco = $(and $(filter eco,$(1)),$(filter-out report_formatter,$(2)))
handoff_odb = build/$(2)/signoff/$(if $(call handoff_eco,$(1),$(2)),eco/)final.odb
handoff_views = build/$(2)/views$(if $(call handoff_eco,$(1),$(2)),/eco)
handoff_run = build/signoff/$(2)-$(1)
handoff_orfs = $(if $(filter telemetry_loop,$(2)),$(if $(filter eco,$(1)),$(top_eco_orfs),$(call orfs,telemetry_loop)),$(call orfs,$(2)))

# $(1) revision
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/gds $(HANDOFF)/$(1)/lef $(HANDOFF)/$(1)/lib $(HANDOFF)/$(1)/spef
	for level in aggregation_slice report_formatter telemetry_loop; do \
	  for corner in SS TT FF; do \
	    test -s $(CURDIR)/build/signoff/$$$$level-$(1)/parasitics/$$$$corner.spef \
	      || { echo "FAIL no sign-off extraction of $$$$level in revision $(1) at $$$$corner"; exit 1; }; \
	    cp build/signoff/$$$$level-$(1)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/spef/$$$$level.$$$$corner.spef; \
	  done; \
	done
	$(foreach level,aggregation_slice report_formatter telemetry_loop,$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_orfs,$(1),$(level)) run RUN_SCRIPT=$(CURDIR)/flow/write_handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$(1)_$(mode) HANDOFF_ODB=$(CURDIR)/$(call handoff_odb,$(1),$(level)) \
	    HANDOFF_SPEF=$(CURDIR)/$(call handoff_run,$(1),$(level))/parasitics/SS.spef HANDOFF_LEVEL=$(level) \
	    HANDOFF_MODE=$(mode) HANDOFF_CONSTRAINTS=$(CURDIR)/constraints HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$(1) \
	    $(if $(filter func,$(mode)),HANDOFF_NETLIST=1) || exit 1;))
	for corner in slow typical fast; do \
	  spef=$$$$(case $$$$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  $(call handoff_orfs,$(1),telemetry_loop) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$(1)_views_$$$$corner CORNERS=$$$$corner VIEW_CORNER=$$$$corner \
	    VIEW_ODB=$(CURDIR)/$(call handoff_odb,$(1),telemetry_loop) VIEW_SDC=$(CURDIR)/constraints/telemetry_loop.flow.sdc \
	    VIEW_SPEF=$(CURDIR)/$(call handoff_run,$(1),telemetry_loop)/parasitics/$$$$spef.spef \
	    VIEW_LIB=$(CURDIR)/$(HANDOFF)/$(1)/lib/telemetry_loop_$$$$corner.lib \
	    VIEW_LEF=$(CURDIR)/$(HANDOFF)/$(1)/lef/telemetry_loop.lef || exit 1; \
	done
	cp $(call handoff_views,$(1),aggregation_slice)/aggregation_slice.lef $(call handoff_views,$(1),report_formatter)/report_formatter.lef \
	  $(HANDOFF)/$(1)/lef/
	cp $(call handoff_views,$(1),aggregation_slice)/aggregation_slice_*.lib \
	  $(call handoff_views,$(1),report_formatter)/report_formatter_*.lib $(HANDOFF)/$(1)/lib/
	cp $(patsubst %.odb,%.gds,$(call handoff_odb,$(1),telemetry_loop)) $(HANDOFF)/$(1)/gds/telemetry_loop.gds
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views of revision $(1) in $(HANDOFF)/$(1)"
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,eco))

.PHONY: handoff
handoff: handoff-base handoff-eco
