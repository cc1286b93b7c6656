CHECKS ?= $(BUILD)/checks
CHECKS_SDC_DIR ?= constraints
CHECKS_CORNERS := ss ff
CHECKS_TIMEOUT ?= 1800
checks_platform = $(FLOW_HOME)/platforms/asap7
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-crosstalk check-flat-timing check-clock-tree check-slvt check-scan-shift check-four-state check-clock-slew check-memory-use checks-force
.PHONY: check-accept-gate check-accept-gate-eco check-clock-gates check-ring-write check-idle-reset check-ring-frames
.SECONDEXPANSION:

checks:
	@status=0; for check in check-flat-timing check-clock-tree check-slvt check-scan-shift check-four-state check-clock-slew check-memory-use check-crosstalk check-accept-gate check-clock-gates check-ring-write check-idle-reset check-ring-frames; do \
	  $(checks_make) $$check || status=1; done; exit $$status

# LEVELS
# The top is read flat, with each partition instance under its own netlist
# and parasitics.
check_instances_dce := u_x:dce_x u_lane0:dce_lane u_lane1:dce_lane u_lane2:dce_lane u_lane3:dce_lane
check_partitions = $(sort $(foreach pair,$(check_instances_$(1)),$(lastword $(subst :, ,$(pair)))))
check_netlist = $(or $(CHECKS_NETLIST_$(1)),$(BUILD)/$(1)/final.v)
check_synth_netlist = $(or $(CHECKS_SYNTH_$(1)),$(BUILD)/$(1)/synth.v)
check_netlists = $(call check_netlist,$(1)) $(foreach partition,$(call check_partitions,$(1)),$(call check_netlist,$(partition)))
check_macro_lefs = $(checks_platform)/lef/fakeram7_64x256.lef $(checks_platform)/lef/fakeregfile_128x64.lef
check_lefs = $(check_macro_lefs) $(foreach partition,$(call check_partitions,$(1)),$(BUILD)/$(partition)/views/$(partition).lef)

# LIBERTY
# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so in shift every register behind a gate would go
# untimed. The copies drop the condition of the gate's falling clock arc.
checks_sequential_libs := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECKS)/liberty/%.lib: $(checks_platform)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.part && mv $@.part $@

# PARASITICS
# Sign-off's own extraction is used while it was made from the present layout.
# Otherwise the layout is extracted here with the same rules. The partitions'
# views are read but are no prerequisites, so that a check never starts the
# layout flow. CHECKS_SIGNOFF_<level> names another sign-off folder.
check_signoff = $(or $(CHECKS_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
$(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/parasitics/%/$(corner).spef): $(BUILD)/%/final.def \
    scripts/signoff_parasitics.py scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	@python3 scripts/signoff_parasitics.py --def $< --signoff $(call check_signoff,$*) --out $(@D) --corners $(CHECKS_CORNERS) \
	  || { CHECK_DEF=$< CHECK_LEFS="$(call check_lefs,$*)" CHECK_SPEF=$(@D)/extracted.spef.part CHECK_THREADS=$(TOOL_THREADS) \
	    timeout $(CHECKS_TIMEOUT) openroad -no_init -exit scripts/extract_parasitics.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }; \
	    mv $(@D)/extracted.spef.part $(@D)/extracted.spef; \
	    for corner in $(CHECKS_CORNERS); do ln -sf extracted.spef $(@D)/$$corner.spef; done; \
	    echo "$(@D) extracted from $<"; }

# TIMING SESSIONS
# One session for each level, mode and corner, in timing/LEVEL/MODE-CORNER.txt.
check_level = $(patsubst %/,%,$(dir $(1)))
check_mode = $(firstword $(subst -, ,$(notdir $(1))))
check_corner = $(lastword $(subst -, ,$(notdir $(1))))
check_spefs = - $(CHECKS)/parasitics/$(1)/$(2).spef \
  $(foreach pair,$(check_instances_$(1)),$(firstword $(subst :, ,$(pair))) $(CHECKS)/parasitics/$(lastword $(subst :, ,$(pair)))/$(2).spef)
check_session_inputs = $(call check_netlists,$(call check_level,$(1))) \
  $(filter %.spef,$(call check_spefs,$(call check_level,$(1)),$(call check_corner,$(1)))) \
  $(wildcard $(CHECKS_SDC_DIR)/$(call check_level,$(1)).*.sdc) $(addprefix $(CHECKS)/liberty/,$(checks_sequential_libs)) \
  scripts/flat_timing.tcl $(TIMER_SETUP)

# $(call run_timing_session,SESSION,SPEFS,STEM[,SETUP]): one session of
# scripts/flat_timing.tcl, SESSION as LEVEL/MODE-CORNER, with the parasitics
# SPEFS ('-' for the level's own file, else instance and file), figures in
# STEM.txt and paths and log beside it. SETUP, if given, is the timer setup in
# place of TIMER_SETUP.
define run_timing_session
@mkdir -p $(dir $(3))
@rm -f $(3).txt
@echo "timing session $(1): $(3).txt"
@env -u SDC_SCAN_ENABLE_FREE -u SDC_NO_DRIVING_CELL \
  CHECK_LEVEL=$(call check_level,$(1)) CHECK_MODE=$(call check_mode,$(1)) CHECK_CORNER=$(call check_corner,$(1)) \
  CHECK_NETLISTS="$(call check_netlists,$(call check_level,$(1)))" CHECK_SPEFS="$(2)" \
  CHECK_SDC=$(CHECKS_SDC_DIR)/$(call check_level,$(1)).$(call check_mode,$(1)).sdc \
  CHECK_LIBERTY=$(CHECKS)/liberty CHECK_TIMER_SETUP="$(or $(4),$(TIMER_SETUP))" CHECK_THREADS=$(TOOL_THREADS) \
  CHECK_PATHS=$(3).paths CHECK_FIGURES=$(3).txt \
  timeout $(CHECKS_TIMEOUT) $(ROUTER_EXE) -no_init -exit scripts/flat_timing.tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }
