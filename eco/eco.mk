# ECO REVISION
# The ECO revision is the base design with ECO 1 in the lane (dce_lane) and
# ECO 2 in X (dce_x), and the top signed off again with both (the
# specification, ECO provisions). The base tree, its RTL, tests and scripts
# stay as they are, so that the base targets rebuild the base exactly; the
# revision is built under $(ECO_BUILD).
#
# Interface of an ECO, eco/ecoN/ (N = 1 for dce_lane, 2 for dce_x):
#   rtl.patch    the RTL change alone, applied with 'patch -p1' from the root
#   bench.patch  the bench, model and case changes, applied the same way
#   edits.tcl    the database edits. It is sourced in an OpenROAD session that
#                holds the level's base routed database with its fill removed,
#                the libraries and the SDC read, and global routing started
#                incrementally. It edits the netlist only (spare cells first,
#                new cells where they can't serve); it does not place, route
#                or write. It leaves, by name:
#                  ::eco_touched_nets   nets whose pins changed, new nets too
#                  ::eco_new_cells      instances it created, to be legalized
#                  ::eco_spare_cells    spare instances it connected
#                  ::eco_removed_cells  instances it removed
#                It finds cells from register and port names of the RTL,
#                never from generated names, and stops with an error on
#                anything it can't settle.
#
# Targets:
#   eco-tree           the revision's tree in $(ECO_TREE): the committed tree
#                      (git archive of HEAD), the patches of ECO_STEPS in
#                      order (rtl, then bench, of each), its case files made
#                      again by the model with the ECOs' options, and its
#                      designs/*.json, which name the tree's copy of every
#                      file that differs from the project's
#   eco-synth-LEVEL    synthesis of a changed level from the tree's files, by
#                      the base rule and script; the reference of the ECO
#   eco-layout-LEVEL   the ECO stage on the base routed database, then the
#                      base final step and views, in $(ECO_BUILD)/LEVEL; for
#                      the top, its base database with the ECO partitions'
#                      layouts merged into its GDS again
#   eco-equiv-LEVEL    the project's equivalence proof of the ECO netlist
#                      against the patched RTL
#   eco-register-proof-LEVEL
#                      the own register-by-register proof of the routed ECO
#                      netlist against the patched synthesis
#                      (scripts/register_proof.py), which stands in for
#                      sign-off's equivalence check where that leaves
#                      registers undecided
#   eco-bench          the bench's runs on the revision
#   eco-checks         the project's own checks on the revision: flat timing,
#                      clock tree (skew and insertion), scan shift, four-state
#                      reset, the SLVT share and the accept gate (ECO 1's
#                      decode as the gates' enable)
#   eco-signoff        the three ECO sign-off configurations, partitions
#                      first, then eco-checks
ECO_BUILD ?= build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_STEPS ?= eco1 eco2
# The ECO starts from the base's final database: the one that sign-off
# judged, whose DEF is the frozen start. The stage takes its fill out, and
# the final step fills again. (route.odb would serve as well, but it is not
# the layout that the frozen figures are measured from.)
ECO_BASE_STAGE ?= final

eco_levels := dce_lane dce_x
eco_step_dce_lane := eco1
eco_step_dce_x := eco2
# Ports whose paths the stage reports before and after the edits
eco_ports_dce_lane := spill_*_in*
eco_ports_dce_x :=
# Timing repair of the ECO's own cells and nets after the edits (1 or 0), with
# its setup margin in ps; base cells and untouched nets are held meanwhile.
eco_repair_dce_lane := 1
eco_repair_dce_x := 1
ECO_REPAIR_MARGIN ?= 30

# Runs of the base list that take an ECO's own case in the revision
eco_case_run_eco1 := +test=stalls +seed=3
eco_case_run_eco2 := +test=stalls +seed=23

# An ECO's files stand in eco/ecoN/ unless ECO_DIR_ecoN names another folder
# with the same files, for a trial of other edits or another RTL change.
eco_dir = $(or $(ECO_DIR_$(1)),eco/$(1))
eco_patches = $(foreach step,$(ECO_STEPS),$(call eco_dir,$(step))/rtl.patch $(call eco_dir,$(step))/bench.patch)
eco_case_runs = $(foreach step,$(ECO_STEPS),--case-run $(step) '$(eco_case_run_$(step))')
eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(ECO_BUILD) DESIGNS=$(ECO_TREE)/designs
# A level that no ECO of ECO_STEPS changes keeps its base build.
eco_folder = $(if $(filter $(eco_step_$(1)),$(ECO_STEPS)),$(ECO_BUILD)/$(1),build/$(1))
eco_env = $(call flow_env,$(1)) FLOW_BUILD=$(ECO_BUILD)/$(1) FLOW_ROUTED_STAGE=route

