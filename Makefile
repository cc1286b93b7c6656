BUILD := build
PARTITIONS := dce_lane dce_x
LEVELS := $(PARTITIONS) dce

include tools/tools.mk
include flow/flow.mk

.PHONY: lint model-test bench signoff signoff-base FORCE
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))
.PHONY: $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-netlist-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

# DESIGN FILES
# DESIGNS names the folder of the design files, so that a revision built from
# another tree can give its own.
DESIGNS ?= designs
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(value if isinstance(value, str) else " ".join(value))' $(DESIGNS)/$(1).json)
design_files = $(call design_field,$(1),["files"])
macro_models := sim/ICGx1_ASAP7_75t_R.sv sim/ICGx2_ASAP7_75t_SL.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv

# The top is built with both partitions as black boxes, timed by their views once the layout has written them.
boxes_dce := $(PARTITIONS)
views_dce = $(wildcard $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_ss.lib))
resets_dce := core_rst_n ring_rst_n
clocks_dce := core_clk ring_clk
resets_dce_lane := core_rst_n
clocks_dce_lane := core_clk
resets_dce_x := core_rst_n
clocks_dce_x := core_clk

# CONTENT STAMPS
# A stage's stamp holds the command line and the checksums of its inputs, and is
# rewritten only when that text changes. Stages depend on stamps, not on the
# inputs' dates, so a touched file with the same content redoes nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth_command = $(call synthesize,$(1),$(BUILD)/$(1),constraints/$(1).func.sdc,$(boxes_$(1)),$(views_$(1)),$(resets_$(1)),$(call design_files,$(1)))
synth_inputs = $(DESIGNS)/$(1).json $(call design_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl $(views_$(1))

$(BUILD)/%/synth.stamp: FORCE
	$(call write_stamp,$(SYNTHESIS_VERSION) $(call synth_command,$*),$(call synth_inputs,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synth_command,$*) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@$(call synthesis_report,$(BUILD)/$*)

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# LINT AND MODEL
lint:
	$(call lint,dce,$(call design_files,dce))

model-test:
	python3 -m unittest discover model

# BENCH
# Each run of the top testbench, as sign-off runs them, with the first clock's period added last.
bench_files = $(call design_files,dce) $(macro_models) $(call design_field,dce,["bench"]["files"])
bench_period = $(shell python3 -c 'import json; print(json.load(open("$(DESIGNS)/dce.json"))["clocks"][0]["period_ns"])')
bench_timescale = $(call design_field,dce,["bench"]["timescale"])

bench:
	@mkdir -p $(BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGNS)/dce.json"))["bench"]["plusargs"]))' > $(BUILD)/bench/runs.txt
	@status=0; run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BUILD)/bench/run$$run.log; \
	  $(call simulate,$(call design_field,dce,["bench"]["top"]),1,--timescale $(bench_timescale) $$plusargs +period_ns=$(bench_period),$(bench_files)) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$plusargs"; else echo "FAIL  $$plusargs ($$log)"; status=1; fi; \
	done < $(BUILD)/bench/runs.txt; exit $$status

# EQUIVALENCE
# The flow's makefile names its last netlist of a level in EQUIV_NETLIST_<level>;
# without one the synthesized netlist is proved.
equiv_netlist = $(or $(EQUIV_NETLIST_$(1)),$(BUILD)/$(1)/synth.v)
# The hints come from the synthesis that gave the netlist, unless
# EQUIV_HINTS_<level> names another.
equiv_hints = $(or $(EQUIV_HINTS_$(1)),$(BUILD)/$(1)/synth/hints)
equiv_inputs = $(call equiv_netlist,$(1)) $(BUILD)/$(1)/synth.v $(call design_files,$(1)) tools/equivalence_job.py
equiv_reference_command = $(call equivalence_reference,$(1),$(BUILD)/$(1)/equiv/inputs/reference.v,$(boxes_$(1)),$(call design_files,$(1)))

.SECONDEXPANSION:
$(BUILD)/%/equiv.stamp: $$(call equiv_netlist,$$*) FORCE
	$(call write_stamp,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(call equiv_reference_command,$*),$(call equiv_inputs,$*))

$(BUILD)/%/equiv/result: $(BUILD)/%/equiv.stamp $(BUILD)/%/synth.v
	rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/inputs
	$(call equiv_reference_command,$*) > $(BUILD)/$*/equiv/reference.log 2>&1
	$(call equivalence_job,$*,$(BUILD)/$*/equiv,$(call equiv_netlist,$*),$(clocks_$*),$(call equiv_hints,$*),1800)
	@start=$$(date +%s); ( $(call equivalence,$(BUILD)/$*/equiv) ) > $(BUILD)/$*/equiv/run.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*/equiv/status; \
	  tail -5 $(BUILD)/$*/equiv/run.log; [ $$status -eq 0 ] && cp $(BUILD)/$*/equiv/status $@

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/equiv/result

# A later netlist of a level (EQUIV_NETLIST_<level>) against its synthesized
# netlist, which equiv-LEVEL proves against the RTL. Layout keeps the
# registers' names, so this proof is quick where the proof against the RTL
# may find no relation between the registers after the layout's repairs.
$(BUILD)/%/equiv_netlist/result: $(BUILD)/%/equiv.stamp $(BUILD)/%/synth.v
	rm -rf $(BUILD)/$*/equiv_netlist && mkdir -p $(BUILD)/$*/equiv_netlist
	$(call equivalence_netlist_job,$*,$(BUILD)/$*/equiv_netlist,$(call equiv_netlist,$*),$(BUILD)/$*/synth.v,$(clocks_$*),1800)
	@start=$$(date +%s); ( $(call equivalence,$(BUILD)/$*/equiv_netlist) ) > $(BUILD)/$*/equiv_netlist/run.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*/equiv_netlist/status; \
	  tail -5 $(BUILD)/$*/equiv_netlist/run.log; [ $$status -eq 0 ] && cp $(BUILD)/$*/equiv_netlist/status $@

$(addprefix equiv-netlist-,$(LEVELS)): equiv-netlist-%: $(BUILD)/%/equiv_netlist/result

# SIGN-OFF
# The flow's makefile may name a placed DEF in EARLY_INPUT_<level>; without one
# the synthesized netlist is checked.
early_input = $(or $(EARLY_INPUT_$(1)),$(BUILD)/$(1)/synth.v)

$(addprefix early-,$(LEVELS)): early-%: FORCE
	$(MAKE) $(call early_input,$*)
	signoff run signoff/$*.toml --early $(call early_input,$*)

# SIGNOFF_ARGS passes options such as --record or -j to each whole run.
SIGNOFF_ARGS ?=

$(addprefix signoff-,$(LEVELS)): signoff-%: layout-%
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)

# One level at a time, partitions first, since the top's check reads their
# results; the base revision and its own checks, then the ECO revision
# (eco/eco.mk), whose stages start from the base's routed databases. Every
# level and check runs even where one before it failed, so that one make
# gives every verdict, and the make fails at the end.
signoff:
	@status=0; $(MAKE) signoff-base || status=1; $(MAKE) eco-signoff || status=1; \
	  if [ $$status -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed (see above)"; fi; exit $$status

signoff-base:
	@status=0; for target in signoff-dce_lane signoff-dce_x signoff-dce checks; do $(MAKE) $$target || status=1; done; exit $$status

.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/equiv.stamp

FORCE:

# DOCUMENT PICTURE
# The README's picture is the routed top's image, scaled down.
doc/images/dce.png: $(BUILD)/dce/final.png
	@mkdir -p $(@D)
	convert $< -resize 1000x -strip $@

include scripts/checks.mk
include eco/eco.mk
# After the ECO rules, whose build folder it reads
include flow/handoff.mk
