# Quilting-ACQ build entry

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build
SHELL := /bin/bash

# DFFHQx4 has no scan twin, so it is barred here; the platform would overwrite a setting in config.mk.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The flow's own make runs its steps in order only without -j, so it gets -j1 under a
# parallel make such as the CI's.
# Each level's flow runs with a fixed thread count, because the placer and the router repeat
# their results exactly only at the same count. In `make signoff` the partition is built
# alone on 14 threads; the top is built beside the partition's sign-off (4 cores), on 11.
# CI builds the partition beside its other jobs, on 8.
threads_acq_corr = 14
threads_acq_top = 11
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(threads_$(1)) DONT_USE_CELLS='$(DONT_USE)'
results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base
corr_views = $(BUILD)/acq_corr/views

.PHONY: all corr top ci clean FORCE
all: corr

# Stages rerun when the content of their inputs changes. Each hash file is rewritten only
# when the hash differs, so make sees a new date exactly then.
define hash_rule
$(BUILD)/$(1)/stamps/$(2).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# stage inputs
corr_sources = $(shell $(call orfs,acq_corr) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
top_sources = $(shell $(call orfs,acq_top) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
common_synth = flow/common/asap7.mk flow/common/synth_registers.tcl
common_floorplan = flow/common/scan_swap.tcl flow/common/tapcell.tcl
common_place = flow/common/scan_stitch.tcl flow/common/global_connect.tcl
common_cts = flow/common/layout.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl

$(eval $(call hash_rule,acq_corr,synth,$$(corr_sources) flow/acq_corr/config.mk $(common_synth),$(DONT_USE)))
$(eval $(call hash_rule,acq_corr,floorplan,constraints/acq_corr.sdc constraints/acq_corr_flow.sdc $(common_floorplan) flow/acq_corr/pins.tcl flow/acq_corr/macros.tcl flow/acq_corr/pdn.tcl))
$(eval $(call hash_rule,acq_corr,place,$(common_place)))
$(eval $(call hash_rule,acq_top,synth,$$(top_sources) flow/acq_top/config.mk $(common_synth),$(DONT_USE)))
$(eval $(call hash_rule,acq_top,floorplan,constraints/acq_top.sdc constraints/acq_top_flow.sdc $(corr_views)/acq_corr.lef $(corr_views)/acq_corr_slow.lib $(corr_views)/acq_corr_fast.lib $(common_floorplan) flow/acq_top/pins.tcl flow/acq_top/macros.tcl flow/acq_top/pdn.tcl flow/acq_top/pdn_pll.tcl))
$(eval $(call hash_rule,acq_top,place,$(common_place) flow/acq_top/global_place.tcl flow/acq_top/repair.tcl flow/acq_top/detail_place.tcl))
$(eval $(call hash_rule,acq_corr,cts,constraints/acq_corr_flow.sdc $(common_cts)))
$(eval $(call hash_rule,acq_top,cts,constraints/acq_top_flow.sdc $(common_cts) flow/acq_top/clock_trunk.tcl flow/acq_top/clock_plan.tcl flow/acq_top/global_route.tcl $(corr_views)/acq_corr_slow.latency))

# Each stage runs the flow's own steps unconditionally, from the saved database of the
# stage before it. The SDC enters at the floorplan, so that a change of constraints does
# not repeat synthesis, whose clock period is set in config.mk. The layout takes the flow's
# SDC from there on, so that scan enable is buffered and its shift paths repaired from
# placement.
define stage_rules
$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.hash
	$(call orfs,$(1)) clean_synth
	$(call orfs,$(1)) synth
	touch $$@

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/synth.done $(BUILD)/$(1)/stamps/floorplan.hash
	echo 'source $(CURDIR)/constraints/$(1)_flow.sdc' > $(call results,$(1))/1_synth.sdc
	$(call orfs,$(1)) do-floorplan
	touch $$@

$(BUILD)/$(1)/stamps/place.done: $(BUILD)/$(1)/stamps/floorplan.done $(BUILD)/$(1)/stamps/place.hash
	$(call orfs,$(1)) do-place
	touch $$@

$(BUILD)/$(1)/stamps/cts.done: $(BUILD)/$(1)/stamps/place.done $(BUILD)/$(1)/stamps/cts.hash
	$(call orfs,$(1)) do-cts
	touch $$@

$(BUILD)/$(1)/stamps/grt.done: $(BUILD)/$(1)/stamps/cts.done
	$(call orfs,$(1)) do-grt
	touch $$@

# The routed database is kept as the flow wrote it, as the input of an ECO stage.
$(BUILD)/$(1)/stamps/route.done: $(BUILD)/$(1)/stamps/grt.done
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_pre_eco.odb
	touch $$@

$(BUILD)/$(1)/stamps/final.done: $(BUILD)/$(1)/stamps/$(2).done
	$(call orfs,$(1)) do-finish
	$(if $(filter acq_top,$(1)),$(top_merge_gds))
	$(call orfs,$(1)) do-gds $(if $(filter acq_top,$(1)),CORR_GDS=$(top_corr_gds))
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth: $(BUILD)/$(1)/stamps/synth.done
$(1)-floorplan: $(BUILD)/$(1)/stamps/floorplan.done
$(1)-place: $(BUILD)/$(1)/stamps/place.done
$(1)-cts: $(BUILD)/$(1)/stamps/cts.done
$(1)-grt: $(BUILD)/$(1)/stamps/grt.done
$(1)-route: $(BUILD)/$(1)/stamps/route.done
$(1)-final: $(BUILD)/$(1)/stamps/final.done
endef

# The top's GDS takes the partition's layout without its copies of the standard cells, which
# the merge would add to the platform's cells of the same names (flow/acq_top/partition_gds.py).
top_corr_gds = $(CURDIR)/$(BUILD)/acq_top/acq_corr_merge.gds
platform_gds = $(filter-out $(call results,acq_corr)/6_final.gds,$(shell $(call orfs,acq_top) print-GDS_FILES | sed -n 's/^GDS_FILES: //p'))
define top_merge_gds
klayout -b -r flow/acq_top/partition_gds.py -rd partition=$(call results,acq_corr)/6_final.gds \
	  -rd platform="$(platform_gds)" -rd out=$(top_corr_gds)
endef

$(eval $(call stage_rules,acq_corr,eco))
$(eval $(call stage_rules,acq_top,eco_ports))

# Timing ECO of each level on its routed database (flow/common/eco.tcl): design and timing
# repair from the extracted parasitics of both corners, then routing of the changed nets only.
# The extraction before and after runs in sessions of its own (flow/common/eco_report.tcl).
# The final stage starts from the result. The margins are in ps, the slew margin in percent.
eco_margins = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10
eco_scripts = flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_report.tcl
$(eval $(call hash_rule,acq_corr,eco,$(eco_scripts),$(eco_margins)))
$(eval $(call hash_rule,acq_top,eco,$(eco_scripts),$(eco_margins) rounds 2))
.PHONY: acq_corr-eco acq_top-eco
acq_corr-eco acq_top-eco: %-eco: $(BUILD)/%/stamps/eco.done
$(BUILD)/%/stamps/eco.done: $(BUILD)/%/stamps/route.done $(BUILD)/%/stamps/eco.hash
	rm -f $(call results,$*)/5_4_eco.done
	ECO_REPORT_ODB=5_route_pre_eco.odb ECO_REPORT_SPEF=$(call results,$*)/5_4_eco_before.spef ECO_REPORT_LABEL=before \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_before
	$(eco_margins) ECO_SPEF=$(call results,$*)/5_4_eco_before.spef \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(call results,$*)/5_4_eco.done
	ECO_REPORT_ODB=5_route.odb ECO_REPORT_SPEF=$(call results,$*)/5_4_eco_after.spef ECO_REPORT_LABEL=after \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	$(if $(filter acq_top,$*),$(eco_second_round))
	touch $@

# The top's first round met its margins by the global route's estimate, and its routed wires
# then gave 9.6 ps less hold at an SRAM input, 7.7 ps less setup and two nets over the slew
# limit (runs/signoff_6.rst). A second round repairs from the first round's extraction. It
# runs the same script in a folder of its own, whose input is the first round's result.
eco_round2 = $(call results,acq_top)/eco_round2
define eco_second_round
rm -rf $(eco_round2) && mkdir -p $(eco_round2)
	cp $(call results,acq_top)/5_route.odb $(eco_round2)/5_route_pre_eco.odb
	cp $(call results,acq_top)/5_route.sdc $(eco_round2)/5_route.sdc
	$(eco_margins) ECO_SPEF=$(call results,acq_top)/5_4_eco_after.spef \
	  $(call orfs,acq_top) RESULTS_DIR=$(eco_round2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round2
	test -f $(eco_round2)/5_4_eco.done
	cp $(eco_round2)/5_route.odb $(call results,acq_top)/5_route.odb
	ECO_REPORT_ODB=5_route.odb ECO_REPORT_SPEF=$(call results,acq_top)/5_4_eco_round2.spef ECO_REPORT_LABEL="second round" \
	  $(call orfs,acq_top) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_round2_after
endef

# A third round of the top, from the second round's result and extraction, which stay in their
# own folder, so that the round can run again. flow/acq_top/eco_ports.tcl sizes up the drivers of
# nets still over the slew limit, repairs the top against the partitions' port budgets at the
# slow corner and its own input ports at the flat timing's reference, and routes the changed nets.
eco_round3 = $(call results,acq_top)/eco_round3
$(eval $(call hash_rule,acq_top,eco_ports,flow/acq_top/eco_ports.tcl $(eco_scripts) scripts/port_budgets.tcl constraints/acq_corr.sdc,$(eco_margins)))
.PHONY: acq_top-eco-ports
acq_top-eco-ports: $(BUILD)/acq_top/stamps/eco_ports.done
$(BUILD)/acq_top/stamps/eco_ports.done: $(BUILD)/acq_top/stamps/eco.done $(BUILD)/acq_top/stamps/eco_ports.hash
	rm -rf $(eco_round3) && mkdir -p $(eco_round3)/budgets
	BUDGET_STEP=partition BUDGET_MODE=func BUDGET_CORNER=slow BUDGET_REPORTS=$(eco_round3)/budgets \
	  BUDGET_PARTITION_LIBS="$(call corr_libs,slow)" BUDGET_PARTITION_SDC=constraints/acq_corr.sdc \
	  BUDGET_PARTITION_NETLIST=$(call results,acq_corr)/6_final.v BUDGET_PARTITION_SPEF=$(call results,acq_corr)/6_final.spef \
	  sta -no_splash -exit scripts/port_budgets.tcl > $(eco_round3)/budgets/partition.log 2>&1 \
	  || { tail -5 $(eco_round3)/budgets/partition.log; exit 1; }
	cp $(eco_round2)/5_route.odb $(eco_round3)/5_route_pre_eco.odb
	cp $(call results,acq_top)/5_route.sdc $(eco_round3)/5_route.sdc
	$(eco_margins) ECO_SPEF=$(call results,acq_top)/5_4_eco_round2.spef ECO_BUDGETS=$(eco_round3)/budgets/partition.tsv \
	  $(call orfs,acq_top) RESULTS_DIR=$(eco_round3) run RUN_SCRIPT=$(CURDIR)/flow/acq_top/eco_ports.tcl RUN_LOG_NAME_STEM=5_4_eco_ports
	test -f $(eco_round3)/5_4_eco.done
	cp $(eco_round3)/5_route.odb $(call results,acq_top)/5_route.odb
	ECO_REPORT_ODB=5_route.odb ECO_REPORT_SPEF=$(call results,acq_top)/5_4_eco_round3.spef ECO_REPORT_LABEL="third round" \
	  $(call orfs,acq_top) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_round3_after
	touch $@

corr: acq_corr-place
top: acq_top-place

# libraries of one corner, as the flow reads them
libs = $(shell $(call orfs,$(1)) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')

# Placed database against its constraints, legality and supplies. Any STA warning after
# the libraries are read fails it, such as a name in the SDC that matches nothing.
.PHONY: acq_corr-check acq_top-check
acq_corr-check acq_top-check: %-check: %-place
	CHECK_ODB=$(call results,$*)/3_place.odb CHECK_SDC=constraints/$*.sdc CHECK_LIBS="$(call libs,$*,SLOW)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(NUM_CORES) flow/common/check_placed.tcl \
	  > $(BUILD)/$*/check_placed.log 2>&1 || { cat $(BUILD)/$*/check_placed.log; exit 1; }
	sed -n '/^reading constraints/,$$p' $(BUILD)/$*/check_placed.log | { ! grep 'WARNING STA'; }
	grep -E '^(FAIL|check_placed)' $(BUILD)/$*/check_placed.log

# floorplan and scan targets
.PHONY: acq_corr-check-floorplan acq_top-check-floorplan
acq_corr-check-floorplan acq_top-check-floorplan: %-check-floorplan: %-place
	CHECK_LEVEL=$* CHECK_ODB=$(call results,$*)/3_place.odb CHECK_CONFIG=flow/$*/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.log | grep -E '^(pass|FAIL|util|check)'; \
	  exit $${PIPESTATUS[0]}

# Views of the partition for the top, one corner a session: from the routed database with its
# extracted parasitics once the partition has been routed, from the placed one before that (as in
# CI), or from the clock tree or global-route stage while the partition is being routed
# (VIEW_STAGE=cts or grt). The placed partition still takes its clock and scan enable on single
# unbuffered nets, which its views give as input pins of about 0.8 pF and 6 pF. A routed top
# must not be timed on those, so the default follows the partition's stamp rather than a fixed
# stage. An abstract from before routing blocks only the layers used then, and a top routed on
# it shorted into a partition (runs/top_route_2.rst), so such views serve placement and trials.
VIEW_STAGE ?= $(if $(wildcard $(BUILD)/acq_corr/stamps/final.done),final,place)
view_odb_place = 3_place.odb
view_odb_cts = 4_cts.odb
view_odb_grt = 5_1_grt.odb
view_odb_final = 6_final.odb
view_spef_final = $(call results,acq_corr)/6_final.spef
view_libs_slow = SLOW
view_libs_fast = FAST
view_libs_typical = TYPICAL
$(eval $(call hash_rule,acq_corr,views,flow/common/views.tcl constraints/acq_corr.sdc $$(call results,acq_corr)/$$(view_odb_$$(VIEW_STAGE)),$(VIEW_STAGE)))
$(BUILD)/acq_corr/stamps/views.hash: $(BUILD)/acq_corr/stamps/$(VIEW_STAGE).done
.PHONY: acq_corr-views
acq_corr-views: $(corr_views)/acq_corr_slow.lib $(corr_views)/acq_corr_typical.lib $(corr_views)/acq_corr_fast.lib
$(corr_views)/acq_corr_%.lib: $(BUILD)/acq_corr/stamps/$(VIEW_STAGE).done $(BUILD)/acq_corr/stamps/views.hash
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) VIEW_ODB=$(call results,acq_corr)/$(view_odb_$(VIEW_STAGE)) VIEW_SPEF=$(view_spef_$(VIEW_STAGE)) \
	  VIEW_SDC=constraints/acq_corr.sdc VIEW_LIBS="$(call libs,acq_corr,$(view_libs_$*))" VIEW_NAME=acq_corr VIEW_DIR=$(@D) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash flow/common/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
# Sign-off reads the typical view too, so all three come from the same stage. The slow
# session also writes the mean register latency that the top's clock plan balances to.
$(BUILD)/acq_top/stamps/synth.hash: $(corr_views)/acq_corr_slow.lib $(corr_views)/acq_corr_typical.lib \
  $(corr_views)/acq_corr_fast.lib

# layout pictures of the placed levels
level_lefs = $(shell $(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')
comma := ,
empty :=
space := $(empty) $(empty)
.PHONY: pictures
pictures: runs/acq_corr_place.png runs/acq_top_place.png runs/acq_corr_final.png runs/acq_top_final.png \
  runs/acq_top_clock.png runs/acq_corr_clock.png
runs/%_clock.png: $(BUILD)/%/stamps/final.done scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def=$(call results,$*)/6_final.def -rd out=$@ -rd width=900 -rd clock=1 \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(call level_lefs,$*)))
runs/%_final.png: $(BUILD)/%/stamps/final.done scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def=$(call results,$*)/6_final.def -rd out=$@ -rd width=640 \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(call level_lefs,$*)))
runs/%_place.png: $(BUILD)/%/stamps/place.done scripts/layout_picture.py
	echo 'read_db $(call results,$*)/3_place.odb' > $(BUILD)/$*/write_def.tcl
	echo 'write_def $(CURDIR)/$(BUILD)/$*/3_place.def' >> $(BUILD)/$*/write_def.tcl
	openroad -exit -no_splash $(BUILD)/$*/write_def.tcl > $(BUILD)/$*/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/$*/3_place.def -rd out=$@ -rd width=640 \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(call level_lefs,$*)))

