TOOL_THREADS ?= 4

SYNTHESIS_TOOL := gatesyn
ROUTER_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# VERSIONS
# Each stamp holds the versions, so that a new release of a tool redoes its stages.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1)
ROUTER_VERSION := $(shell $(ROUTER_TOOL) --version 2>/dev/null | head -1)
SIMULATOR_VERSION := $(shell $(SIMULATOR_TOOL) --version 2>/dev/null | head -1)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null | head -1)

# ROUTER
# The layout flow runs its OpenROAD scripts on this executable.
ROUTER_EXE := $(shell sh -c 'command -v $(ROUTER_TOOL)')
# Settings of this router that OpenROAD lacks, sourced by the flow after each load
ROUTER_SETTINGS := tools/router_settings.tcl
# Timer setup of the own checks' crosstalk estimate (scripts/checks.mk): the
# router's timer with coupling by timing windows, all else neutral
CROSSTALK_TIMER_SETUP := tools/crosstalk_timer.tcl
# The layout flow's crosstalk repair turns the same timer on with that file and
# off with this one
CROSSTALK_TIMER_OFF := tools/crosstalk_timer_off.tcl

# SYNTHESIS
# $(call synthesize,top,output folder,sdc,black boxes,extra liberty,reset ports,sources)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(2) sdc $(3) boxes "$(4)" libs "$(5)" resets "$(6)" threads $(TOOL_THREADS) files "$(7)"

# $(call synthesis_report,output folder)
synthesis_report = cat $(1)/synth/summary.txt; grep -h 'FLOW-040' $(1)/synth.log

# LINT
# $(call lint,top,sources)
lint_models := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv
lint = $(SYNTHESIS_TOOL) lint --rules chip --portable --top $(1) --threads $(TOOL_THREADS) $(addprefix --ours ,$(lint_models)) $(2)

# SIMULATOR
# $(call simulate,top,seed,plusargs,sources)
simulate = $(SIMULATOR_TOOL) sim --top $(1) --seed $(2) --threads $(TOOL_THREADS) $(3) $(4)

# EQUIVALENCE
# The reference is the RTL as read for synthesis, without the scan outputs,
# which the layout rewires. The job runs in the real folder, with its inputs one
# folder below, because the checker refuses a path through the build link.
# $(call equivalence_reference,top,reference file,black boxes,sources)
asap7_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence_libs := $(filter-out %_FAKE.lib,$(foreach flavour,RVT LVT SLVT,$(wildcard $(asap7_lib)/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*))) $(asap7_lib)/fakeram7_64x256.lib $(asap7_lib)/fakeregfile_128x64.lib
equivalence_reference = $(SYNTHESIS_TOOL) ref --top $(1) --threads $(TOOL_THREADS) $(addprefix --lib ,$(equivalence_libs)) $(addprefix --blackbox ,$(3)) --remove-port scan_out -o $(2) $(4)

# $(call equivalence_job,top,folder,netlist,clocks,hints folder,budget seconds)
equivalence_job = python3 tools/equivalence_job.py --top $(1) --folder $(2) --netlist $(3) --clocks "$(4)" --hints $(5) --budget $(6) --threads $(TOOL_THREADS) $(addprefix --lib ,$(equivalence_libs))

# $(call equivalence_netlist_job,top,folder,netlist,golden netlist,clocks,budget seconds)
equivalence_netlist_job = python3 tools/equivalence_job.py --top $(1) --folder $(2) --netlist $(3) --golden-netlist $(4) --clocks "$(5)" --budget $(6) --threads $(TOOL_THREADS) $(addprefix --lib ,$(equivalence_libs))

# $(call equivalence,folder)
equivalence = cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml
