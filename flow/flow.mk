FLOW_LEVELS := dce_lane dce_x dce
FLOW_PARTITIONS := dce_lane dce_x
FLOW_CORNERS := ss tt ff
FLOW_THREADS ?= 8
FLOW_IMAGE_RESOLUTION ?= 0.1
# Stage whose database gives the partitions' views; cts lets the top start before they are routed.
FLOW_ABSTRACT_STAGE ?= final

.PHONY: layout $(addprefix layout-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
  $(addprefix check-placement-,$(FLOW_LEVELS)) $(addprefix views-,$(FLOW_PARTITIONS)) check-floorplan flow-force

layout: $(addprefix layout-,$(FLOW_LEVELS))

flow-force:

# Rewrite a stamp only when the content of its inputs changes, so that make's
# dates follow content rather than the last touch.
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  FLOW_NETLIST=build/$(1)/synth.v FLOW_SDC=constraints/$(1).func.sdc SDC_SCAN_ENABLE_FREE=1 \
  FLOW_CROSSTALK_TIMER=$(CROSSTALK_TIMER_SETUP) FLOW_CROSSTALK_TIMER_OFF=$(CROSSTALK_TIMER_OFF) FLOW_ROUTED_STAGE=xtalk

# Scripts that each stage sources
flow_scripts_floorplan = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/lib/grid.tcl flow/lib/macros.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl
flow_scripts_place = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/lib/scan.tcl flow/lib/macros.tcl flow/lib/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl
flow_scripts_cts = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/lib/clock.tcl flow/lib/macros.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl
flow_scripts_route = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/$(1)/setup.tcl
flow_scripts_xtalk = flow/lib/common.tcl $(ROUTER_SETTINGS) $(CROSSTALK_TIMER_SETUP) $(CROSSTALK_TIMER_OFF) flow/$(1)/setup.tcl
flow_scripts_final = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/lib/grid.tcl flow/$(1)/setup.tcl
flow_scripts_views = flow/lib/common.tcl $(ROUTER_SETTINGS) flow/$(1)/setup.tcl

flow_run = $(call flow_env,$(1)) $(ROUTER_EXE) -no_init -exit flow/steps/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }

flow_image = $(call flow_env,$(1)) FLOW_IMAGE_STAGE=$(2) FLOW_IMAGE_RESOLUTION=$(FLOW_IMAGE_RESOLUTION) \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/steps/image.tcl > build/$(1)/logs/$(2)-image.log 2>&1

# Views of the partitions that the top reads
flow_views = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/views/$(p).lef $(foreach c,$(FLOW_CORNERS),build/$(p)/views/$(p)_$(c).lib))

define flow_level
# The top's synthesis reads the partitions' views too, so they come first.
build/$(1)/floorplan.stamp: $(if $(filter dce,$(1)),$(flow_views)) build/$(1)/synth.v flow-force
	$$(call flow_stamp,build/$(1)/synth.v constraints/$(1).func.sdc $(call flow_scripts_floorplan,$(1)) flow/steps/floorplan.tcl $(if $(filter dce,$(1)),$(flow_views)))

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	@mkdir -p build/$(1)/logs
	$$(call flow_run,$(1),floorplan)

build/$(1)/place.stamp: build/$(1)/floorplan.odb flow-force
	$$(call flow_stamp,build/$(1)/floorplan.odb constraints/$(1).func.sdc $(call flow_scripts_place,$(1)) flow/steps/place.tcl)

build/$(1)/place.odb build/$(1)/place.def build/$(1)/place.v &: build/$(1)/place.stamp
	$$(call flow_run,$(1),place)
	$$(call flow_image,$(1),place)

# Constraints, placement, macros and supplies of the placed level; a failure
# stops the flow before the clock tree.
build/$(1)/place.checked: build/$(1)/place.odb flow/steps/check_place.tcl
	@rm -f $$@
	$$(call flow_run,$(1),check_place)
	@touch $$@

build/$(1)/cts.stamp: build/$(1)/place.odb build/$(1)/place.checked flow-force
	$$(call flow_stamp,build/$(1)/place.odb constraints/$(1).func.sdc $(call flow_scripts_cts,$(1)) flow/steps/cts.tcl)

build/$(1)/cts.odb: build/$(1)/cts.stamp
	$$(call flow_run,$(1),cts)

build/$(1)/route.stamp: build/$(1)/cts.odb flow-force
	$$(call flow_stamp,build/$(1)/cts.odb constraints/$(1).func.sdc $(call flow_scripts_route,$(1)) flow/steps/route.tcl)

build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call flow_run,$(1),route)

# Setup and hold repaired again with crosstalk (flow/steps/xtalk.tcl)
build/$(1)/xtalk.stamp: build/$(1)/route.odb flow-force
	$$(call flow_stamp,build/$(1)/route.odb constraints/$(1).func.sdc $(call flow_scripts_xtalk,$(1)) flow/steps/xtalk.tcl)

build/$(1)/xtalk.odb: build/$(1)/xtalk.stamp
	$$(call flow_run,$(1),xtalk)

build/$(1)/final.stamp: build/$(1)/xtalk.odb flow-force
	$$(call flow_stamp,build/$(1)/xtalk.odb constraints/$(1).func.sdc $(call flow_scripts_final,$(1)) flow/steps/final.tcl flow/steps/gds.py)

build/$(1)/final.odb: build/$(1)/final.stamp
	$$(call flow_run,$(1),final)
	$$(call flow_image,$(1),final)
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_PARTITIONS="$(if $(filter dce,$(1)),$(FLOW_PARTITIONS))" \
	  klayout -zz -r flow/steps/gds.py > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }

place-$(1): build/$(1)/place.checked
check-placement-$(1): build/$(1)/place.checked
	python3 flow/check_floorplan.py $(1) build/$(1)/place.def
layout-$(1): build/$(1)/final.odb
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval EQUIV_NETLIST_$(level) := build/$(level)/final.v))

# PARTITION VIEWS
# Each corner is written in a session of its own, since a session with several
# corners gives every view the slow corner's clock-to-output.
define flow_views_rule
build/$(1)/views.stamp: build/$(1)/$(FLOW_ABSTRACT_STAGE).odb flow-force
	$$(call flow_stamp,build/$(1)/$(FLOW_ABSTRACT_STAGE).odb constraints/$(1).func.sdc $(call flow_scripts_views,$(1)) flow/steps/views.tcl)

build/$(1)/views/$(1).lef $(foreach c,$(FLOW_CORNERS),build/$(1)/views/$(1)_$(c).lib) &: build/$(1)/views.stamp
	@mkdir -p build/$(1)/views
	$(foreach c,$(FLOW_CORNERS),$(call flow_env,$(1)) FLOW_VIEW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_VIEW_CORNER=$(c) \
	  SDC_NO_DRIVING_CELL=1 $(ROUTER_EXE) -no_init -exit flow/steps/views.tcl > build/$(1)/logs/views-$(c).log 2>&1 \
	  || { tail -20 build/$(1)/logs/views-$(c).log; exit 1; };)

views-$(1): build/$(1)/views/$(1).lef
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views_rule,$(level))))

check-floorplan:
	@status=0; for level in $(FLOW_LEVELS); do python3 flow/check_floorplan.py $$level || status=1; done; exit $$status