# CI: sign-off's source checks, coverage and mutants of both levels run beside the partition's flow
# through placement. The placed partition's checks, its early sign-off and the top's synthesis
# on its views with the top's early sign-off then run side by side, as none reads another.
levels = acq_corr acq_top
.PHONY: ci ci-all ci-flow $(levels:%=%-ci-sources) $(levels:%=%-ci-mutants) $(levels:%=%-ci-early)
ci:
	$(MAKE) -j 6 ci-all threads_acq_corr=8
ci-all: $(levels:%=%-ci-sources) $(levels:%=%-ci-mutants) ci-flow bump-sources

# The checks beside the flow run at a lower priority, so that the partition's synthesis and
# placement, which set CI's time, keep their cores.
$(levels:%=%-ci-sources): %-ci-sources:
	nice -n 10 signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_sources_$*

$(levels:%=%-ci-mutants): %-ci-mutants:
	nice -n 10 signoff run signoff/$*.toml --only mutants -j 6 --out $(BUILD)/signoff/ci_mutants_$*

ci-flow: acq_corr-check acq_corr-check-floorplan $(levels:%=%-ci-early)

acq_corr-ci-early: acq_corr-place
	signoff run signoff/acq_corr.toml --early $(call results,acq_corr)/3_place.odb -j 4 --out $(BUILD)/signoff/ci_early_acq_corr