endef

$(CHECKS)/timing/%.txt: $$(call check_session_inputs,$$*)
	$(call run_timing_session,$*,$(call check_spefs,$(call check_level,$*),$(call check_corner,$*)),$(CHECKS)/timing/$*)

.PRECIOUS: $(CHECKS)/liberty/%.lib $(CHECKS)/parasitics/%.spef $(CHECKS)/timing/%.txt

checks-force:

# FLAT TIMING
flat_sessions = $(foreach mode,func shift,$(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/timing/dce/$(mode)-$(corner).txt))

# The setup reserve of the accept gates' enables (the specification, Lane
# pipeline and ECO provisions): the worst setup slack of the paths from the
# registers that the enable decodes through the gate cells, in each lane
# instance (scripts/flat_timing.tcl), at SS in func and under the crosstalk
# estimate. The base holds 100 ps for ECO 1's decode; the ECO revision has
# spent it and sets ACCEPT_ENABLE_SETUP_MIN_PS=0 (eco/eco.mk). Every lane
# instance must show all its gate outputs and at least one timed endpoint, so
# that paths not found fail rather than pass; that every gate cell is there,
# and no other, is check-accept-gate's part.
ACCEPT_ENABLE_SETUP_MIN_PS ?= 100
accept_lanes = $(words $(filter %:dce_lane,$(check_instances_dce)))
# The gate cells of a lane, 160 + 20N at spill reach N, from the RTL package
accept_package := rtl/dce_pkg.sv
accept_parameter = $(shell sed -n 's/^ *localparam int $(1) *= *\([0-9][0-9]*\);.*/\1/p' $(accept_package))
accept_gate_cells = $(shell expr '(' $(call accept_parameter,LANE_POSITIONS) + 2 '*' $(call accept_parameter,SPILL_REACH) ')' \
  '*' $(call accept_parameter,SPILL_WIDTH) 2>/dev/null)
accept_enable_limits = --min 'accept_enable*_setup_wns_ps=$(ACCEPT_ENABLE_SETUP_MIN_PS)' --min 'accept_enable*_endpoints=1' \
  --min 'accept_enable_*_gate_outputs=$(accept_gate_cells)' --min accept_enable_lanes=$(accept_lanes) --list 'accept_enable*'

