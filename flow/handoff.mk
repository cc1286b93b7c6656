# HAND-OFF VIEWS
# make handoff builds, for each level of each revision in HANDOFF_REVISIONS,
# build/handoff/REVISION/LEVEL/ with the routed database and DEF, GDS,
# netlists, SPEF at each corner, SDC by mode, LEF abstract, Liberty at SS, TT
# and FF, and the pin order as placed. A revision's layouts stand under
# HANDOFF_BUILD_<revision>: the base revision's are build/LEVEL, the ECO
# revision's $(ECO_BUILD)/LEVEL (eco/eco.mk, with both ECOs; its top is the
# base top's database with the GDS merged again). The kit has one extraction
# rules file, so the three corners' SPEF files hold the same extraction, as in
# sign-off. None of this is committed.
HANDOFF_REVISIONS ?= base eco
HANDOFF_BUILD_base := build
HANDOFF_BUILD_eco := $(ECO_BUILD)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
handoff_lefs = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(if $(filter dce,$(2)),$(foreach p,$(FLOW_PARTITIONS),$(HANDOFF_BUILD_$(1))/$(p)/views/$(p).lef))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_level,revision,level)
define handoff_level
handoff-$(1): build/handoff/$(1)/$(2)/done

build/handoff/$(1)/$(2)/done: $(HANDOFF_BUILD_$(1))/$(2)/final.odb $(if $(filter $(2),$(FLOW_PARTITIONS)),$(HANDOFF_BUILD_$(1))/$(2)/views/$(2).lef) \
    flow/steps/handoff_sdc.tcl flow/steps/views.tcl flow/pin_order.py scripts/extract_parasitics.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)/views
	cp $(HANDOFF_BUILD_$(1))/$(2)/final.odb $(HANDOFF_BUILD_$(1))/$(2)/final.def $(HANDOFF_BUILD_$(1))/$(2)/final.gds \
	  $(HANDOFF_BUILD_$(1))/$(2)/final.v $(HANDOFF_BUILD_$(1))/$(2)/final_pg.v $$(@D)/
	python3 flow/pin_order.py $(HANDOFF_BUILD_$(1))/$(2)/final.def > $$(@D)/$(2).pins
	CHECK_DEF=$(HANDOFF_BUILD_$(1))/$(2)/final.def CHECK_LEFS="$$(call handoff_lefs,$(1),$(2))" CHECK_SPEF=$$(@D)/extracted.spef \
	  CHECK_THREADS=$(FLOW_THREADS) openroad -no_init -exit scripts/extract_parasitics.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -20 $$(@D)/extract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do cp $$(@D)/extracted.spef $$(@D)/$(2)_$$$$corner.spef; done; rm $$(@D)/extracted.spef
	for mode in $(HANDOFF_MODES); do \
	  env -u SDC_SCAN_ENABLE_FREE FLOW_LEVEL=$(2) FLOW_BUILD=$$(@D) FLOW_PARTITION_BUILD=$(HANDOFF_BUILD_$(1)) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_ROUTER_SETTINGS=$(ROUTER_SETTINGS) FLOW_SDC=constraints/$(2).func.sdc FLOW_HANDOFF_MODE=$$$$mode \
	    FLOW_HANDOFF_SDC=$$(@D)/$(2).$$$$mode.sdc $(ROUTER_EXE) -no_init -exit flow/steps/handoff_sdc.tcl > $$(@D)/sdc-$$$$mode.log 2>&1 \
	    || { tail -20 $$(@D)/sdc-$$$$mode.log; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_LEVEL=$(2) FLOW_BUILD=$$(@D) FLOW_PARTITION_BUILD=$(HANDOFF_BUILD_$(1)) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
	    FLOW_SDC=constraints/$(2).func.sdc FLOW_VIEW_STAGE=final FLOW_VIEW_CORNER=$$$$corner SDC_NO_DRIVING_CELL=1 \
	    $(ROUTER_EXE) -no_init -exit flow/steps/views.tcl > $$(@D)/views-$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/views-$$$$corner.log; exit 1; }; done
	@ls $$(@D) $$(@D)/views
	@touch $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