.PHONY: eco-tree eco-bench eco-checks eco-signoff
.PHONY: $(foreach level,$(eco_levels),eco-synth-$(level) eco-layout-$(level) eco-equiv-$(level) eco-register-proof-$(level)) eco-layout-dce

# TREE
# The stamp holds the committed tree's id and the patches' checksums.
$(ECO_BUILD)/tree.stamp: FORCE
	@for patch in $(eco_patches); do test -f $$patch || { echo "eco: $$patch is missing"; exit 1; }; done
	$(call write_stamp,tree $(ECO_STEPS) $(shell git rev-parse HEAD^{tree}),$(eco_patches) eco/tree_designs.py)

$(ECO_BUILD)/tree.done: $(ECO_BUILD)/tree.stamp
	rm -rf $(ECO_TREE) $@ && mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	@for patch in $(eco_patches); do echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && python3 tests/cases/gen_cases.py $(addprefix --,$(ECO_STEPS))
	python3 eco/tree_designs.py --tree $(ECO_TREE) $(eco_case_runs)
	@touch $@

eco-tree: $(ECO_BUILD)/tree.done

# LEVELS
define eco_level
eco-synth-$(1): $(ECO_BUILD)/tree.done
	$(eco_make) $(ECO_BUILD)/$(1)/synth.v

# The base database is read, never made here: its stamp's checksum redoes the
# stage when the base is rebuilt.
$(ECO_BUILD)/$(1)/eco.stamp: flow-force
	@mkdir -p $(ECO_BUILD)/$(1)
	@echo 'repair $(eco_repair_$(1)) margin $(ECO_REPAIR_MARGIN) ports $(eco_ports_$(1))' > $(ECO_BUILD)/$(1)/eco.settings
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/eco.settings build/$(1)/$(ECO_BASE_STAGE).odb constraints/$(1).func.sdc $(call eco_dir,$(eco_step_$(1)))/edits.tcl \
	  flow/steps/eco.tcl $(call flow_scripts_route,$(1)))

$(ECO_BUILD)/$(1)/route.odb: $(ECO_BUILD)/$(1)/eco.stamp
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	$(call eco_env,$(1)) FLOW_ECO_BASE=build/$(1)/$(ECO_BASE_STAGE).odb FLOW_ECO_EDITS=$(call eco_dir,$(eco_step_$(1)))/edits.tcl \
	  FLOW_ECO_PORTS='$(eco_ports_$(1))' FLOW_ECO_REPAIR=$(eco_repair_$(1)) FLOW_ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) $(ROUTER_EXE) -no_init -exit flow/steps/eco.tcl > $(ECO_BUILD)/$(1)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/logs/eco.log; exit 1; }
	@grep '^eco' $(ECO_BUILD)/$(1)/logs/eco.log

$(ECO_BUILD)/$(1)/final.stamp: $(ECO_BUILD)/$(1)/route.odb flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/route.odb constraints/$(1).func.sdc $(call flow_scripts_final,$(1)) flow/steps/final.tcl flow/steps/gds.py)

$(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v &: $(ECO_BUILD)/$(1)/final.stamp
	$(call eco_env,$(1)) $(ROUTER_EXE) -no_init -exit flow/steps/final.tcl > $(ECO_BUILD)/$(1)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/logs/final.log; exit 1; }
	$(call eco_env,$(1)) FLOW_IMAGE_STAGE=final FLOW_IMAGE_RESOLUTION=$(FLOW_IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/steps/image.tcl > $(ECO_BUILD)/$(1)/logs/final-image.log 2>&1
	$(call eco_env,$(1)) FLOW_PARTITIONS= klayout -zz -r flow/steps/gds.py > $(ECO_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/logs/gds.log; exit 1; }

# Views, one corner a session, as for the base
$(ECO_BUILD)/$(1)/views.stamp: $(ECO_BUILD)/$(1)/final.odb flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/final.odb constraints/$(1).func.sdc $(call flow_scripts_views,$(1)) flow/steps/views.tcl)