check-flat-timing:
	@mkdir -p $(CHECKS)
	@prior=0; $(checks_make) $(flat_sessions) || prior=$$?; status=0; \
	python3 scripts/limits.py --title "flat timing of dce with its partitions, setup and hold (ps)" \
	  --report $(CHECKS)/flat-timing.rpt --prior $$prior \
	  --min setup_wns_ps=0 --min hold_wns_ps=0 --max unannotated_nets=0 --max partial_nets=0 \
	  --max unclocked_pins=0 --max unconstrained_endpoints=0 --max '*_unreached_sinks=0' \
	  --list 'setup_*' --list 'hold_*' $(flat_sessions) || status=1; \
	python3 scripts/limits.py --title "setup slack through the accept gates' enables, func at SS (ps, at least $(ACCEPT_ENABLE_SETUP_MIN_PS))" \
	  --report $(CHECKS)/accept-enable-setup.rpt --prior $$prior $(accept_enable_limits) \
	  $(CHECKS)/timing/dce/func-ss.txt || status=1; \
	exit $$status

# CLOCK TREE
# The limits apply at SS, and FF is only reported.
check-clock-tree:
	@mkdir -p $(CHECKS)
	@status=0; $(checks_make) $(CHECKS)/timing/dce/func-ss.txt $(CHECKS)/timing/dce/func-ff.txt || status=$$?; \
	python3 scripts/limits.py --title "core_clk tree over every register and macro clock pin of all levels, SS (ps)" \
	  --report $(CHECKS)/clock-tree-ss.rpt --prior $$status --list 'core_clk_*' \
	  --max core_clk_skew_ps=100 --max core_clk_insertion_max_ps=595 --max core_clk_unreached_sinks=0 \
	  $(CHECKS)/timing/dce/func-ss.txt > /dev/null || status=1; \
	python3 scripts/limits.py --title "core_clk tree at FF, for reference (ps)" \
	  --report $(CHECKS)/clock-tree-ff.rpt --list 'core_clk_*' $(CHECKS)/timing/dce/func-ff.txt > /dev/null || status=1; \
	cat $(CHECKS)/clock-tree-ss.rpt $(CHECKS)/clock-tree-ff.rpt | tee $(CHECKS)/clock-tree.rpt; \
	rm -f $(CHECKS)/clock-tree-ss.rpt $(CHECKS)/clock-tree-ff.rpt; exit $$status

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS)
	@python3 scripts/slvt_share.py --limit 32 --report $(CHECKS)/slvt.rpt \
	  $(foreach level,$(LEVELS),$(level)=$(call check_netlist,$(level)))