acq_top-ci-early: acq_top-synth
	signoff run signoff/acq_top.toml --early $(call results,acq_top)/1_2_yosys.v -j 4 --out $(BUILD)/signoff/ci_early_acq_top

# Every level from its sources to GDS, then sign-off of the partition and the top and the
# project's own checks. The top is built on the routed partition's views while the partition's
# sign-off runs beside it; the top's sign-off reads the partition's, so it starts after both.
# It takes hours and runs outside CI. A release run gives SIGNOFF_ARGS=--record, so that
# sign-off writes its figures to runs/signoff.csv, which its record check compares with later.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) acq_corr-final
	$(MAKE) VIEW_STAGE=final acq_corr-views
	status=0; mkdir -p $(BUILD)/logs; \
	  signoff run signoff/acq_corr.toml -j 4 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/acq_corr > $(BUILD)/logs/signoff_acq_corr.log 2>&1 & corr=$$!; \
	  $(MAKE) VIEW_STAGE=final acq_top-final || status=1; \
	  wait $$corr || status=1; cat $(BUILD)/logs/signoff_acq_corr.log; \
	  { st=0; $(MAKE) -k ownchecks || st=1; \
	    $(MAKE) SCAN_STAGE=6_final scan-shift-corr || st=1; \
	    $(MAKE) SCAN_STAGE=6_final scan-shift-top || st=1; \
	    $(MAKE) xstate || st=1; \
	    $(MAKE) port-budgets || st=1; exit $$st; } > $(BUILD)/logs/ownchecks.log 2>&1 & own=$$!; \
	  signoff run signoff/acq_top.toml -j 12 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/acq_top || status=1; \
	  wait $$own || status=1; cat $(BUILD)/logs/ownchecks.log; \
	  exit $$status

# Sign-off's main figures of both levels, which its record check compares with the next run
signoff_figures = bench_hypothesis_cycles bench_window_change_cycles cell_area_um2 core_area_um2 die_area_um2 \
  excepted_endpoints exceptions hold_slack_ns max_delays_ns period_ns power_mw setup_slack_ns synth_cells \
  timed_endpoints wire_length_um
.PHONY: signoff-figures
signoff-figures:
	python3 -c 'import csv, json, sys; keys = sys.argv[1:]; \
	  rows = [(level, key, figures[key]) for level in ("acq_corr", "acq_top") \
	    for figures in [json.load(open(f"$(BUILD)/signoff/{level}/report.json"))["figures"]] for key in keys if key in figures]; \
	  writer = csv.writer(sys.stdout, lineterminator="\n"); writer.writerow(("name", "figure", "value")); writer.writerows(rows)' \
	  $(signoff_figures) > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv

# the project's own scan shift and four-state checks
include flow/common/checks.mk

# flat timing, clock tree, SLVT share, utilization and channels
include flow/common/ownchecks.mk

# views for chip integration and the partition's port budgets
include flow/common/handoff.mk

clean:
	rm -rf $(BUILD)/acq_corr $(BUILD)/acq_top $(BUILD)/signoff