$(ECO_BUILD)/$(1)/views/$(1).lef $(foreach c,$(FLOW_CORNERS),$(ECO_BUILD)/$(1)/views/$(1)_$(c).lib) &: $(ECO_BUILD)/$(1)/views.stamp
	@mkdir -p $(ECO_BUILD)/$(1)/views
	$(foreach c,$(FLOW_CORNERS),$(call eco_env,$(1)) FLOW_VIEW_STAGE=final FLOW_VIEW_CORNER=$(c) SDC_NO_DRIVING_CELL=1 \
	  $(ROUTER_EXE) -no_init -exit flow/steps/views.tcl > $(ECO_BUILD)/$(1)/logs/views-$(c).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/logs/views-$(c).log; exit 1; };)

eco-layout-$(1): $(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/views/$(1).lef

# The ECO netlist is the base netlist with the edits, so its generated names
# are those of the base synthesis, whose hints the proof takes; the patched
# synthesis gives the same generated names to other nets.
eco-equiv-$(1): $(ECO_BUILD)/tree.done $(ECO_BUILD)/$(1)/final.v
	$(eco_make) EQUIV_NETLIST_$(1)=$(ECO_BUILD)/$(1)/final.v EQUIV_HINTS_$(1)=build/$(1)/synth/hints $(ECO_BUILD)/$(1)/equiv/result

# The proof writes its folder anew and leaves register_proof.pass only on a
# pass, so a failed proof is run again.
$(ECO_BUILD)/$(1)/register_proof.pass: $(ECO_BUILD)/$(1)/final.v $(ECO_BUILD)/$(1)/synth.v scripts/register_proof.py
	@rm -f $$@
	python3 scripts/register_proof.py --top $(1) --reference $(ECO_BUILD)/$(1)/synth.v --netlist $(ECO_BUILD)/$(1)/final.v \
	  $(eco_proof_options) --out $(ECO_BUILD)/$(1)/register_proof > $(ECO_BUILD)/$(1)/register_proof.log 2>&1; \
	  status=$$$$?; tail -8 $(ECO_BUILD)/$(1)/register_proof.log; [ $$$$status -eq 0 ] && cp $(ECO_BUILD)/$(1)/register_proof/report.txt $$@

# As for eco-equiv, the synthesis of the patched tree is made by a make of
# the revision's build, where its rule reads the tree's design files.
eco-register-proof-$(1): $(ECO_BUILD)/tree.done $(ECO_BUILD)/$(1)/final.v
	$(eco_make) $(ECO_BUILD)/$(1)/register_proof.pass
endef

# OWN REGISTER PROOF
# Standard cells are read by their Liberty functions at SS (the function is
# the same at every corner), registers, clock gates and SRAMs stay boxes.
# scan_en is held at 0 as in functional mode; the spare flops of the base
# pair with no register of the synthesis; taps, fill and decap have neither
# function nor connection.
eco_proof_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_proof_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(eco_proof_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
eco_proof_box_libs = $(foreach vt,RVT LVT SLVT,$(eco_proof_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(eco_proof_lib_dir)/fakeram7_64x256.lib $(eco_proof_lib_dir)/fakeregfile_128x64.lib
ECO_PROOF_JOBS ?= 8
eco_proof_options = $(addprefix --lib ,$(eco_proof_libs)) $(addprefix --box-lib ,$(eco_proof_box_libs)) \
  --tie scan_en=0 --unpaired 'spare_*' --drop 'TAPCELL_ASAP7_75t_*' --drop 'FILLER*_ASAP7_75t_*' --drop 'DECAPx*_ASAP7_75t_*' \
  --jobs $(ECO_PROOF_JOBS) --timeout 900

# Only the levels of ECO_STEPS get these rules: the others keep their base
# build, which nothing here may write.
$(foreach level,$(eco_levels),$(if $(filter $(eco_step_$(level)),$(ECO_STEPS)),$(eval $(call eco_level,$(level)))))

# TOP
# The top's database is the base's. Its database, DEF and netlists are copied,
# and its GDS is merged again with the partitions' layouts of the revision.
eco_top_partitions := $(FLOW_PARTITIONS)
eco_top_folders = $(foreach partition,$(eco_top_partitions),$(call eco_folder,$(partition)))
eco_top_copies := final.odb final.def final.v final_pg.v

$(ECO_BUILD)/dce/final.stamp: flow-force
	$(call flow_stamp,$(addprefix build/dce/,$(eco_top_copies)) flow/steps/gds.py \
	  $(foreach folder,$(eco_top_folders),$(folder)/final.gds $(folder)/views/$(notdir $(folder)).lef))

$(addprefix $(ECO_BUILD)/dce/,$(eco_top_copies) final.gds) &: $(ECO_BUILD)/dce/final.stamp
	@mkdir -p $(ECO_BUILD)/dce/logs
	cp $(addprefix build/dce/,$(eco_top_copies)) $(ECO_BUILD)/dce/
	FLOW_LEVEL=dce FLOW_BUILD=$(ECO_BUILD)/dce FLOW_PARTITIONS="$(eco_top_partitions)" FLOW_PARTITION_FOLDERS="$(eco_top_folders)" \
	  klayout -zz -r flow/steps/gds.py > $(ECO_BUILD)/dce/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/dce/logs/gds.log; exit 1; }
	$(call eco_env,dce) FLOW_IMAGE_STAGE=final FLOW_IMAGE_RESOLUTION=$(FLOW_IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/steps/image.tcl > $(ECO_BUILD)/dce/logs/final-image.log 2>&1

eco-layout-dce: $(ECO_BUILD)/dce/final.gds

# BENCH AND CHECKS OF THE REVISION
# The checks take sign-off's parasitics from the ECO configurations' runs,
# where sign-off writes them by default, while they match the layouts.
eco_signoff_dce_lane := build/signoff/dce_lane_eco
eco_signoff_dce_x := build/signoff/dce_x_eco
eco_signoff_dce := build/signoff/dce_eco

eco-bench: $(ECO_BUILD)/tree.done
	$(eco_make) bench

# ECO 1 spends the lane's setup reserve on the accept gates' enables, so the
# revision holds those paths to ordinary setup (ACCEPT_ENABLE_SETUP_MIN_PS,
# scripts/checks.mk), and its accept gate check asks for ECO 1's decode in the
# patched synthesis and the routed ECO netlist of the lane.
eco_accept_settings = $(if $(filter eco1,$(ECO_STEPS)),ACCEPT_ENABLE_SETUP_MIN_PS=0) \
  CHECKS_SYNTH_dce_lane=$(call eco_folder,dce_lane)/synth.v
eco_accept_check = $(if $(filter eco1,$(ECO_STEPS)),check-accept-gate-eco,check-accept-gate)

eco-checks: $(ECO_BUILD)/tree.done
	$(eco_make) CHECKS=$(ECO_BUILD)/checks $(foreach level,$(FLOW_LEVELS),CHECKS_NETLIST_$(level)=$(call eco_folder,$(level))/final.v \
	  CHECKS_SIGNOFF_$(level)=$(eco_signoff_$(level))) $(eco_accept_settings) checks-eco-run

# The crosstalk bound and estimate of the revision. The ECO stage repairs its
# new cells on plain timing, so they are a check of their own, which
# eco-signoff runs after eco-checks.
eco-check-crosstalk: $(ECO_BUILD)/tree.done
	$(eco_make) CHECKS=$(ECO_BUILD)/checks $(foreach level,$(FLOW_LEVELS),CHECKS_NETLIST_$(level)=$(call eco_folder,$(level))/final.v \
	  CHECKS_SIGNOFF_$(level)=$(eco_signoff_$(level))) $(eco_accept_settings) check-crosstalk

.PHONY: checks-eco-run eco-check-crosstalk
checks-eco-run:
	@status=0; for check in check-flat-timing check-clock-tree check-scan-shift check-four-state check-slvt $(eco_accept_check); do \
	  $(checks_make) $$check || status=1; done; exit $$status

# SIGN-OFF OF THE REVISION
# One configuration at a time, partitions first, since the top's check reads
# their results. The layouts come first and stop the revision if they fail;
# after them every run and check goes on where one before it failed, and the
# target fails at the end.
eco_signoff_run = signoff run signoff/$(1).toml -D eco=$(ECO_BUILD) $(SIGNOFF_ARGS)

eco-signoff:
	$(MAKE) eco-tree eco-synth-dce_lane eco-synth-dce_x eco-layout-dce_lane eco-layout-dce_x
	@status=0; \
	$(call eco_signoff_run,dce_lane_eco) || status=1; \
	$(MAKE) eco-register-proof-dce_lane || status=1; \
	$(call eco_signoff_run,dce_x_eco) || status=1; \
	$(MAKE) eco-layout-dce && { $(call eco_signoff_run,dce_eco) || status=1; } || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-check-crosstalk || status=1; \
	exit $$status