# SCAN SHIFT
# Cell models come from the Liberty functions, as in sign-off's netlist
# simulation, since the kit's Verilog models cover the RVT cells only.
checks_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(checks_platform)/lib/NLDM/asap7sc7p5t_$(group)))
checks_cell_lefs = $(foreach vt,R L SL,$(checks_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(check_macro_lefs)
checks_models = $(CHECKS)/cells/cells.v $(macro_models)

$(CHECKS)/cells/cells.v: $(checks_cell_libs)
	@mkdir -p $(@D)
	@echo "cell models from Liberty: $@"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part' > $(@D)/cells.log 2>&1 \
	  || { tail -20 $(@D)/cells.log; exit 1; }
	@mv $@.part $@

$(CHECKS)/scan/%/report.txt: $(CHECKS)/cells/cells.v checks-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@sim=0; python3 scripts/scan_chains.py trace --top $* --out $(@D) $(addprefix --netlist ,$(call check_netlists,$*)) \
	    $(addprefix --lef ,$(checks_cell_lefs)) $(addprefix --model ,$(checks_models)) > $(@D)/trace.log 2>&1 \
	  && { timeout $(CHECKS_TIMEOUT) $(call simulate,scan_shift_tb,1,,$(@D)/bench.sv $(@D)/stubs.v $(checks_models) $(call check_netlists,$*)) \
	    > $(@D)/sim.log 2>&1 || sim=$$?; } \
	  || { sim=1; echo "chain tracing failed: $$(tail -1 $(@D)/trace.log)" > $(@D)/sim.log; }; \
	python3 scripts/scan_chains.py judge --top $* --out $(@D) --log $(@D)/sim.log --status $$sim --report $@ > /dev/null

scan_reports = $(foreach level,$(LEVELS),$(CHECKS)/scan/$(level)/report.txt)

check-scan-shift:
	@rm -f $(scan_reports)
	@status=0; $(checks_make) -k $(scan_reports) || status=1; \
	for report in $(scan_reports); do \
	  if [ -f $$report ]; then cat $$report; else echo "no report $$report"; echo FAIL; fi; echo; \
	done | tee $(CHECKS)/scan-shift.rpt; exit $$status

# FOUR-STATE RESET
check_rtl = $(or $(CHECKS_RTL),$(call design_files,dce))

check-four-state:
	@mkdir -p $(CHECKS)/four_state
	@status=0; timeout $(CHECKS_TIMEOUT) $(call simulate,four_state_tb,1,,tests/four_state_tb.sv $(check_rtl) $(macro_models)) \
	  > $(CHECKS)/four_state/sim.log 2>&1 || status=$$?; \
	{ echo "four-state simulation of the dce RTL from unknown through the testbench's reset sequence"; \
	  grep '^four-state:' $(CHECKS)/four_state/sim.log; echo "simulator exit status $$status"; \
	  if [ $$status -eq 0 ] && grep -qx 'FOUR-STATE PASS' $(CHECKS)/four_state/sim.log; then echo PASS; else echo FAIL; fi; \
	} | tee $(CHECKS)/four-state.rpt; tail -1 $(CHECKS)/four-state.rpt | grep -qx PASS

# CLOCK-PIN SLEW
# Sessions run only for the levels whose SDCs set a clock-path limit; the
# script fails if it finds a limit that no session has timed.
slew_sdcs = $(shell grep -l -E '^[^#]*set_max_transition.*-clock_path' $(CHECKS_SDC_DIR)/*.sdc 2>/dev/null)
slew_levels = $(sort $(foreach sdc,$(slew_sdcs),$(firstword $(subst ., ,$(notdir $(sdc))))))
slew_sessions = $(foreach level,$(slew_levels),$(foreach mode,func shift,$(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/timing/$(level)/$(mode)-$(corner).txt)))

check-clock-slew:
	@mkdir -p $(CHECKS)
	@status=0; $(if $(slew_sessions),$(checks_make) $(slew_sessions) || status=$$?;) \
	python3 scripts/clock_slew.py --sdc-dir $(CHECKS_SDC_DIR) --timing $(CHECKS)/timing --corners $(CHECKS_CORNERS) \
	  --prior $$status --report $(CHECKS)/clock-slew.rpt || status=1; exit $$status

# CROSSTALK BOUND AND ESTIMATE
# Sign-off times without crosstalk. The layout repairs setup and hold of each
# routed level under the same timer as the estimate below, each level in its
# own view (flow/steps/xtalk.tcl), and the top does without the router's
# buffering of long wires (its flow setup); these two measures judge the
# result across all levels. Both are in 'checks'.
#
# The bound: flat timing in func with the coupling capacitance of
# every signal net of the top counted twice at SS (every neighbour switching
# against, for setup) and not at all at FF (every neighbour switching with, for
# hold), all at once (scripts/crosstalk_spef.py). Clock nets keep theirs, as
# the clock uncertainty stands for crosstalk on the tree, and the partitions'
# parasitics are read as extracted, since their layouts keep the router's
# buffering. It is a bound, pessimistic by design.
#
# The estimate: flat timing in func with the router's timer delaying late
# edges and hastening early ones by each net's coupled share of wire and by the
# neighbours whose timing windows meet it (CROSSTALK_TIMER_SETUP of the tool
# include), on every net of all levels, clock nets included, with the
# parasitics as extracted. Setup at SS, hold at SS and FF.
xtalk_factor_ss := 2
xtalk_factor_ff := 0
xtalk_sessions = $(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/crosstalk/dce/func-$(corner).txt)
xtalk_spefs = - $(CHECKS)/crosstalk/spef/dce-$(1).spef \
  $(foreach pair,$(check_instances_dce),$(firstword $(subst :, ,$(pair))) $(CHECKS)/parasitics/$(lastword $(subst :, ,$(pair)))/$(1).spef)

$(CHECKS)/crosstalk/spef/dce-%.spef: $(CHECKS)/parasitics/dce/%.spef $(BUILD)/dce/final.def scripts/crosstalk_spef.py
	@mkdir -p $(@D)
	@python3 scripts/crosstalk_spef.py --spef $< --def $(BUILD)/dce/final.def --factor $(xtalk_factor_$*) --out $@.part
	@mv $@.part $@

$(CHECKS)/crosstalk/dce/func-%.txt: $(CHECKS)/crosstalk/spef/dce-%.spef $$(call check_session_inputs,dce/func-$$*)
	$(call run_timing_session,dce/func-$*,$(call xtalk_spefs,$*),$(CHECKS)/crosstalk/dce/func-$*)

xtalk_window_sessions = $(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/crosstalk/windows/dce/func-$(corner).txt)

$(CHECKS)/crosstalk/windows/dce/func-%.txt: $$(call check_session_inputs,dce/func-$$*) $(CROSSTALK_TIMER_SETUP)
	@test -n "$(CROSSTALK_TIMER_SETUP)" || { echo "crosstalk: the tool include names no timer setup for the estimate"; exit 1; }
	$(call run_timing_session,dce/func-$*,$(call check_spefs,dce,$*),$(CHECKS)/crosstalk/windows/dce/func-$*,$(CROSSTALK_TIMER_SETUP))

.PRECIOUS: $(CHECKS)/crosstalk/dce/func-%.txt $(CHECKS)/crosstalk/spef/dce-%.spef $(CHECKS)/crosstalk/windows/dce/func-%.txt

check-crosstalk:
	@mkdir -p $(CHECKS)
	@prior=0; $(checks_make) $(xtalk_sessions) $(xtalk_window_sessions) || prior=$$?; status=$$prior; \
	python3 scripts/limits.py --title "crosstalk bound, top signal coupling x$(xtalk_factor_ss) at SS: setup (ps)" \
	  --report $(CHECKS)/crosstalk-setup.rpt --prior $$prior --min setup_wns_ps=0 --max unannotated_nets=0 \
	  --list 'setup_*' --list unannotated_nets $(CHECKS)/crosstalk/dce/func-ss.txt || status=1; \
	python3 scripts/limits.py --title "crosstalk bound, top signal coupling x$(xtalk_factor_ff) at FF: hold (ps)" \
	  --report $(CHECKS)/crosstalk-hold.rpt --prior $$prior --min hold_wns_ps=0 --max unannotated_nets=0 \
	  --list 'hold_*' --list unannotated_nets $(CHECKS)/crosstalk/dce/func-ff.txt || status=1; \
	python3 scripts/limits.py --title "crosstalk estimate by timing windows, every net: setup at SS (ps)" \
	  --report $(CHECKS)/crosstalk-windows-setup.rpt --prior $$prior --min setup_wns_ps=0 --max unannotated_nets=0 \
	  --list 'setup_*' --list unannotated_nets $(CHECKS)/crosstalk/windows/dce/func-ss.txt || status=1; \
	python3 scripts/limits.py --title "crosstalk estimate by timing windows, every net: hold at SS and FF (ps)" \
	  --report $(CHECKS)/crosstalk-windows-hold.rpt --prior $$prior --min hold_wns_ps=0 --max unannotated_nets=0 \
	  --list 'hold_*' --list unannotated_nets $(xtalk_window_sessions) || status=1; \
	python3 scripts/limits.py --title "crosstalk estimate by timing windows: setup slack through the accept gates' enables at SS (ps, at least $(ACCEPT_ENABLE_SETUP_MIN_PS))" \
	  --report $(CHECKS)/crosstalk-windows-accept-enable.rpt --prior $$prior $(accept_enable_limits) \
	  $(CHECKS)/crosstalk/windows/dce/func-ss.txt || status=1; \
	exit $$status

# MEMORY USE
# Every run of the top testbench on the RTL, with tb/regfile_check.sv bound to
# the register file model: the residual files' tile parity and reads (the
# first pass reads none), and the corner turn banks' parity. Sign-off's bench
# may not reach inside the design, so the rule is held here. A run passes
# when it ends in BENCH PASS with no error, and the check only when each of
# the 8 residual files and 8 banks reported reads.
memory_use_files = $(check_rtl) $(macro_models) $(call design_field,dce,["bench"]["files"]) tb/regfile_check.sv

check-memory-use:
	@mkdir -p $(CHECKS)/memory_use
	@python3 -c 'import json; print("\n".join(json.load(open("designs/dce.json"))["bench"]["plusargs"]))' > $(CHECKS)/memory_use/runs.txt
	@status=0; run=0; { echo "memory use at the register file pins, every bench run on the RTL"; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(CHECKS)/memory_use/run$$run.log; \
	  timeout $(CHECKS_TIMEOUT) $(call simulate,dce_tb,1,--timescale $(bench_timescale) $$plusargs +period_ns=$(bench_period),$(memory_use_files)) > $$log 2>&1; \
	  sim=$$?; files=$$(grep -c '^regfile check: .* reads [1-9]' $$log); \
	  if [ $$sim -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|regfile check: .*expected\|regfile check: .*no write\|regfile check: .*while the window' $$log && [ $$files -eq 16 ]; then \
	    echo "  pass  $$plusargs ($$files files read)"; else echo "  FAIL  $$plusargs (exit $$sim, $$files files read, $$log)"; status=1; fi; \
	done < $(CHECKS)/memory_use/runs.txt; [ $$status -eq 0 ] && echo PASS || echo FAIL; } | tee $(CHECKS)/memory-use.rpt; \
	tail -1 $(CHECKS)/memory-use.rpt | grep -qx PASS

# ACCEPT GATE
# The accept gate of the lane as the specification (Lane pipeline, ECO
# provisions) places it, checked cell by cell in the synthesized and the
# routed netlist of dce_lane by scripts/accept_gate.py: in each position a
# gate cell a bit of S_own and, in the positions within spill reach of an
# edge (0, 1, 14 and 15), a gate cell a bit of the bus slot, sizes read from
# the RTL package; each a two-input AND of the enable and a live value bit,
# read by logic. In the base the enable is the position's accept register, through
# buffers and inverters alone. check-accept-gate-eco, which the ECO revision
# runs (eco/eco.mk), asks instead for ECO 1's decode: a cone with exactly
# accept_q, state_out[1:0] and fraction_out[7] of the position as support and
# the function accept && (state != weak || w[7]). Cell functions and pins
# come from the Liberty views at SS; they are the same at every corner.
# CHECKS_SYNTH_dce_lane names another synthesized netlist.
accept_gate_lib_dir = $(checks_platform)/lib/NLDM
accept_gate_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(accept_gate_lib_dir)/asap7sc7p5t_$(group))) \
  $(accept_gate_lib_dir)/fakeram7_64x256.lib $(accept_gate_lib_dir)/fakeregfile_128x64.lib
accept_gate_netlists = synth:$(call check_synth_netlist,dce_lane) final:$(call check_netlist,dce_lane)

# $(call accept_gate_check,OPTIONS,NAME): both netlists, each report in
# $(CHECKS)/accept_gate/NAME-STAGE.rpt, all of them in $(CHECKS)/NAME.rpt.
define accept_gate_check
@rm -rf $(CHECKS)/accept_gate/$(2)-* $(CHECKS)/$(2).rpt && mkdir -p $(CHECKS)/accept_gate
@status=0; for pair in $(accept_gate_netlists); do \
  stage=$${pair%%:*}; netlist=$${pair#*:}; stem=$(CHECKS)/accept_gate/$(2)-$$stage; \
  timeout $(CHECKS_TIMEOUT) python3 scripts/accept_gate.py $(1) --netlist $$netlist --package $(accept_package) \
    $(addprefix --lib ,$(accept_gate_libs)) --report $$stem.rpt > $$stem.log 2>&1 || status=1; \
  if [ -f $$stem.rpt ]; then cat $$stem.rpt; else echo "accept gate check of $$netlist left no report:"; tail -5 $$stem.log; fi; \
  grep -qx 'accept gate PASS' $$stem.rpt 2>/dev/null || status=1; echo; \
done > $(CHECKS)/$(2).rpt; \
[ $$status -eq 0 ] && echo PASS >> $(CHECKS)/$(2).rpt || echo FAIL >> $(CHECKS)/$(2).rpt; \
cat $(CHECKS)/$(2).rpt; exit $$status
endef

check-accept-gate:
	$(call accept_gate_check,,accept-gate)

check-accept-gate-eco:
	$(call accept_gate_check,--eco,accept-gate-eco)

# RING WRITE TIMING
# CTRL writes over the ring in mid-traffic at phases across the whole core
# cycle (tb/ring_write_tb.sv). Each row of blank_data must equal, whole, the
# row of one of two more engines in the testbench that hold REFUSE_SPILL at 0
# and at 1, the one that the interface specification (Register write timing)
# gives for the row's core edge, and raster_ready must follow ENABLE at its
# stated edge. The check passes only when the run ends in RING-WRITE PASS.
.PHONY: check-ring-write

check-ring-write:
	@mkdir -p $(CHECKS)/ring_write
	@status=0; timeout $(CHECKS_TIMEOUT) $(call simulate,ring_write_tb,1,+period_ns=$(bench_period),tb/ring_write_tb.sv $(check_rtl) $(macro_models)) \
	  > $(CHECKS)/ring_write/sim.log 2>&1 || status=$$?; \
	{ echo "CTRL writes over the ring against the stated core edges, dce RTL and two reference engines"; \
	  grep '^ring-write:' $(CHECKS)/ring_write/sim.log; echo "simulator exit status $$status"; \
	  if [ $$status -eq 0 ] && grep -qx 'RING-WRITE PASS' $(CHECKS)/ring_write/sim.log; then echo PASS; else echo FAIL; fi; \
	} | tee $(CHECKS)/ring-write.rpt; tail -1 $(CHECKS)/ring-write.rpt | grep -qx PASS

# IDLE AND RESETS
# The chip through its ports alone (tb/idle_reset_tb.sv), against the
# testbench's own model of each row, with four dead beamlets: blank_data
# while no row is sent, EDGE_LOSS and DROPPED across idle periods and status
# accesses, a core reset in traffic and in each cycle of a status command,
# and what every register reads after it. A run passes when the simulator
# exits 0 and the log ends in BENCH PASS with no BENCH FAIL.
idle_reset_runs := idle traffic_reset status_reset
idle_reset_files = $(check_rtl) $(macro_models) tb/idle_reset_tb.sv

.PHONY: check-idle-reset

check-idle-reset:
	@rm -rf $(CHECKS)/idle_reset $(CHECKS)/idle-reset.rpt && mkdir -p $(CHECKS)/idle_reset
	@{ echo "idle periods and core resets of the dce RTL against the testbench's row model"; \
	for run in $(idle_reset_runs); do \
	  log=$(CHECKS)/idle_reset/$$run.log; \
	  timeout $(CHECKS_TIMEOUT) $(call simulate,idle_reset_tb,1,--timescale $(bench_timescale) +test=$$run +period_ns=$(bench_period),$(idle_reset_files)) \
	    > $$log 2>&1; sim=$$?; \
	  if [ $$sim -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  pass  $$run"; else echo "  FAIL  $$run (exit $$sim, $$log) $$(grep -m1 'BENCH FAIL' $$log)"; fi; \
	done; \
	} | tee $(CHECKS)/idle-reset.rpt; ! grep -q FAIL $(CHECKS)/idle-reset.rpt && echo PASS | tee -a $(CHECKS)/idle-reset.rpt

# RING FRAMES
# The ring node through the chip's ports alone (tb/ring_frames_tb.sv), against
# the interface specification, Ring frames and Latencies: requests to this node
# among frames for other nodes, responses, kind-0 frames and frames cut short,
# each checked at the ring output (forwarded frames, responses and the cycles
# in which a response may leave). The check passes only when the simulator
# exits 0 and the log ends in RING-FRAMES PASS with no RING-FRAMES FAIL.
ring_frames_files = $(check_rtl) $(macro_models) tb/ring_frames_tb.sv

.PHONY: check-ring-frames

check-ring-frames:
	@rm -rf $(CHECKS)/ring_frames $(CHECKS)/ring-frames.rpt && mkdir -p $(CHECKS)/ring_frames
	@status=0; timeout $(CHECKS_TIMEOUT) $(call simulate,ring_frames_tb,1,--timescale $(bench_timescale) +period_ns=$(bench_period),$(ring_frames_files)) \
	  > $(CHECKS)/ring_frames/sim.log 2>&1 || status=$$?; \
	{ echo "ring frames at the ports of the dce RTL against the interface specification"; \
	  grep '^ring-frames:' $(CHECKS)/ring_frames/sim.log; grep -m 20 'RING-FRAMES FAIL' $(CHECKS)/ring_frames/sim.log; \
	  echo "simulator exit status $$status"; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECKS)/ring_frames/sim.log)" = "RING-FRAMES PASS" ] \
	    && ! grep -q 'RING-FRAMES FAIL' $(CHECKS)/ring_frames/sim.log; then echo PASS; else echo FAIL; fi; \
	} | tee $(CHECKS)/ring-frames.rpt; tail -1 $(CHECKS)/ring-frames.rpt | grep -qx PASS

# CLOCK GATES
# The clock gates' conditions on the RTL (tb/clock_gate_tb.sv), one run for
# each case. The testbench drives a second copy of dce whose gates are forced
# open and compares the top's outputs and every partition port with it in
# every cycle, while it watches each gate's enable and GCLK. A case passes
# when the simulator exits 0 and the log ends in the case's own pass line.
# The report lists the edges that each kind of gate passed after its last
# active cycle, where a case measures them.
# The check passes only when every case of this list passed and the list
# holds every case that the testbench names (+test=list).
clock_gate_cases := idle_wake enable_mid resets_gated status_gated scan_gated gates_close
clock_gate_files = $(check_rtl) $(macro_models) tb/clock_gate_tb.sv
clock_gate_run = timeout $(CHECKS_TIMEOUT) $(call simulate,clock_gate_tb,1,--timescale $(bench_timescale) +test=$(1) +period_ns=$(bench_period),$(clock_gate_files))

.PHONY: check-clock-gates

check-clock-gates:
	@rm -rf $(CHECKS)/clock_gates $(CHECKS)/clock-gates.rpt && mkdir -p $(CHECKS)/clock_gates
	@{ echo "clock gates of the dce RTL against a copy with every gate forced open"; \
	for case in $(clock_gate_cases); do \
	  log=$(CHECKS)/clock_gates/$$case.log; start=$$(date +%s); \
	  $(call clock_gate_run,$$case) > $$log 2>&1; sim=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$sim -eq 0 ] && [ "$$(tail -1 $$log)" = "GATE PASS $$case" ] && ! grep -q 'GATE FAIL' $$log; then \
	    echo "  pass  $$case ($$(sed -n "s/^gate case $$case: //p" $$log), $$seconds s)"; \
	    sed -n 's/^settle /        settle /p' $$log; \
	  else \
	    echo "  FAIL  $$case (exit $$sim, $$log) $$(grep -m1 'GATE FAIL' $$log)"; \
	  fi; \
	done; \
	$(call clock_gate_run,list) > $(CHECKS)/clock_gates/list.log 2>&1; \
	listed=$$(sed -n 's/^gate cases: //p' $(CHECKS)/clock_gates/list.log); \
	[ -n "$$listed" ] || echo "  FAIL  the testbench named no case ($(CHECKS)/clock_gates/list.log)"; \
	for case in $$listed; do \
	  case " $(clock_gate_cases) " in *" $$case "*) ;; *) echo "  FAIL  $$case (named by the testbench, not run)";; esac; \
	done; } > $(CHECKS)/clock-gates.rpt.part
	@passes=$$(grep -c '^  pass  ' $(CHECKS)/clock-gates.rpt.part); \
	if [ $$passes -eq $(words $(clock_gate_cases)) ] && [ $$passes -gt 0 ] && ! grep -q '^  FAIL' $(CHECKS)/clock-gates.rpt.part; \
	then echo PASS; else echo FAIL; fi >> $(CHECKS)/clock-gates.rpt.part; \
	mv $(CHECKS)/clock-gates.rpt.part $(CHECKS)/clock-gates.rpt; cat $(CHECKS)/clock-gates.rpt; \
	tail -1 $(CHECKS)/clock-gates.rpt | grep -qx PASS
