LANES ?= 3
FLOW_THREADS ?= 4
export FLOW_THREADS

include tools/tools.mk

build := build
synth_dir := $(build)/synth
flow_dir ?= $(build)/flow
# the routed run that the GDS, the views and the checks read
check_flow ?= $(flow_dir)
views_dir ?= $(build)/views
ci_dir ?= $(build)/ci

rtl := $(sort $(wildcard rtl/*.sv))
# RTL folder that synthesis reads (rtl/ when empty) and the constraint set
synth_rtl_dir ?=
sdc_dir ?= constraints
constraints := $(sort $(wildcard $(sdc_dir)/*.sdc))
netlist := $(synth_dir)/invermere_me.v
# a speed grade's own layout settings, read after the common ones, and the
# floorplan DEF whose pins it takes
grade_settings ?=
pin_source_def ?=
# core clock period of the netlist benches and the power run
core_period_ns ?= 0.943

export FLOW_NETLIST := $(abspath $(netlist))
export FLOW_SDC := $(abspath $(sdc_dir)/func.sdc)
export FLOW_OUT := $(abspath $(flow_dir))
export FLOW_GRADE_SETTINGS := $(if $(grade_settings),$(abspath $(grade_settings)))
export FLOW_PIN_SOURCE := $(if $(pin_source_def),$(abspath $(pin_source_def)))

PYTHON_EXE ?= python3

.PHONY: all synth eco-sources eco-synth eco-bench eco-checks eco-equiv eco-lef floorplan place cts route final picture views signoff check-scan check-bist check-reset check-figures check-lef \
        check-gating check-gate-hold check-gate-reset check-bist-rtl check-bist-gates check-scan-gates check-gate-idle power \
        clock-report unit-paths ci equiv-release clean FORCE
all: final

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a newer date alone.
# Two streams of make may rewrite one stamp at once, so each writes its own
# temporary file and moves it in whole.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# synthesis
$(synth_dir)/inputs.sha: FORCE
	$(call stamp,$(rtl) $(constraints) tools/synth.tcl,LANES=$(LANES))

$(netlist): $(synth_dir)/inputs.sha
	$(call synthesize,$(synth_dir),$(LANES),$(sdc_dir)/func.sdc,$(synth_rtl_dir))

synth: $(netlist)

# release 1.2: the functional ECO's sources
# rtl/ and tb/ hold release 1.1. The ECO's copies are made in build/eco and
# patched there, and its synthesized netlist is the reference for equivalence.
eco_dir := $(build)/eco
eco_rtl_dir := $(eco_dir)/rtl
eco_tb_dir := $(eco_dir)/tb
eco_synth_dir := $(eco_dir)/synth
eco_netlist := $(eco_synth_dir)/invermere_me.v
eco_patches := eco/rtl.patch $(wildcard eco/tb.patch)
tb_sources := $(sort $(wildcard tb/*.sv tb/macros/*.v))

$(eco_dir)/sources.sha: FORCE
	$(call stamp,$(rtl) $(tb_sources) $(eco_patches))

$(eco_dir)/sources: $(eco_dir)/sources.sha
	rm -rf $(eco_rtl_dir) $(eco_tb_dir)
	cp -r rtl $(eco_rtl_dir)
	cp -r tb $(eco_tb_dir)
	patch -p1 -F0 --no-backup-if-mismatch -d $(eco_rtl_dir) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -p1 -F0 --no-backup-if-mismatch -d $(eco_tb_dir) < eco/tb.patch; fi
	touch $@

$(eco_synth_dir)/inputs.sha: $(eco_dir)/sources FORCE
	$(call stamp,$(eco_dir)/sources.sha $(constraints) tools/synth.tcl,LANES=$(LANES))

$(eco_netlist): $(eco_synth_dir)/inputs.sha
	$(call synthesize,$(eco_synth_dir),$(LANES),constraints/func.sdc,$(eco_rtl_dir))

eco-sources: $(eco_dir)/sources
eco-synth: $(eco_netlist)

# release 1.2: the functional ECO's layout
# The ECO's stages start from release 1.1's final database and write their
# own databases in build/eco/flow. A stage runs again when its script, the
# shared scripts or an earlier stage's stamp change.
eco_flow_dir := $(eco_dir)/flow
eco_stage_includes = $(stage_includes) flow/eco_common.tcl
eco_stage_env = FLOW_OUT=$(abspath $(eco_flow_dir)) ECO_RELEASE_FLOW=$(abspath $(flow_dir)) \
  ECO_NETLIST=$(abspath $(eco_netlist))
eco_gds := $(eco_flow_dir)/invermere_me.gds

$(eco_flow_dir)/functional_eco.sha: $(flow_dir)/final.sha $(eco_synth_dir)/inputs.sha
$(eco_flow_dir)/eco_route.sha: $(eco_flow_dir)/functional_eco.sha
$(eco_flow_dir)/eco_repair.sha: $(eco_flow_dir)/eco_route.sha
$(eco_flow_dir)/eco_final.sha: $(eco_flow_dir)/eco_repair.sha
$(eco_flow_dir)/functional_eco.odb: | $(flow_dir)/final.odb $(eco_netlist)
$(eco_flow_dir)/eco_route.odb: | $(eco_flow_dir)/functional_eco.odb
$(eco_flow_dir)/eco_repair.odb: | $(eco_flow_dir)/eco_route.odb
$(eco_flow_dir)/final.odb: | $(eco_flow_dir)/eco_repair.odb

$(eco_flow_dir)/%.sha: FORCE
	$(call stamp,flow/$*.tcl $(eco_stage_includes) $(constraints) $(filter %.sha,$^))

$(eco_flow_dir)/%.odb: $(eco_flow_dir)/%.sha
	$(eco_stage_env) $(call route_stage,flow/$*.tcl,$(eco_flow_dir)/$*.log)

$(eco_flow_dir)/final.odb: $(eco_flow_dir)/eco_final.sha
	$(eco_stage_env) $(call route_stage,flow/eco_final.tcl,$(eco_flow_dir)/eco_final.log)

$(eco_flow_dir)/final.def $(eco_flow_dir)/final.v: $(eco_flow_dir)/final.odb ;

# the GDS and the scan chain definition are made by the rules of release 1.1,
# reading the ECO's run
.PHONY: eco-final
eco-final: $(eco_flow_dir)/final.odb
	$(MAKE) check_flow=$(eco_flow_dir) $(eco_gds) $(eco_flow_dir)/scan_chains.txt

# layout stages
stages := floorplan pdn scan_swap place_global scan_stitch place_detail cts repair \
          route_global route_detail clock_balance eco final
previous_floorplan := $(synth_dir)/inputs
previous_pdn := $(flow_dir)/floorplan
previous_scan_swap := $(flow_dir)/pdn
previous_place_global := $(flow_dir)/scan_swap
previous_scan_stitch := $(flow_dir)/place_global
previous_place_detail := $(flow_dir)/scan_stitch
previous_cts := $(flow_dir)/place_detail
previous_repair := $(flow_dir)/cts
previous_route_global := $(flow_dir)/repair
previous_route_detail := $(flow_dir)/route_global
previous_clock_balance := $(flow_dir)/route_detail
previous_eco := $(flow_dir)/clock_balance
previous_final := $(flow_dir)/eco
stage_includes := flow/settings.tcl flow/scan_trace.tcl flow/clock_sizing.tcl $(grade_settings) $(pin_source_def)

$(foreach stage,$(stages),$(eval $(flow_dir)/$(stage).sha: $(previous_$(stage)).sha))
$(foreach stage,$(filter-out floorplan,$(stages)),$(eval $(flow_dir)/$(stage).odb: | $(previous_$(stage)).odb))
$(flow_dir)/floorplan.odb: | $(netlist)

$(flow_dir)/%.sha: FORCE
	$(call stamp,flow/$*.tcl $(stage_includes) $(constraints) $(filter %.sha,$^))

$(flow_dir)/%.odb: $(flow_dir)/%.sha
	$(call route_stage,flow/$*.tcl,$(flow_dir)/$*.log)

floorplan: $(flow_dir)/pdn.odb
place: $(flow_dir)/place_detail.odb
cts: $(flow_dir)/repair.odb
route: $(flow_dir)/clock_balance.odb

# stream out
gds := $(check_flow)/invermere_me.gds
platform := $(FLOW_HOME)/platforms/asap7
cell_gds := $(platform)/gds/asap7sc7p5t_28_L_220121a.gds $(platform)/gds/asap7sc7p5t_28_SL_220121a.gds
layout_lefs := $(platform)/lef/asap7_tech_1x_201209.lef \
               $(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(platform)/lef/fakeram7_64x256.lef \
               $(platform)/lef/fakeram7_128x64.lef \
               $(platform)/lef/fakeram_256x64.lef

# The kit's technology file names its LEF relative to the DEF, so a copy
# with absolute paths is made for the merge.
$(check_flow)/invermere_me.lyt: $(platform)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(layout_lefs),<lef-files>$(lef)</lef-files>)|' $< > $@

# The kit ships the fakeram macros without layout, so their cells stay empty.
$(gds): $(check_flow)/final.odb $(check_flow)/invermere_me.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=invermere_me \
	  -rd in_def=$(check_flow)/final.def -rd in_files="$(cell_gds)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(check_flow)/invermere_me.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(check_flow)/gds.log 2>&1

final: $(gds)

# layout picture for the README, drawn from the placed block
# picture_def may name another run's DEF, which is then read as it stands.
picture_def ?= $(flow_dir)/final.def
picture_file ?= runs/layout_small.png
$(flow_dir)/final.def: $(flow_dir)/final.odb ;

picture: $(picture_def) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(picture_def) $(picture_file) $(layout_lefs) > $(build)/picture.log 2>&1 \
	  || { tail -n 20 $(build)/picture.log; exit 1; }

# hand-off views
# Each timing model, functional or shift, is written in a session of its own.
# The functional SS session also writes the abstract, the netlist and the
# constraints of every mode.
views_corners := ss tt ff
views_modes := func shift capture mbist
views_libs := $(foreach corner,$(views_corners),$(views_dir)/invermere_me_$(corner).lib)
views_shift_libs := $(foreach corner,$(views_corners),$(views_dir)/invermere_me_shift_$(corner).lib)
views_sdcs := $(foreach mode,$(views_modes),$(views_dir)/invermere_me_$(mode).sdc)
views_lef := $(views_dir)/invermere_me.lef
views_spef := $(views_dir)/invermere_me.spef
views_damaged := $(views_dir)-damaged

views: $(gds) $(views_libs) $(views_shift_libs) $(views_spef) $(views_dir)/scan_chains.txt
	cp $(gds) $(views_dir)/invermere_me.gds
	FLOW_OUT=$(abspath $(check_flow)) VIEWS_DIR=$(abspath $(views_dir)) $(call route_stage,flow/check_views.tcl,$(views_dir)/check_views.log) \
	  > $(views_dir)/check_views.out 2>&1 || { grep -h '^FAIL\|rror' $(views_dir)/check_views.out; exit 1; }
	grep -h '^PASS\|^check_views' $(views_dir)/check_views.out
	rm -rf $(views_damaged)
	tclsh tests/cases/views_damage.tcl $(views_dir) $(views_damaged)
	! FLOW_OUT=$(abspath $(check_flow)) VIEWS_DIR=$(abspath $(views_damaged)) $(call route_stage,flow/check_views.tcl,$(views_damaged)/check_views.log) \
	  > $(views_damaged)/check_views.out 2>&1
	for check in lef_sides liberty_ss scan_chains sdc_func sdc_shift scan_enable_ss; do \
	  grep "^FAIL $$check:" $(views_damaged)/check_views.out || exit 1; done

# The SPEF is extracted by OpenROAD from the DEF written with the database.
$(views_spef): $(check_flow)/final.odb flow/views.tcl flow/settings.tcl
	mkdir -p $(views_dir)
	FLOW_OUT=$(abspath $(check_flow)) VIEWS_CORNER=parasitics VIEWS_DIR=$(abspath $(views_dir)) openroad -no_splash -no_init -exit \
	  -threads $(FLOW_THREADS) -log $(views_dir)/views_parasitics.log flow/views.tcl

$(views_libs): $(views_dir)/invermere_me_%.lib: $(check_flow)/final.odb $(views_spef) flow/views.tcl flow/settings.tcl $(constraints)
	mkdir -p $(views_dir)
	FLOW_OUT=$(abspath $(check_flow)) VIEWS_CORNER=$* VIEWS_DIR=$(abspath $(views_dir)) $(call route_stage,flow/views.tcl,$(views_dir)/views_$*.log)

$(views_shift_libs): $(views_dir)/invermere_me_shift_%.lib: $(check_flow)/final.odb $(views_spef) flow/views.tcl flow/settings.tcl $(constraints)
	mkdir -p $(views_dir)
	FLOW_OUT=$(abspath $(check_flow)) VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_DIR=$(abspath $(views_dir)) $(call route_stage,flow/views.tcl,$(views_dir)/views_shift_$*.log)

$(views_lef) $(views_sdcs): $(views_dir)/invermere_me_ss.lib ;

$(views_dir)/scan_chains.txt: $(check_flow)/final.odb flow/scan_def.tcl flow/scan_trace.tcl
	mkdir -p $(views_dir)
	FLOW_OUT=$(abspath $(check_flow)) SCAN_DEF_FILE=$(abspath $@) $(call route_stage,flow/scan_def.tcl,$(views_dir)/scan_def.log)

# abstract check, then a copy with one band closed, which it must reject
check-lef: $(views_lef)
	tclsh flow/check_lef.tcl $(views_lef)
	! tclsh flow/check_lef.tcl tests/cases/abstract_band_closed.lef

# sign-off
# make signoff builds all nine configurations and signs off the two B2
# revisions, each with the project's own checks first. Release 1.1, 1.2 and
# their revisions go in one stream, and the grade with its revisions in
# another beside it, each stream logging to its own file. signoff_earlier=1
# signs off releases 1.1 to 1.5 too. The earlier releases' final DEFs are
# compared with their signed-off builds, and both B2 revisions' abstracts
# with release 1.2's.
signoff_flags ?=
signoff_earlier ?=
project_checks := final views check-scan check-bist check-reset check-figures check-lef check-gating power
signoff_log := $(build)/signoff_streams
signoff: $(check_cells) $(flow_dir)/power_sources.toml
	mkdir -p $(signoff_log)
	rm -f $(signoff_log)/eco.ready $(signoff_log)/releases.done
	{ $(MAKE) signoff-b2 > $(signoff_log)/releases.log 2>&1; status=$$?; \
	  touch $(signoff_log)/releases.done; exit $$status; } & releases=$$!; \
	$(MAKE) signoff-grade-b2 > $(signoff_log)/grade.log 2>&1 & grade=$$!; \
	status=0; wait $$releases || status=1; wait $$grade || status=1; \
	grep -h '^SIGNOFF\|^grade-\|^eco-\|^b0-\|^b1-\|^b2-\|^revision_b' $(signoff_log)/releases.log $(signoff_log)/grade.log; \
	if [ $$status -ne 0 ]; then tail -n 30 $(signoff_log)/releases.log $(signoff_log)/grade.log; fi; exit $$status
	$(MAKE) release-defs b2-lef $(if $(signoff_earlier),b1-lef b0-lef grade-lef)

.PHONY: signoff-releases signoff-grade signoff-b0 signoff-grade-b0 signoff-b1 signoff-grade-b1 signoff-b2 signoff-grade-b2 release-defs
# One sign-off run at a time: each takes most of the memory at -j 8.
signoff_one = mkdir -p $(signoff_log) && flock $(signoff_log)/signoff.lock signoff run
signoff-releases: $(project_checks)
	$(signoff_one) signoff/invermere_me.toml $(signoff_flags)
	CHECK_STAGE=final $(call route_stage,flow/check_floorplan.tcl,$(flow_dir)/check_final.log)
	$(MAKE) eco-checks
	touch $(signoff_log)/eco.ready
	$(signoff_one) signoff/invermere_me_eco.toml $(signoff_flags)

signoff-grade: grade-checks
	$(if $(or $(wait_for_eco),$(signoff_earlier)),while [ ! -e $(signoff_log)/eco.ready ] && [ ! -e $(signoff_log)/releases.done ]; do sleep 30; done)
	test -f $(eco_flow_dir)/final.def || { echo "signoff-grade: release 1.2's final DEF $(eco_flow_dir)/final.def is missing"; exit 1; }
	$(signoff_one) signoff/invermere_me_1200.toml $(signoff_flags)

signoff-b0: $(if $(signoff_earlier),signoff-releases)
	$(MAKE) b0-checks
	$(signoff_one) signoff/invermere_me_b0.toml $(signoff_flags)

signoff-grade-b0: $(if $(signoff_earlier),signoff-grade)
	$(MAKE) grade-b0-checks
	$(signoff_one) signoff/invermere_me_1200_b0.toml $(signoff_flags)

signoff-b1: $(if $(signoff_earlier),signoff-b0)
	$(MAKE) b1-checks
	$(signoff_one) signoff/invermere_me_b1.toml $(signoff_flags)

signoff-grade-b1: $(if $(signoff_earlier),signoff-grade-b0)
	$(MAKE) grade-b1-checks
	$(signoff_one) signoff/invermere_me_1200_b1.toml $(signoff_flags)

signoff-b2: $(if $(signoff_earlier),signoff-b1)
	$(MAKE) b2-checks
	$(signoff_one) signoff/invermere_me_b2.toml $(signoff_flags)

signoff-grade-b2: $(if $(signoff_earlier),signoff-grade-b1)
	$(MAKE) grade-b2-checks
	$(signoff_one) signoff/invermere_me_1200_b2.toml $(signoff_flags)

# the earlier releases' final DEFs equal those that were signed off
release-defs: eco-final grade-final b0-final grade-b0-final b1-final grade-b1-final
	md5sum -c signoff/release_defs.md5

# project checks on the final database
# check_flow may name another routed run, which is then read as it stands.
checks_dir := $(build)/checks
check_cells := $(checks_dir)/cells.v
check_macros := $(sort $(wildcard tb/macros/*.v))
scan_def ?= $(check_flow)/scan_chains.txt
bist_fault ?= u_win_l1_b2
bist_fault_mask ?= 040
reset_cycles ?= 8
figures_sources ?= $(check_flow)/power_sources.toml
# the clock figures are read with sign-off's extraction, handed off as the SPEF
figures_spef ?= $(views_spef)

# RTL that the checks simulate, which the ECO's checks set to its patched copy
check_rtl ?= $(rtl)

# IDCODE that the netlist benches expect, and the other release's, which the
# reset check must reject
idcode ?= 14D45001
wrong_idcode ?= $(if $(filter 14D45001,$(idcode)),24D45001,14D45001)

$(check_flow)/scan_chains.txt: $(check_flow)/final.odb
	FLOW_OUT=$(abspath $(check_flow)) SCAN_DEF_STAGE=final $(call route_stage,flow/scan_def.tcl,$(check_flow)/scan_def.log)

$(flow_dir)/power_sources.toml: $(flow_dir)/pdn.odb flow/power_sources.tcl
	$(call route_stage,flow/power_sources.tcl,$(flow_dir)/power_sources.log)

$(check_cells): tests/netlist/cell_models.sh
	sh $< $@

check-scan: $(check_cells) $(scan_def) $(check_flow)/final.odb
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_flow)/final.v \
	  tests/netlist/scan_shift_tb.sv > $(checks_dir)/scan.f
	$(call check_simulate_netlist,$(checks_dir)/scan.f,scan_shift_tb,+scan_def=$(scan_def),$(checks_dir)/scan.log)
	grep -h '^chain\|^SCAN' $(checks_dir)/scan.log

check-bist: $(check_cells) $(check_flow)/final.odb
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_flow)/final.v \
	  tests/netlist/mbist_tb.sv > $(checks_dir)/bist.f
	$(call check_simulate_netlist,$(checks_dir)/bist.f,mbist_tb,+period_ns=$(core_period_ns),$(checks_dir)/bist.log)
	printf '%s\n' +incdir+tests/netlist $(check_cells) tests/cases/faulty_macros.v $(check_flow)/final.v \
	  tests/netlist/mbist_tb.sv > $(checks_dir)/bist_fault.f
	$(call check_simulate_netlist,$(checks_dir)/bist_fault.f,mbist_tb,+period_ns=$(core_period_ns) +faulty_macro=$(bist_fault) \
	  +expect_fail=$(bist_fault_mask),$(checks_dir)/bist_fault.log)
	grep -h '^FIGURE\|^MBIST' $(checks_dir)/bist.log $(checks_dir)/bist_fault.log

check-reset: $(check_cells) $(check_flow)/final.odb
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_rtl) tests/netlist/reset_x_tb.sv > $(checks_dir)/reset_rtl.f
	$(call check_simulate,$(checks_dir)/reset_rtl.f,reset_x_tb,+period_ns=$(core_period_ns) +reset_cycles=$(reset_cycles) +idcode=$(idcode),$(checks_dir)/reset_rtl.log)
	! $(call check_simulate,$(checks_dir)/reset_rtl.f,reset_x_tb,+period_ns=$(core_period_ns) +reset_cycles=$(reset_cycles) +idcode=$(wrong_idcode),$(checks_dir)/reset_wrong_idcode.log)
	grep -i -m 1 'IDCODE reads $(idcode), expected $(wrong_idcode)' $(checks_dir)/reset_wrong_idcode.log
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_flow)/final.v \
	  tests/netlist/reset_x_tb.sv > $(checks_dir)/reset_netlist.f
	$(call check_simulate_netlist,$(checks_dir)/reset_netlist.f,reset_x_tb,+period_ns=$(core_period_ns) +reset_cycles=$(reset_cycles) +idcode=$(idcode),$(checks_dir)/reset_netlist.log)
	grep -h '^RESET' $(checks_dir)/reset_rtl.log $(checks_dir)/reset_netlist.log

check-figures: $(check_flow)/final.odb $(figures_sources) $(figures_spef)
	mkdir -p $(checks_dir)
	FLOW_OUT=$(abspath $(check_flow)) FIGURES_SOURCES=$(abspath $(figures_sources)) FIGURES_REPORTS=$(abspath $(checks_dir)) \
	  FIGURES_SPEF=$(abspath $(figures_spef)) \
	  $(call route_stage,signoff/figures.tcl,$(checks_dir)/figures.log) > $(checks_dir)/figures.out 2>&1 \
	  || { grep -h '^FIGURE\|^  \|rror' $(checks_dir)/figures.out; exit 1; }
	grep -h '^FIGURE\|^figures' $(checks_dir)/figures.out
	mkdir -p $(checks_dir)/late
	tclsh tests/cases/clock_chain_damage.tcl $(figures_spef) $(checks_dir)/late/late_macro_clock.spef
	! FLOW_OUT=$(abspath $(check_flow)) FIGURES_SOURCES=$(abspath $(figures_sources)) FIGURES_REPORTS=$(abspath $(checks_dir))/late \
	  FIGURES_SPEF=$(abspath $(checks_dir))/late/late_macro_clock.spef \
	  $(call route_stage,signoff/figures.tcl,$(checks_dir)/late/figures.log) > $(checks_dir)/late/figures.out 2>&1
	grep -h '^FIGURE macro_lead_ps.*FAIL' $(checks_dir)/late/figures.out
	mkdir -p $(checks_dir)/gated
	tclsh tests/cases/gated_clock_damage.tcl $(figures_spef) $(checks_dir)/gated/late_gate_clock.spef
	! FLOW_OUT=$(abspath $(check_flow)) FIGURES_SOURCES=$(abspath $(figures_sources)) FIGURES_REPORTS=$(abspath $(checks_dir))/gated \
	  FIGURES_SPEF=$(abspath $(checks_dir))/gated/late_gate_clock.spef \
	  $(call route_stage,signoff/figures.tcl,$(checks_dir)/gated/figures.log) > $(checks_dir)/gated/figures.out 2>&1
	grep -h '^FIGURE register_spread_clk_ps.*FAIL' $(checks_dir)/gated/figures.out

# clock report at SS on a saved stage: macro leads, register arrivals by
# domain and the worst clock gate enable of each mode
clock_stage ?= final
clock-report: $(flow_dir)/$(clock_stage).odb
	CLOCK_STAGE=$(clock_stage) $(call route_stage,flow/clock_report.tcl,$(flow_dir)/clock_report_$(clock_stage).log) \
	  > $(flow_dir)/clock_report_$(clock_stage).out 2>&1 || { tail -n 20 $(flow_dir)/clock_report_$(clock_stage).out; exit 1; }
	cat $(flow_dir)/clock_$(clock_stage)_ss.rpt

# worst setup paths at SS by unit on a saved stage, in one mode
paths_stage ?= place_detail
paths_mode ?= func
paths_built = $(if $(filter floorplan pdn scan_swap place_global scan_stitch place_detail,$(paths_stage)),0,1)
unit-paths: $(flow_dir)/$(paths_stage).odb
	UNIT_PATHS_STAGE=$(paths_stage) UNIT_PATHS_MODE=$(paths_mode) UNIT_PATHS_BUILT=$(paths_built) \
	  $(call route_stage,flow/unit_paths.tcl,$(flow_dir)/unit_paths_$(paths_stage)_$(paths_mode).log) \
	  > $(flow_dir)/unit_paths_$(paths_stage)_$(paths_mode).out 2>&1 || { tail -n 20 $(flow_dir)/unit_paths_$(paths_stage)_$(paths_mode).out; exit 1; }
	sed -n '/^unit_paths:/,/^tns/p' $(flow_dir)/unit_paths_$(paths_stage)_$(paths_mode).out

# logic power at TT on the final netlist's own activity
# The workload runs twice with one seed. The first run gives the busy window,
# and the second dumps the netlist over that window and ends there.
power_dir := $(build)/power
power_spef ?= $(views_spef)
idle_cycles ?= 4242
power_busy_files := $(check_cells) $(check_macros) $(check_flow)/final.v \
  tb/me_job.sv tb/me_ref_model.sv tb/invermere_me_tb.sv tests/power/busy_activity_tb.sv
power_idle_files := $(check_cells) $(check_macros) $(check_flow)/final.v tests/power/idle_activity_tb.sv

# label, activity file, scope of the netlist in it, report folder
# The last run reads the busy dump one level too high, where no cell pin is
# found, and must fail on the annotated share.
power_report = FLOW_OUT=$(abspath $(check_flow)) POWER_SPEF=$(abspath $(power_spef)) \
  POWER_LABEL=$(1) POWER_ACTIVITY=$(abspath $(2)) POWER_SCOPE=$(3) POWER_REPORTS=$(abspath $(4)) \
  $(call route_stage,flow/power_report.tcl,$(4)/power_$(1).log) > $(4)/power_$(1).out 2>&1

power: $(check_cells) $(check_flow)/final.odb $(check_flow)/final.v $(power_spef)
	mkdir -p $(power_dir)
	rm -f $(power_dir)/busy.vcd $(power_dir)/idle.vcd
	printf '%s\n' +incdir+tests/netlist $(power_busy_files) > $(power_dir)/busy.f
	$(call check_simulate_netlist,$(power_dir)/busy.f,busy_activity_tb,+period_ns=$(core_period_ns) +test=workload,$(power_dir)/workload.log)
	grep -q '^BENCH PASS' $(power_dir)/workload.log || { tail -n 20 $(power_dir)/workload.log; exit 1; }
	from=$$(awk '$$2 == "busy_from_ns" {print $$3}' $(power_dir)/workload.log); \
	to=$$(awk '$$2 == "busy_to_ns" {print $$3}' $(power_dir)/workload.log); \
	test -n "$$from" -a -n "$$to" || { echo "power: no busy window in $(power_dir)/workload.log"; exit 1; }; \
	$(call check_simulate_netlist,$(power_dir)/busy.f,busy_activity_tb,+period_ns=$(core_period_ns) +test=workload +activity_from_ns=$$from \
	  +activity_to_ns=$$to +activity_file=$(abspath $(power_dir))/busy.vcd,$(power_dir)/busy.log)
	grep -h '^FIGURE busy\|^BENCH' $(power_dir)/workload.log
	grep -h '^FIGURE activity' $(power_dir)/busy.log
	printf '%s\n' +incdir+tests/netlist $(power_idle_files) > $(power_dir)/idle.f
	$(call check_simulate_netlist,$(power_dir)/idle.f,idle_activity_tb,+period_ns=$(core_period_ns) +idle_cycles=$(idle_cycles) \
	  +activity_file=$(abspath $(power_dir))/idle.vcd,$(power_dir)/idle.log)
	grep -h '^FIGURE idle\|^IDLE' $(power_dir)/idle.log
	$(call power_report,busy,$(power_dir)/busy.vcd,busy_activity_tb/bench/dut,$(power_dir)) \
	  || { grep -h '^FIGURE\|rror' $(power_dir)/power_busy.out; exit 1; }
	$(call power_report,idle,$(power_dir)/idle.vcd,idle_activity_tb/dut,$(power_dir)) \
	  || { grep -h '^FIGURE\|rror' $(power_dir)/power_idle.out; exit 1; }
	grep -h '^FIGURE\|^power:' $(power_dir)/power_busy.out $(power_dir)/power_idle.out
	cat $(power_dir)/busy_macros.txt
	mkdir -p $(power_dir)/bad_scope
	! $(call power_report,busy,$(power_dir)/busy.vcd,busy_activity_tb/bench,$(power_dir)/bad_scope)
	grep -h '^FIGURE power_busy_annotated_pct.*FAIL' $(power_dir)/bad_scope/power_busy.out

# clock gates
# The RTL checks bind a probe beside every clock_gate instance, and the netlist
# checks trace each gate cell's output to its flops. Each check then runs once
# on a damaged copy or with a forced pin, which it must reject.
gates_dir := $(checks_dir)/gates
gate_sources := tests/gates/gate_check_pkg.sv tests/gates/gate_probe.sv
gate_rtl_dir := $(patsubst %/,%,$(dir $(firstword $(check_rtl))))
gate_hold_netlist ?= $(netlist)
gate_ungated_file ?= cand_lane.sv
gate_reset_file ?= refine_ctrl.sv
bist_cycles ?= 2564

check-gating: check-gate-hold check-gate-reset check-bist-rtl check-bist-gates check-scan-gates check-gate-idle

# the probes are written again whenever the RTL or netlist they come from changes
$(gates_dir)/rtl/inputs.sha: FORCE
	$(call stamp,$(check_rtl) tests/gates/rtl_banks.tcl)

$(gates_dir)/rtl/probes.sv: $(gates_dir)/rtl/inputs.sha
	tclsh tests/gates/rtl_banks.tcl $@ $(check_rtl) > $(gates_dir)/rtl/banks.txt || { rm -f $@; cat $(gates_dir)/rtl/banks.txt; exit 1; }
	tail -n 1 $(gates_dir)/rtl/banks.txt

$(gates_dir)/synth/inputs.sha: $(gate_hold_netlist) FORCE
	$(call stamp,$(gate_hold_netlist) tests/gates/netlist_gates.tcl)

$(gates_dir)/final/inputs.sha: $(check_flow)/final.v FORCE
	$(call stamp,$(check_flow)/final.v tests/gates/netlist_gates.tcl)

$(gates_dir)/synth/gates.txt: $(gates_dir)/synth/inputs.sha
	tclsh tests/gates/netlist_gates.tcl $(gate_hold_netlist) $(dir $@) || { rm -f $@; exit 1; }

$(gates_dir)/final/gates.txt: $(gates_dir)/final/inputs.sha
	tclsh tests/gates/netlist_gates.tcl $(check_flow)/final.v $(dir $@) || { rm -f $@; exit 1; }

# hold of every gate under traffic, on the RTL and the synthesized netlist
check-gate-hold: $(check_cells) $(gates_dir)/rtl/probes.sv $(gates_dir)/synth/gates.txt
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_rtl) $(gate_sources) \
	  $(gates_dir)/rtl/probes.sv tests/gates/gate_traffic_tb.sv > $(gates_dir)/hold_rtl.f
	$(call check_simulate,$(gates_dir)/hold_rtl.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=traffic +idcode=$(idcode),$(gates_dir)/hold_rtl.log)
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gate_hold_netlist) $(gate_sources) \
	  $(gates_dir)/synth/gate_probes.sv tests/gates/gate_traffic_tb.sv > $(gates_dir)/hold_netlist.f
	$(call check_simulate_netlist,$(gates_dir)/hold_netlist.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=traffic +idcode=$(idcode),$(gates_dir)/hold_netlist.log)
	tclsh tests/cases/gate_mutants.tcl ungated $(gate_ungated_file) $(gate_rtl_dir) $(gates_dir)/ungated
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gates_dir)/ungated/*.sv $(gate_sources) \
	  $(gates_dir)/rtl/probes.sv tests/gates/gate_traffic_tb.sv > $(gates_dir)/hold_ungated.f
	! $(call check_simulate,$(gates_dir)/hold_ungated.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=traffic +idcode=$(idcode),$(gates_dir)/hold_ungated.log)
	grep -m 1 'changed with the gate closed' $(gates_dir)/hold_ungated.log
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gate_hold_netlist) $(gate_sources) \
	  $(gates_dir)/synth/gate_probes.sv $(gates_dir)/synth/gate_stuck_open.sv tests/gates/gate_traffic_tb.sv \
	  > $(gates_dir)/hold_stuck.f
	! $(call check_simulate_netlist,$(gates_dir)/hold_stuck.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=traffic +idcode=$(idcode),$(gates_dir)/hold_stuck.log)
	grep -m 1 'rose with the latched enable low' $(gates_dir)/hold_stuck.log
	grep -h '^gates \|^GATE NEVER\|^GATES' $(gates_dir)/hold_rtl.log $(gates_dir)/hold_netlist.log

# a reset of each domain alone reaches the gated banks, on the RTL
check-gate-reset: $(check_cells) $(gates_dir)/rtl/probes.sv
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_rtl) $(gate_sources) \
	  $(gates_dir)/rtl/probes.sv tests/gates/gate_traffic_tb.sv > $(gates_dir)/reset_rtl.f
	$(call check_simulate,$(gates_dir)/reset_rtl.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=resets +idcode=$(idcode),$(gates_dir)/reset_rtl.log)
	tclsh tests/cases/gate_mutants.tcl no_reset $(gate_reset_file) $(gate_rtl_dir) $(gates_dir)/no_reset
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gates_dir)/no_reset/*.sv $(gate_sources) \
	  $(gates_dir)/rtl/probes.sv tests/gates/gate_traffic_tb.sv > $(gates_dir)/reset_mutant.f
	! $(call check_simulate,$(gates_dir)/reset_mutant.f,gate_traffic_tb,+period_ns=$(core_period_ns) +test=resets +idcode=$(idcode),$(gates_dir)/reset_mutant.log)
	grep -m 1 'closed in a reset cycle' $(gates_dir)/reset_mutant.log
	grep -h '^gate reset\|^GATE RESET\|^GATES' $(gates_dir)/reset_rtl.log

# BIST through the TAP on the RTL, with and without a faulty macro, and with
# the gates of mbist held open, which fails good macros
check-bist-rtl: $(check_cells) $(check_rtl)
	mkdir -p $(gates_dir)
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_rtl) tests/netlist/mbist_tb.sv > $(gates_dir)/bist_rtl.f
	$(call check_simulate,$(gates_dir)/bist_rtl.f,mbist_tb,+period_ns=$(core_period_ns),$(gates_dir)/bist_rtl.log)
	printf '%s\n' +incdir+tests/netlist $(check_cells) tests/cases/faulty_macros.v $(check_rtl) tests/netlist/mbist_tb.sv \
	  > $(gates_dir)/bist_rtl_fault.f
	$(call check_simulate,$(gates_dir)/bist_rtl_fault.f,mbist_tb,+period_ns=$(core_period_ns) +faulty_macro=$(bist_fault) \
	  +expect_fail=$(bist_fault_mask),$(gates_dir)/bist_rtl_fault.log)
	grep 'MBIST PASS: .* in $(bist_cycles) core cycles' $(gates_dir)/bist_rtl.log
	grep 'MBIST PASS: .* in $(bist_cycles) core cycles' $(gates_dir)/bist_rtl_fault.log
	tclsh tests/cases/gate_mutants.tcl open mbist.sv $(gate_rtl_dir) $(gates_dir)/bist_open
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gates_dir)/bist_open/*.sv tests/netlist/mbist_tb.sv \
	  > $(gates_dir)/bist_rtl_open.f
	! $(call check_simulate,$(gates_dir)/bist_rtl_open.f,mbist_tb,+period_ns=$(core_period_ns),$(gates_dir)/bist_rtl_open.log)
	grep -m 1 'mbist: fail bits' $(gates_dir)/bist_rtl_open.log

# the same on the final netlist: check-bist's runs give the exact count, and
# the gates of mbist forced open must fail
check-bist-gates: check-bist $(gates_dir)/final/gates.txt
	grep 'MBIST PASS: .* in $(bist_cycles) core cycles' $(checks_dir)/bist.log
	grep 'MBIST PASS: .* in $(bist_cycles) core cycles' $(checks_dir)/bist_fault.log
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_flow)/final.v tests/netlist/mbist_tb.sv \
	  $(gates_dir)/final/gate_bist_open.sv > $(gates_dir)/bist_open.f
	! $(call check_simulate_netlist,$(gates_dir)/bist_open.f,mbist_tb,+period_ns=$(core_period_ns),$(gates_dir)/bist_open.log)
	grep -m 1 'gates: ENA forced high' $(gates_dir)/bist_open.log
	grep -m 1 'mbist: fail bits' $(gates_dir)/bist_open.log

# scan shift of every chain with every gate enable low, so that scan_en alone
# opens the gates, then with one gate's scan enable cut
check-scan-gates: $(check_cells) $(scan_def) $(gates_dir)/final/gates.txt
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(check_flow)/final.v \
	  tests/netlist/scan_shift_tb.sv $(gates_dir)/final/gate_enable_low.sv > $(gates_dir)/scan.f
	$(call check_simulate_netlist,$(gates_dir)/scan.f,scan_shift_tb,+scan_def=$(scan_def),$(gates_dir)/scan.log)
	grep -m 1 'gates: ENA forced low' $(gates_dir)/scan.log
	tclsh tests/cases/gate_scan_cut.tcl $(check_flow)/final.v $(gates_dir)/final/gates.txt $(gates_dir)/scan_cut.v
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(gates_dir)/scan_cut.v \
	  tests/netlist/scan_shift_tb.sv $(gates_dir)/final/gate_enable_low.sv > $(gates_dir)/scan_cut.f
	! $(call check_simulate_netlist,$(gates_dir)/scan_cut.f,scan_shift_tb,+scan_def=$(scan_def),$(gates_dir)/scan_cut.log)
	grep -m 1 'SCAN SHIFT FAIL' $(gates_dir)/scan_cut.log
	grep -h '^chain\|^SCAN' $(gates_dir)/scan.log

# every clock gate's enable known through the idle window of make power, on
# the final netlist, and the check failing with one enable made unknown
check-gate-idle: $(check_cells) $(check_flow)/final.v $(gates_dir)/final/gates.txt
	mkdir -p $(gates_dir)/idle
	printf '%s\n' +incdir+tests/netlist $(power_idle_files) $(gates_dir)/final/gate_idle_known.sv > $(gates_dir)/idle/known.f
	$(call check_simulate_netlist,$(gates_dir)/idle/known.f,idle_activity_tb,+period_ns=$(core_period_ns) +idle_cycles=$(idle_cycles) \
	  +activity_file=$(abspath $(gates_dir))/idle/known.vcd,$(gates_dir)/idle/known.log)
	rm -f $(gates_dir)/idle/known.vcd
	grep -h '^IDLE PASS' $(gates_dir)/idle/known.log
	grep -h '^GATES IDLE PASS' $(gates_dir)/idle/known.log
	printf '%s\n' +incdir+tests/netlist $(power_idle_files) $(gates_dir)/final/gate_idle_known.sv \
	  $(gates_dir)/final/gate_idle_unknown.sv > $(gates_dir)/idle/unknown.f
	! $(call check_simulate_netlist,$(gates_dir)/idle/unknown.f,idle_activity_tb,+period_ns=$(core_period_ns) +idle_cycles=$(idle_cycles) \
	  +activity_file=$(abspath $(gates_dir))/idle/unknown.vcd,$(gates_dir)/idle/unknown.log)
	rm -f $(gates_dir)/idle/unknown.vcd
	grep -h '^GATES IDLE FAIL' $(gates_dir)/idle/unknown.log

# release 1.2: the ECO's testbench
# It runs on the synthesized ECO netlist for a few runs, then on release
# 1.1's RTL, where its IDCODE and limit checks must fail, and on the ECO's
# RTL with only five of the limit vectors, where the vectors run must report
# the cases it missed.
eco_bench_dir := $(eco_dir)/bench
eco_bench := $(eco_tb_dir)/me_job.sv $(eco_tb_dir)/me_ref_model.sv $(eco_tb_dir)/invermere_me_tb.sv

eco-bench: $(check_cells) $(eco_netlist)
	mkdir -p $(eco_bench_dir)
	printf '%s\n' $(check_cells) $(check_macros) $(eco_netlist) $(eco_bench) > $(eco_bench_dir)/netlist.f
	$(call check_simulate_netlist,$(eco_bench_dir)/netlist.f,invermere_me_tb,+test=vectors,$(eco_bench_dir)/vectors.log)
	$(call check_simulate_netlist,$(eco_bench_dir)/netlist.f,invermere_me_tb,+test=random +seed=2,$(eco_bench_dir)/random.log)
	$(call check_simulate_netlist,$(eco_bench_dir)/netlist.f,invermere_me_tb,+test=tap +faulty_macro=u_cur_0,$(eco_bench_dir)/tap.log)
	grep -h '^limits\|^BENCH' $(eco_bench_dir)/vectors.log $(eco_bench_dir)/random.log $(eco_bench_dir)/tap.log
	printf '%s\n' $(check_cells) $(check_macros) $(rtl) $(eco_bench) > $(eco_bench_dir)/release_1_1.f
	! $(call check_simulate,$(eco_bench_dir)/release_1_1.f,invermere_me_tb,+test=vectors,$(eco_bench_dir)/release_1_1_vectors.log)
	grep -m 1 'ERROR.*expected' $(eco_bench_dir)/release_1_1_vectors.log
	! $(call check_simulate,$(eco_bench_dir)/release_1_1.f,invermere_me_tb,+test=tap +faulty_macro=u_cur_0,$(eco_bench_dir)/release_1_1_tap.log)
	grep -m 1 'IDCODE after trst_n 14d45001' $(eco_bench_dir)/release_1_1_tap.log
	rm -rf $(eco_bench_dir)/short
	mkdir -p $(eco_bench_dir)/short/tests
	cp -r tests/cases tests/eco $(eco_bench_dir)/short/tests
	sed -i '$$s/.*/0005/' $(eco_bench_dir)/short/tests/eco/summary.hex
	printf '%s\n' $(abspath $(check_cells) $(check_macros)) $(abspath $(eco_rtl_dir))/*.sv $(abspath $(eco_bench)) \
	  > $(eco_bench_dir)/short/rtl.f
	! (cd $(eco_bench_dir)/short && $(call check_simulate,rtl.f,invermere_me_tb,+test=vectors,vectors.log))
	grep -m 1 'no job cut at limit 1' $(eco_bench_dir)/short/vectors.log

# continuous integration
$(flow_dir)/%.v: $(flow_dir)/%.odb
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(flow_dir)/$*_netlist.tcl
	$(call route_stage,$(flow_dir)/$*_netlist.tcl,$(flow_dir)/$*_netlist.log)

ci:
	mkdir -p $(ci_dir)
	signoff run signoff/invermere_me.toml --only lock,design,bench,coverage,mutants --out $(ci_dir)/bench
	$(MAKE) eco-sources grade-sources
	# the grade's RTL carries its own patch, so its bench runs beside the ECO's
	signoff run signoff/invermere_me_eco.toml --only lock,design,bench,coverage --out $(ci_dir)/eco_bench \
	  > $(ci_dir)/eco_bench.log 2>&1 & eco=$$!; \
	signoff run signoff/invermere_me_1200.toml --only lock,design,bench --out $(ci_dir)/grade_bench \
	  > $(ci_dir)/grade_bench.log 2>&1 & grade=$$!; \
	status=0; wait $$eco || status=1; wait $$grade || status=1; \
	tail -n 3 $(ci_dir)/eco_bench.log $(ci_dir)/grade_bench.log; exit $$status
	# revision B0 of both grades: the lock and the design description
	$(MAKE) $(b0_vars) rev-sources
	$(MAKE) $(grade_b0_vars) rev-sources
	signoff run signoff/invermere_me_b0.toml --only lock,design --out $(ci_dir)/b0_design \
	  > $(ci_dir)/b0_design.log 2>&1 & b0=$$!; \
	signoff run signoff/invermere_me_1200_b0.toml --only lock,design --out $(ci_dir)/grade_b0_design \
	  > $(ci_dir)/grade_b0_design.log 2>&1 & grade=$$!; \
	status=0; wait $$b0 || status=1; wait $$grade || status=1; \
	tail -n 3 $(ci_dir)/b0_design.log $(ci_dir)/grade_b0_design.log; exit $$status
	# revision B2 of both grades: the lock, the design description and the bench
	$(MAKE) $(b2_vars) rev-sources
	$(MAKE) $(grade_b2_vars) rev-sources
	signoff run signoff/invermere_me_b2.toml --only lock,design,bench --out $(ci_dir)/b2_bench \
	  > $(ci_dir)/b2_bench.log 2>&1 & b2=$$!; \
	signoff run signoff/invermere_me_1200_b2.toml --only lock,design,bench --out $(ci_dir)/grade_b2_bench \
	  > $(ci_dir)/grade_b2_bench.log 2>&1 & grade=$$!; \
	status=0; wait $$b2 || status=1; wait $$grade || status=1; \
	tail -n 3 $(ci_dir)/b2_bench.log $(ci_dir)/grade_b2_bench.log; exit $$status
	$(MAKE) $(flow_dir)/place_detail.v
	$(call check_stage,place_detail,$(ci_dir)/place_detail)
	$(call prove_equal,$(flow_dir)/place_detail.v,$(ci_dir)/equivalence,$(LANES))
	signoff run signoff/invermere_me.toml --early $(flow_dir)/place_detail.def --out $(ci_dir)/early
	CHECK_STAGE=place_detail $(call route_stage,flow/check_floorplan.tcl,$(ci_dir)/check_floorplan.log)

# equivalence with release 1.0
# Each unit that the gating changed is proved against its release 1.0 text,
# and a copy of the BIST unit with its address gate held open must be found
# unequal. The whole netlists are then proved against release 1.0.
release_rtl ?= f47858a
release_dir := $(build)/release_equivalence
release_fault_unit ?= mbist
release_fault_gate ?= u_gate_address.u_cell

equiv-release: $(netlist) $(flow_dir)/place_detail.v
	mkdir -p $(release_dir)
	$(call prove_units,$(release_rtl),$(release_dir)/units,$(LANES))
	status=0; EQUIV_UNITS=$(release_fault_unit) EQUIV_OPEN_GATE=$(release_fault_gate) \
	  $(call prove_units,$(release_rtl),$(release_dir)/fault,$(LANES)) > $(release_dir)/fault.log 2>&1 \
	  || status=$$?; cat $(release_dir)/fault.log; test $$status -eq 1
	grep -q '^$(release_fault_unit) *release *exit 1 ' $(release_dir)/fault.log
	EQUIV_REFERENCE=$(release_rtl) $(call prove_equal,$(netlist),$(release_dir)/synth,$(LANES))
	EQUIV_REFERENCE=$(release_rtl) $(call prove_equal,$(flow_dir)/place_detail.v,$(release_dir)/place_detail,$(LANES))

# release 1.2: the ECO's own checks
# The project's checks run again on the ECO's final database, with the ECO's
# RTL, bench, netlist and IDCODE, each into a folder of its own.
eco_idcode := 24D45001
eco_rtl = $(addprefix $(eco_rtl_dir)/,$(notdir $(rtl)))
eco_check_vars = check_flow=$(eco_flow_dir) views_dir=$(eco_dir)/views checks_dir=$(eco_dir)/checks \
  power_dir=$(eco_dir)/power check_rtl="$(eco_rtl)" gate_hold_netlist=$(eco_netlist) idcode=$(eco_idcode) \
  figures_sources=$(flow_dir)/power_sources.toml \
  power_busy_files="$(check_cells) $(check_macros) $(eco_flow_dir)/final.v $(eco_tb_dir)/me_job.sv \
    $(eco_tb_dir)/me_ref_model.sv $(eco_tb_dir)/invermere_me_tb.sv tests/power/busy_activity_tb.sv"

eco-checks: $(flow_dir)/power_sources.toml $(eco_netlist) eco-final eco-bench eco-equiv eco-lef
	$(MAKE) $(eco_check_vars) $(project_checks)
	CHECK_STAGE=final FLOW_OUT=$(abspath $(eco_flow_dir)) \
	  $(call route_stage,flow/check_floorplan.tcl,$(eco_flow_dir)/check_final.log)

# the ECO's final netlist is proved against the patched RTL, and must be found
# unequal to release 1.1's RTL (the IDCODE and the end test differ)
eco-equiv: $(eco_flow_dir)/final.v $(eco_netlist) $(netlist)
	$(call prove_equal,$(eco_flow_dir)/final.v,$(eco_dir)/equivalence,$(LANES),$(eco_rtl_dir),$(eco_synth_dir))
	status=0; $(call prove_equal,$(eco_flow_dir)/final.v,$(eco_dir)/equivalence_release_1_1,$(LANES),rtl,$(synth_dir)) \
	  > $(eco_dir)/equivalence_release_1_1.log 2>&1 || status=$$?; tail -n 5 $(eco_dir)/equivalence_release_1_1.log; \
	  test $$status -eq 1

# the ECO keeps release 1.1's abstract: same pins, layers and outline
eco-lef: $(views_lef)
	$(MAKE) $(eco_check_vars) $(eco_dir)/views/invermere_me.lef
	grep -v '^#\\|^ *DATE' $(views_lef) > $(eco_dir)/release_1_1.lef
	grep -v '^#\\|^ *DATE' $(eco_dir)/views/invermere_me.lef > $(eco_dir)/release_1_2.lef
	cmp $(eco_dir)/release_1_1.lef $(eco_dir)/release_1_2.lef && echo "eco-lef: the ECO's abstract equals release 1.1's"

# release 1.3: the 1.2 GHz grade
# The grade is release 1.2's function laid out anew at 833 ps: rtl/ with the
# ECO's patch and then the grade's own patch where there is one, its own
# constraint set and layout settings, and every build and check in
# build/grade_1200. The netlist benches and the power run take its period.
grade_dir := $(build)/grade_1200
grade_rtl_dir := $(grade_dir)/rtl
grade_tb_dir := $(grade_dir)/tb
grade_patches := eco/rtl.patch $(wildcard grade_1200/rtl.patch) $(wildcard eco/tb.patch)
grade_rtl = $(addprefix $(grade_rtl_dir)/,$(notdir $(rtl)))
grade_netlist := $(grade_dir)/synth/invermere_me.v
grade_flow_dir := $(grade_dir)/flow
# The grade's layout runs on a pinned number of threads, so that it repeats.
grade_threads ?= 6
grade_vars = FLOW_THREADS=$(grade_threads) pin_source_def=$(flow_dir)/floorplan.def synth_dir=$(grade_dir)/synth flow_dir=$(grade_flow_dir) sdc_dir=constraints/grade_1200 \
  grade_settings=flow/grade_1200.tcl rtl="$(grade_rtl)" synth_rtl_dir=$(grade_rtl_dir) \
  views_dir=$(grade_dir)/views checks_dir=$(grade_dir)/checks power_dir=$(grade_dir)/power \
  check_rtl="$(grade_rtl)" gate_hold_netlist=$(grade_netlist) idcode=$(eco_idcode) core_period_ns=0.833 \
  power_busy_files="$(check_cells) $(check_macros) $(grade_flow_dir)/final.v $(grade_tb_dir)/me_job.sv \
    $(grade_tb_dir)/me_ref_model.sv $(grade_tb_dir)/invermere_me_tb.sv tests/power/busy_activity_tb.sv"

$(grade_dir)/sources.sha: FORCE
	$(call stamp,$(rtl) $(tb_sources) $(grade_patches))

$(grade_dir)/sources: $(grade_dir)/sources.sha
	rm -rf $(grade_rtl_dir) $(grade_tb_dir)
	cp -r rtl $(grade_rtl_dir)
	cp -r tb $(grade_tb_dir)
	patch -p1 -F0 --no-backup-if-mismatch -d $(grade_rtl_dir) < eco/rtl.patch
	if [ -f grade_1200/rtl.patch ]; then patch -p1 -F0 --no-backup-if-mismatch -d $(grade_rtl_dir) < grade_1200/rtl.patch; fi
	if [ -f eco/tb.patch ]; then patch -p1 -F0 --no-backup-if-mismatch -d $(grade_tb_dir) < eco/tb.patch; fi
	touch $@

# one saved stage of the grade, such as grade-stage-route_global
grade-stage-%: $(grade_dir)/sources $(flow_dir)/floorplan.odb
	$(MAKE) $(grade_vars) $(grade_flow_dir)/$*.odb

grade-unit-paths: $(grade_dir)/sources
	$(MAKE) $(grade_vars) unit-paths

grade-clock-report: $(grade_dir)/sources
	$(MAKE) $(grade_vars) clock-report

.PHONY: grade-sources grade-synth grade-place grade-cts grade-route grade-final grade-unit-paths grade-clock-report grade-checks grade-equiv grade-lef
grade-sources: $(grade_dir)/sources

grade-synth grade-place grade-cts grade-route: grade-%: $(grade_dir)/sources $(flow_dir)/floorplan.odb
	$(MAKE) $(grade_vars) $*

grade-final: $(grade_dir)/sources $(flow_dir)/floorplan.odb
	$(MAKE) $(grade_vars) final $(grade_flow_dir)/scan_chains.txt

# the grade's own checks, on its final database at its own clock
grade-checks: grade-final grade-equiv
	$(MAKE) $(grade_vars) $(project_checks)
	CHECK_STAGE=final FLOW_OUT=$(abspath $(grade_flow_dir)) FLOW_GRADE_SETTINGS=$(abspath flow/grade_1200.tcl) \
	  FLOW_SDC=$(abspath constraints/grade_1200/func.sdc) \
	  $(call route_stage,flow/check_floorplan.tcl,$(grade_flow_dir)/check_final.log)

# the grade's final netlist is proved against its own RTL
grade-equiv: grade-final
	$(call prove_equal,$(grade_flow_dir)/final.v,$(grade_dir)/equivalence,$(LANES),$(grade_rtl_dir),$(grade_dir)/synth)

# the grade is a drop-in: its abstract equals release 1.2's byte for byte
grade-lef: eco-lef
	$(MAKE) $(grade_vars) $(grade_dir)/views/invermere_me.lef
	cmp $(eco_dir)/views/invermere_me.lef $(grade_dir)/views/invermere_me.lef \
	  && echo "grade-lef: the grade's abstract equals release 1.2's byte for byte"

# release 1.4: revision B0 of both grades
# Each revision is an ECO on a signed-off routed database: b0 on release
# 1.2's, grade_b0 on the 1.2 GHz grade's. Its RTL is the start's RTL with
# b0/rtl.patch applied last, which adds the spare groups and the IDCODE
# version cells. Sources, synthesis, layout and checks go to the revision's
# own build folder. The rules below run with one revision's variables, which
# the targets b0-* and grade-b0-* pass to a make of their own.
rev_name ?= b0
rev_dir ?= $(build)/b0
rev_patches ?= eco/rtl.patch b0/rtl.patch
rev_start ?= $(eco_flow_dir)
rev_start_stamp ?= $(eco_flow_dir)/eco_final.sha
rev_groups := b0/spare_groups.txt
rev_rtl_added ?= spare_group.sv version_bit_low.sv version_bit_high.sv
rev_rtl_files = $(notdir $(rtl)) $(rev_rtl_added)
rev_tb_patches ?= eco/tb.patch
rev_idcode ?= $(eco_idcode)
# the layout stages: the revision's change, routing, repair and the final stage
rev_change ?= flow/revision_b0.tcl
rev_route ?= flow/eco_route.tcl
rev_repair ?= flow/revision_repair.tcl
rev_final ?= flow/eco_final.tcl
rev_rtl = $(addprefix $(rev_dir)/rtl/,$(rev_rtl_files))
rev_netlist = $(rev_dir)/synth/invermere_me.v
rev_flow = $(rev_dir)/flow
rev_stage_includes = flow/settings.tcl flow/scan_trace.tcl flow/eco_common.tcl $(grade_settings)
rev_env = FLOW_OUT=$(abspath $(rev_flow)) REVISION_START_FLOW=$(abspath $(rev_start)) \
  ECO_NETLIST=$(abspath $(rev_netlist)) REVISION_GROUPS=$(abspath $(rev_groups))

$(rev_dir)/sources.sha: FORCE
	$(call stamp,$(rtl) $(tb_sources) $(rev_patches) $(rev_tb_patches))

$(rev_dir)/sources: $(rev_dir)/sources.sha
	rm -rf $(rev_dir)/rtl $(rev_dir)/tb
	cp -r rtl $(rev_dir)/rtl
	cp -r tb $(rev_dir)/tb
	for patch in $(rev_patches); do patch -p1 -F0 --no-backup-if-mismatch -d $(rev_dir)/rtl < $$patch || exit 1; done
	for patch in $(rev_tb_patches); do patch -p1 -F0 --no-backup-if-mismatch -d $(rev_dir)/tb < $$patch || exit 1; done
	touch $@

$(rev_dir)/synth/inputs.sha: $(rev_dir)/sources FORCE
	$(call stamp,$(rev_dir)/sources.sha $(constraints) tools/synth.tcl,LANES=$(LANES))

$(rev_netlist): $(rev_dir)/synth/inputs.sha
	$(call synthesize,$(rev_dir)/synth,$(LANES),$(sdc_dir)/func.sdc,$(rev_dir)/rtl)

# The first stage adds the revision's cells and saves its database under
# the name of release 1.2's first ECO stage, so that release 1.2's routing
# and final stages run on it unchanged. Repair is release 1.2's stage with
# the nets that it unwires routed again.
$(rev_flow)/functional_eco.sha: $(rev_start_stamp) $(rev_dir)/synth/inputs.sha FORCE
	$(call stamp,$(rev_change) $(rev_stage_includes) $(rev_groups) $(constraints) $(filter %.sha,$^))
$(rev_flow)/eco_route.sha: $(rev_flow)/functional_eco.sha FORCE
	$(call stamp,$(rev_route) $(rev_stage_includes) $(constraints) $(filter %.sha,$^))
$(rev_flow)/eco_repair.sha: $(rev_flow)/eco_route.sha FORCE
	$(call stamp,$(rev_repair) $(rev_stage_includes) $(constraints) $(filter %.sha,$^))
$(rev_flow)/eco_final.sha: $(rev_flow)/eco_repair.sha FORCE
	$(call stamp,$(rev_final) $(rev_stage_includes) $(constraints) $(filter %.sha,$^))

$(rev_flow)/functional_eco.odb: $(rev_flow)/functional_eco.sha | $(rev_start)/final.odb $(rev_netlist)
	$(rev_env) $(call route_stage,$(rev_change),$(rev_flow)/$(basename $(notdir $(rev_change))).log)
$(rev_flow)/eco_route.odb: $(rev_flow)/eco_route.sha | $(rev_flow)/functional_eco.odb
	$(rev_env) $(call route_stage,$(rev_route),$(rev_flow)/eco_route.log)
$(rev_flow)/eco_repair.odb: $(rev_flow)/eco_repair.sha | $(rev_flow)/eco_route.odb
	$(rev_env) $(call route_stage,$(rev_repair),$(rev_flow)/eco_repair.log)
$(rev_flow)/final.odb: $(rev_flow)/eco_final.sha | $(rev_flow)/eco_repair.odb
	$(rev_env) $(call route_stage,$(rev_final),$(rev_flow)/eco_final.log)
$(rev_flow)/final.def $(rev_flow)/final.v: $(rev_flow)/final.odb ;

.PHONY: rev-sources rev-synth rev-final rev-checks rev-equiv rev-two-step-equiv rev-lef rev-spares
rev-sources: $(rev_dir)/sources
rev-synth: $(rev_netlist)
rev-final: $(rev_dir)/sources $(rev_flow)/final.odb
	$(MAKE) $(rev_check_vars) $(rev_flow)/invermere_me.gds $(rev_flow)/scan_chains.txt

# the revision's checks, on its final database at its own clock
rev_check_vars = check_flow=$(rev_flow) views_dir=$(rev_dir)/views checks_dir=$(rev_dir)/checks \
  power_dir=$(rev_dir)/power check_rtl="$(rev_rtl)" gate_hold_netlist=$(rev_netlist) idcode=$(rev_idcode) \
  power_busy_files="$(check_cells) $(check_macros) $(rev_flow)/final.v $(rev_dir)/tb/me_job.sv \
    $(rev_dir)/tb/me_ref_model.sv $(rev_dir)/tb/invermere_me_tb.sv tests/power/busy_activity_tb.sv"

rev_spare_check ?= rev-spares
rev_equiv_check ?= rev-equiv
rev-checks: $(check_cells) rev-final $(rev_equiv_check) $(rev_spare_check)
	$(MAKE) $(rev_check_vars) $(project_checks)
	CHECK_STAGE=final FLOW_OUT=$(abspath $(rev_flow)) \
	  $(call route_stage,flow/check_floorplan.tcl,$(rev_flow)/check_final.log)

# the final netlist is proved against the revision's RTL
rev-equiv: rev-final
	$(call prove_equal,$(rev_flow)/final.v,$(rev_dir)/equivalence,$(LANES),$(rev_dir)/rtl,$(rev_dir)/synth)

# A metal-only revision keeps its start's gates, which the stages of the
# revision's own synthesis do not match, so its proof takes two steps: the
# synthesized netlist against the revision's RTL, and the final netlist
# against that synthesized netlist.
rev-two-step-equiv: rev-final
	$(call prove_equal,$(rev_netlist),$(rev_dir)/equivalence_synth,$(LANES),$(rev_dir)/rtl,$(rev_dir)/synth)
	$(call prove_netlists,$(rev_flow)/final.v,$(rev_netlist),$(rev_dir)/equivalence)

# the spare groups of the final database, and the hand-off list of them
rev-spares: rev-final
	mkdir -p $(rev_dir)/views
	FLOW_OUT=$(abspath $(rev_flow)) SPARE_LIST=$(abspath $(rev_dir)/views/spare_cells.txt) \
	  $(call route_stage,flow/check_spares.tcl,$(rev_flow)/check_spares.log) > $(rev_flow)/check_spares.out 2>&1 \
	  || { grep -h '^check_spares\|^FAIL\|rror' $(rev_flow)/check_spares.out; exit 1; }
	grep -h '^check_spares\|^PASS\|^FAIL' $(rev_flow)/check_spares.out

# metal-only trial on a copy of the revision's final database
# Version bit 28 moves to its tie-high cell and one spare flop joins the
# shortest chain. The copy must keep the base layers, shift through every
# chain, read the version 3 through the TAP, and fail the spare checks.
rev_config ?= invermere_me_b0
rev_trial = $(rev_dir)/metal_trial
trial_idcode := 34D45001
rev-metal-trial: $(check_cells) rev-final
	mkdir -p $(rev_trial)
	FLOW_OUT=$(abspath $(rev_trial)) TRIAL_START_FLOW=$(abspath $(rev_flow)) \
	  $(call route_stage,flow/metal_trial.tcl,$(rev_trial)/metal_trial.log) > $(rev_trial)/metal_trial.out 2>&1 \
	  || { tail -n 20 $(rev_trial)/metal_trial.out; exit 1; }
	grep -h '^metal_trial' $(rev_trial)/metal_trial.out
	signoff run signoff/$(rev_config)_metal.toml --only frozen --out $(rev_trial)/frozen > $(rev_trial)/frozen.log 2>&1 \
	  || { tail -n 20 $(rev_trial)/frozen.log; exit 1; }
	tail -n 3 $(rev_trial)/frozen.log
	$(MAKE) $(rev_check_vars) check_flow=$(rev_trial) checks_dir=$(rev_trial)/checks check-scan
	printf '%s\n' +incdir+tests/netlist $(check_cells) $(check_macros) $(rev_trial)/final.v \
	  tests/netlist/reset_x_tb.sv > $(rev_trial)/checks/reset_netlist.f
	$(call check_simulate_netlist,$(rev_trial)/checks/reset_netlist.f,reset_x_tb,+period_ns=$(core_period_ns) +reset_cycles=$(reset_cycles) \
	  +idcode=$(trial_idcode),$(rev_trial)/checks/reset_netlist.log)
	grep -h '^RESET' $(rev_trial)/checks/reset_netlist.log
	! FLOW_OUT=$(abspath $(rev_trial)) $(call route_stage,flow/check_spares.tcl,$(rev_trial)/check_spares.log) \
	  > $(rev_trial)/check_spares.out 2>&1
	grep -h '^FAIL' $(rev_trial)/check_spares.out

# the revisions' variables
b0_vars = rev_name=b0 rev_config=invermere_me_b0 rev_dir=$(build)/b0 rev_start=$(eco_flow_dir) rev_start_stamp=$(eco_flow_dir)/eco_final.sha \
  rev_patches="eco/rtl.patch b0/rtl.patch" figures_sources=$(flow_dir)/power_sources.toml
grade_b0_vars = FLOW_THREADS=$(grade_threads) rev_name=grade_b0 rev_config=invermere_me_1200_b0 rev_dir=$(build)/grade_1200_b0 rev_start=$(grade_flow_dir) \
  rev_start_stamp=$(grade_flow_dir)/final.sha rev_patches="eco/rtl.patch grade_1200/rtl.patch b0/rtl.patch" \
  sdc_dir=constraints/grade_1200 grade_settings=flow/grade_1200.tcl core_period_ns=0.833 \
  figures_sources=$(grade_flow_dir)/power_sources.toml

# revision B1: metal-only repair of each grade's revision B0 with its spare cells
# The change, its detailed routing, a timing check in place of repair, and
# the final stage run as a revision's four stages on B0's final database.
# No cell is added, removed, moved or resized.
b1_stages = rev_change=flow/revision_b1.tcl rev_route=flow/eco_route.tcl rev_repair=flow/revision_timing.tcl \
  rev_final=flow/revision_final.tcl
b1_vars = rev_name=b1 rev_config=invermere_me_b1 rev_dir=$(build)/b1 rev_start=$(build)/b0/flow rev_start_stamp=$(build)/b0/flow/eco_final.sha \
  rev_patches="eco/rtl.patch b0/rtl.patch b1/rtl.patch" rev_tb_patches="eco/tb.patch b1/tb.patch" \
  rev_rtl_added="spare_group.sv spare_group_sync.sv version_bit_low.sv version_bit_high.sv" \
  figures_sources=$(flow_dir)/power_sources.toml $(b1_stages)
grade_b1_vars = FLOW_THREADS=$(grade_threads) rev_name=grade_b1 rev_config=invermere_me_1200_b1 rev_dir=$(build)/grade_1200_b1 \
  rev_start=$(build)/grade_1200_b0/flow rev_start_stamp=$(build)/grade_1200_b0/flow/eco_final.sha \
  rev_patches="eco/rtl.patch grade_1200/rtl.patch b0/rtl.patch b1/rtl.patch" rev_tb_patches="eco/tb.patch b1/tb.patch" \
  rev_rtl_added="spare_group.sv spare_group_sync.sv version_bit_low.sv version_bit_high.sv" \
  sdc_dir=constraints/grade_1200 grade_settings=flow/grade_1200.tcl core_period_ns=0.833 \
  figures_sources=$(grade_flow_dir)/power_sources.toml $(b1_stages)

# revision B2: metal-only change of each grade's revision B1, in the same
# four stages with a change of its own
b2_stages = rev_change=flow/revision_b2.tcl rev_route=flow/eco_route.tcl rev_repair=flow/revision_timing.tcl \
  rev_final=flow/revision_final.tcl
b2_rtl_added = spare_group.sv spare_group_sync.sv spare_group_flops.sv version_bit_low.sv version_bit_high.sv
b2_vars = rev_name=b2 rev_config=invermere_me_b2 rev_dir=$(build)/b2 rev_start=$(build)/b1/flow rev_start_stamp=$(build)/b1/flow/eco_final.sha \
  rev_patches="eco/rtl.patch b0/rtl.patch b1/rtl.patch b2/rtl.patch" rev_tb_patches="eco/tb.patch b1/tb.patch b2/tb.patch" \
  rev_rtl_added="$(b2_rtl_added)" figures_sources=$(flow_dir)/power_sources.toml $(b2_stages)
grade_b2_vars = FLOW_THREADS=$(grade_threads) rev_name=grade_b2 rev_config=invermere_me_1200_b2 rev_dir=$(build)/grade_1200_b2 \
  rev_start=$(build)/grade_1200_b1/flow rev_start_stamp=$(build)/grade_1200_b1/flow/eco_final.sha \
  rev_patches="eco/rtl.patch grade_1200/rtl.patch b0/rtl.patch b1/rtl.patch b2/rtl.patch" rev_tb_patches="eco/tb.patch b1/tb.patch b2/tb.patch" \
  rev_rtl_added="$(b2_rtl_added)" sdc_dir=constraints/grade_1200 grade_settings=flow/grade_1200.tcl core_period_ns=0.833 \
  figures_sources=$(grade_flow_dir)/power_sources.toml $(b2_stages)

.PHONY: b2-sources b2-synth b2-final b2-equiv b2-spares grade-b2-sources grade-b2-synth grade-b2-final grade-b2-equiv grade-b2-spares
b2-sources:
	$(MAKE) $(b2_vars) rev-sources
b2-synth:
	$(MAKE) $(b2_vars) rev-synth
b2-final: b1-final
	$(MAKE) $(b2_vars) rev-final
b2-equiv: b2-final
	$(MAKE) $(b2_vars) rev-two-step-equiv
b2-spares: b2-final
	$(MAKE) $(b2_vars) spare_version=4 rev-used-spares
grade-b2-sources:
	$(MAKE) $(grade_b2_vars) rev-sources
grade-b2-synth:
	$(MAKE) $(grade_b2_vars) rev-synth
grade-b2-final: grade-b1-final
	$(MAKE) $(grade_b2_vars) rev-final
grade-b2-equiv: grade-b2-final
	$(MAKE) $(grade_b2_vars) rev-two-step-equiv
grade-b2-spares: grade-b2-final
	$(MAKE) $(grade_b2_vars) spare_version=4 rev-used-spares

# The spare check of a B1 or B2 database takes the cells that the change uses
# from its first stage's list, and every other spare cell must still be intact.
spare_version ?= 3
.PHONY: rev-used-spares
rev-used-spares: rev-final
	mkdir -p $(rev_dir)/views
	FLOW_OUT=$(abspath $(rev_flow)) SPARE_LIST=$(abspath $(rev_dir)/views/spare_cells.txt) \
	  SPARE_USED=$(abspath $(rev_flow)/spare_use.txt) SPARE_VERSION=$(spare_version) \
	  $(call route_stage,flow/check_spares.tcl,$(rev_flow)/check_spares.log) > $(rev_flow)/check_spares.out 2>&1 \
	  || { grep -h '^check_spares\|^FAIL\|rror' $(rev_flow)/check_spares.out; exit 1; }
	grep -h '^check_spares\|^PASS\|^FAIL' $(rev_flow)/check_spares.out

.PHONY: b1-sources b1-synth b1-final b1-equiv b1-spares grade-b1-sources grade-b1-synth grade-b1-final grade-b1-equiv grade-b1-spares
b1-sources:
	$(MAKE) $(b1_vars) rev-sources
b1-synth:
	$(MAKE) $(b1_vars) rev-synth
b1-final: b0-final
	$(MAKE) $(b1_vars) rev-final
b1-equiv: b1-final
	$(MAKE) $(b1_vars) rev-two-step-equiv
b1-spares: b1-final
	$(MAKE) $(b1_vars) rev-used-spares
grade-b1-sources:
	$(MAKE) $(grade_b1_vars) rev-sources
grade-b1-synth:
	$(MAKE) $(grade_b1_vars) rev-synth
grade-b1-final: grade-b0-final
	$(MAKE) $(grade_b1_vars) rev-final
grade-b1-equiv: grade-b1-final
	$(MAKE) $(grade_b1_vars) rev-two-step-equiv
grade-b1-spares: grade-b1-final
	$(MAKE) $(grade_b1_vars) rev-used-spares

.PHONY: b0-synth b0-final b0-checks b0-spares grade-b0-spares b0-metal-trial grade-b0-synth grade-b0-final grade-b0-checks grade-b0-metal-trial b0-lef
b0-synth: eco-final
	$(MAKE) $(b0_vars) rev-synth
b0-final: eco-final
	$(MAKE) $(b0_vars) rev-final
b0-checks: b0-final $(flow_dir)/power_sources.toml
	$(MAKE) $(b0_vars) rev-checks
b0-metal-trial: b0-final
	$(MAKE) $(b0_vars) rev-metal-trial
grade-b0-metal-trial: grade-b0-final
	$(MAKE) $(grade_b0_vars) rev-metal-trial
b0-spares: b0-final
	$(MAKE) $(b0_vars) rev-spares
grade-b0-spares: grade-b0-final
	$(MAKE) $(grade_b0_vars) rev-spares
grade-b0-synth: grade-sources
	$(MAKE) $(grade_b0_vars) rev-synth
grade-b0-final: grade-final
	$(MAKE) $(grade_b0_vars) rev-final
grade-b0-checks: grade-b0-final
	$(MAKE) $(grade_vars) $(grade_flow_dir)/power_sources.toml
	$(MAKE) $(grade_b0_vars) rev-checks

# revision B1's checks: the project's checks at the IDCODE 0x34D45001, the
# spare check with the cells that the change uses, and the bench's read
# under rst_n
b1_idcode := 34D45001
b1_check_vars = rev_spare_check=rev-used-spares rev_equiv_check=rev-two-step-equiv rev_idcode=$(b1_idcode)

.PHONY: b1-checks grade-b1-checks b1-bench b1-lef
b1-checks: b1-final $(flow_dir)/power_sources.toml b1-bench
	$(MAKE) $(b1_vars) $(b1_check_vars) rev-checks
grade-b1-checks: grade-b1-final
	$(MAKE) $(grade_vars) $(grade_flow_dir)/power_sources.toml
	$(MAKE) $(grade_b1_vars) $(b1_check_vars) rev-checks

# The bench's read of MBIST_STATUS under rst_n passes on B1's RTL of both
# grades and on its synthesized netlist, and fails on revision B0's RTL.
b1_bench_dir := $(build)/b1/bench
b1_bench = $(1)/tb/me_job.sv $(1)/tb/me_ref_model.sv $(1)/tb/invermere_me_tb.sv
b1-bench: $(check_cells)
	$(MAKE) $(b1_vars) rev-synth
	$(MAKE) $(grade_b1_vars) rev-sources
	$(MAKE) $(b0_vars) rev-sources
	$(MAKE) $(grade_b0_vars) rev-sources
	mkdir -p $(b1_bench_dir)
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b1/rtl/*.sv $(call b1_bench,$(build)/b1) > $(b1_bench_dir)/rtl.f
	$(call check_simulate,$(b1_bench_dir)/rtl.f,invermere_me_tb,+test=bist_reset,$(b1_bench_dir)/rtl.log)
	$(call check_simulate,$(b1_bench_dir)/rtl.f,invermere_me_tb,+test=bist_reset +faulty_macro=u_win_l1_b2,$(b1_bench_dir)/rtl_faulty.log)
	printf '%s\n' $(check_cells) $(check_macros) $(build)/grade_1200_b1/rtl/*.sv $(call b1_bench,$(build)/grade_1200_b1) \
	  > $(b1_bench_dir)/grade_rtl.f
	$(call check_simulate,$(b1_bench_dir)/grade_rtl.f,invermere_me_tb,+test=bist_reset +faulty_macro=u_win_l1_b2 \
	  +period_ns=0.833,$(b1_bench_dir)/grade_rtl.log)
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b1/synth/invermere_me.v $(call b1_bench,$(build)/b1) > $(b1_bench_dir)/netlist.f
	$(call check_simulate_netlist,$(b1_bench_dir)/netlist.f,invermere_me_tb,+test=bist_reset,$(b1_bench_dir)/netlist.log)
	grep -h '^reads under\|^BENCH' $(b1_bench_dir)/rtl.log $(b1_bench_dir)/rtl_faulty.log $(b1_bench_dir)/grade_rtl.log \
	  $(b1_bench_dir)/netlist.log
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b0/rtl/*.sv $(call b1_bench,$(build)/b1) > $(b1_bench_dir)/release_1_4.f
	! $(call check_simulate,$(b1_bench_dir)/release_1_4.f,invermere_me_tb,+test=bist_reset,$(b1_bench_dir)/release_1_4.log)
	grep -m 1 'MBIST_STATUS 0001000 after rst_n' $(b1_bench_dir)/release_1_4.log
	printf '%s\n' $(check_cells) $(check_macros) $(build)/grade_1200_b0/rtl/*.sv $(call b1_bench,$(build)/b1) \
	  > $(b1_bench_dir)/grade_release_1_4.f
	! $(call check_simulate,$(b1_bench_dir)/grade_release_1_4.f,invermere_me_tb,+test=bist_reset +period_ns=0.833,$(b1_bench_dir)/grade_release_1_4.log)
	grep -m 1 'MBIST_STATUS 0001000 after rst_n' $(b1_bench_dir)/grade_release_1_4.log
	echo "b1-bench: the read under rst_n passes on revision B1 and fails on revision B0 in both grades"

# revision B2's checks: the project's checks at the IDCODE 0x44D45001, the
# spare check with the cells that B1 and B2 use, and the bench's two BIST
# status runs
b2_idcode := 44D45001
b2_check_vars = rev_spare_check=rev-used-spares spare_version=4 rev_equiv_check=rev-two-step-equiv rev_idcode=$(b2_idcode)

.PHONY: b2-checks grade-b2-checks b2-bench b2-lef
b2-checks: b2-final $(flow_dir)/power_sources.toml b2-bench
	$(MAKE) $(b2_vars) $(b2_check_vars) rev-checks
grade-b2-checks: grade-b2-final
	$(MAKE) $(grade_vars) $(grade_flow_dir)/power_sources.toml
	$(MAKE) $(grade_b2_vars) $(b2_check_vars) rev-checks

# The bench's two BIST status runs, the read across the end of a run under
# rst_n and the TAP reset after a request, pass on B2's RTL of both grades
# and on its synthesized netlist, and fail on release 1.5's RTL (B1).
b2_bench_dir := $(build)/b2/bench
b2_tests := bist_end_reset bist_request_trst
b2-bench: $(check_cells)
	$(MAKE) $(b2_vars) rev-synth
	$(MAKE) $(grade_b2_vars) rev-sources
	$(MAKE) $(b1_vars) rev-sources
	$(MAKE) $(grade_b1_vars) rev-sources
	mkdir -p $(b2_bench_dir)
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b2/rtl/*.sv $(call b1_bench,$(build)/b2) > $(b2_bench_dir)/rtl.f
	printf '%s\n' $(check_cells) $(check_macros) $(build)/grade_1200_b2/rtl/*.sv $(call b1_bench,$(build)/grade_1200_b2) \
	  > $(b2_bench_dir)/grade_rtl.f
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b2/synth/invermere_me.v $(call b1_bench,$(build)/b2) > $(b2_bench_dir)/netlist.f
	printf '%s\n' $(check_cells) $(check_macros) $(build)/b1/rtl/*.sv $(call b1_bench,$(build)/b2) > $(b2_bench_dir)/release_1_5.f
	printf '%s\n' $(check_cells) $(check_macros) $(build)/grade_1200_b1/rtl/*.sv $(call b1_bench,$(build)/b2) \
	  > $(b2_bench_dir)/grade_release_1_5.f
	for test in $(b2_tests); do \
	  $(call check_simulate,$(b2_bench_dir)/rtl.f,invermere_me_tb,+test=$$test,$(b2_bench_dir)/rtl_$$test.log); \
	  $(call check_simulate,$(b2_bench_dir)/rtl.f,invermere_me_tb,+test=$$test +faulty_macro=u_win_l1_b2,$(b2_bench_dir)/rtl_faulty_$$test.log); \
	  $(call check_simulate,$(b2_bench_dir)/grade_rtl.f,invermere_me_tb,+test=$$test +period_ns=0.833,$(b2_bench_dir)/grade_rtl_$$test.log); \
	  $(call check_simulate_netlist,$(b2_bench_dir)/netlist.f,invermere_me_tb,+test=$$test,$(b2_bench_dir)/netlist_$$test.log); \
	  ! $(call check_simulate,$(b2_bench_dir)/release_1_5.f,invermere_me_tb,+test=$$test,$(b2_bench_dir)/release_1_5_$$test.log) \
	    || exit 1; grep -m 1 "$$test.*MBIST_STATUS" $(b2_bench_dir)/release_1_5_$$test.log || exit 1; \
	  ! $(call check_simulate,$(b2_bench_dir)/grade_release_1_5.f,invermere_me_tb,+test=$$test +period_ns=0.833,$(b2_bench_dir)/grade_release_1_5_$$test.log) \
	    || exit 1; grep -m 1 "$$test.*MBIST_STATUS" $(b2_bench_dir)/grade_release_1_5_$$test.log || exit 1; \
	done
	grep -h '^BENCH\|^reads \|^trst_n ' $(b2_bench_dir)/rtl_*.log $(b2_bench_dir)/grade_rtl_*.log $(b2_bench_dir)/netlist_*.log
	echo "b2-bench: both runs pass on revision B2 and fail on release 1.5 in both grades"

# both B2 revisions keep release 1.2's abstract byte for byte
b2-lef: eco-lef
	$(MAKE) $(b2_vars) $(build)/b2/views/invermere_me.lef
	$(MAKE) $(grade_b2_vars) $(build)/grade_1200_b2/views/invermere_me.lef
	for revision in b2 grade_1200_b2; do \
	  cmp $(eco_dir)/views/invermere_me.lef $(build)/$$revision/views/invermere_me.lef || exit 1; \
	  echo "b2-lef: $$revision's abstract equals release 1.2's byte for byte"; done

# both B1 revisions keep release 1.2's abstract byte for byte
b1-lef: eco-lef
	$(MAKE) $(b1_vars) $(build)/b1/views/invermere_me.lef
	$(MAKE) $(grade_b1_vars) $(build)/grade_1200_b1/views/invermere_me.lef
	for revision in b1 grade_1200_b1; do \
	  cmp $(eco_dir)/views/invermere_me.lef $(build)/$$revision/views/invermere_me.lef || exit 1; \
	  echo "b1-lef: $$revision's abstract equals release 1.2's byte for byte"; done

# both revisions keep release 1.2's abstract byte for byte
b0-lef: eco-lef
	$(MAKE) $(b0_vars) $(build)/b0/views/invermere_me.lef
	$(MAKE) $(grade_b0_vars) $(build)/grade_1200_b0/views/invermere_me.lef
	for revision in b0 grade_1200_b0; do \
	  cmp $(eco_dir)/views/invermere_me.lef $(build)/$$revision/views/invermere_me.lef || exit 1; \
	  echo "b0-lef: $$revision's abstract equals release 1.2's byte for byte"; done

clean:
	rm -rf $(synth_dir) $(flow_dir) $(views_dir) $(views_damaged) $(ci_dir) $(checks_dir) $(power_dir) $(release_dir) $(eco_dir) $(grade_dir) \
	  $(build)/b0 $(build)/grade_1200_b0 $(build)/b1 $(build)/grade_1200_b1 $(build)/b2 $(build)/grade_1200_b2

FORCE:
