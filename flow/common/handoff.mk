# Views for chip integration and the partition's port budgets, from the routed levels

HANDOFF := $(BUILD)/handoff

# Routed results of both levels, as `make signoff` leaves them. Point these elsewhere to
# hand off a saved pass. Nothing here rebuilds a level.
HANDOFF_CORR_RESULTS ?= $(call results,acq_corr)
HANDOFF_TOP_RESULTS ?= $(call results,acq_top)
HANDOFF_CORR_VIEWS ?= $(CURDIR)/$(corr_views)
HANDOFF_CORR_GDS ?= $(HANDOFF_CORR_RESULTS)/6_final.gds
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds

# libraries of one corner for a level's own timing
handoff_cells_slow = WC_NLDM
handoff_cells_fast = BC_NLDM
handoff_cells_typical = TC_NLDM
handoff_pll_slow = ss
handoff_pll_fast = ff
handoff_pll_typical = tt
handoff_srams = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corr_libs = $(call libs,acq_corr,$(handoff_cells_$(1))) $(handoff_srams)/fakeram_256x64.lib
top_libs = $(call libs,acq_corr,$(handoff_cells_$(1))) $(handoff_srams)/fakeram_256x64.lib \
  $(handoff_srams)/fakeram7_256x256.lib $(CURDIR)/views/acq_pll_$(handoff_pll_$(1)).lib \
  $(HANDOFF_CORR_VIEWS)/acq_corr_$(1).lib

handoff_corners = slow fast typical
handoff_parts = handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pll

.PHONY: handoff $(handoff_parts) $(handoff_corners:%=handoff-top-view-%) handoff-inputs
handoff: $(handoff_parts)
	cd $(HANDOFF) && { \
	  echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$([ -z "$$(git -C $(CURDIR) status --porcelain)" ] || echo -dirty)"; \
	  echo "partition $(HANDOFF_CORR_RESULTS)"; \
	  echo "top $(HANDOFF_TOP_RESULTS)"; \
	  find gds lef lib netlist spef sdc pll -type f | sort | xargs sha256sum; \
	} > MANIFEST
	@echo "handoff: $$(grep -c '  ' $(HANDOFF)/MANIFEST) files in $(HANDOFF), $$(head -1 $(HANDOFF)/MANIFEST)"

# Every input must be there before anything is written.
handoff-inputs:
	@missing=0; for file in $(HANDOFF_CORR_GDS) $(HANDOFF_TOP_GDS) \
	    $(addprefix $(HANDOFF_CORR_RESULTS)/6_final.,odb v spef) $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb v spef) \
	    $(HANDOFF_CORR_VIEWS)/acq_corr.lef $(handoff_corners:%=$(HANDOFF_CORR_VIEWS)/acq_corr_%.lib) \
	    $(handoff_corners:%=$(HANDOFF_CORR_VIEWS)/acq_corr_%.latency); do \
	  [ -r $$file ] || { echo "FAIL handoff: no file $$file"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/pll $(HANDOFF)/work

# The top's GDS must hold the partition's own layout. The SRAMs and the PLL stay empty cells.
handoff-gds: handoff-inputs
	cp $(HANDOFF_CORR_GDS) $(HANDOFF)/gds/acq_corr.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/gds/acq_top.gds
	klayout -b -r scripts/handoff_gds.py -rd top=$(HANDOFF)/gds/acq_top.gds -rd partition=$(HANDOFF)/gds/acq_corr.gds \
	  -rd empty=$(HANDOFF)/gds/empty_cells.txt 2>&1 | tee $(HANDOFF)/work/gds.log; exit $${PIPESTATUS[0]}

handoff-lef: handoff-inputs handoff-top-view-slow
	cp $(HANDOFF_CORR_VIEWS)/acq_corr.lef $(HANDOFF)/lef/acq_corr.lef

# One corner a session, as the partition's views are written
handoff-lib: handoff-inputs $(handoff_corners:%=handoff-top-view-%)
	cp $(handoff_corners:%=$(HANDOFF_CORR_VIEWS)/acq_corr_%.lib) $(HANDOFF)/lib/
	cp $(handoff_corners:%=$(HANDOFF_CORR_VIEWS)/acq_corr_%.latency) $(HANDOFF)/lib/

$(handoff_corners:%=handoff-top-view-%): handoff-top-view-%: handoff-inputs
	mkdir -p $(HANDOFF)/work/top_$*
	VIEW_CORNER=$* VIEW_STAGE=final VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/acq_top.sdc VIEW_LIBS="$(call top_libs,$*)" VIEW_NAME=acq_top VIEW_DIR=$(HANDOFF)/work/top_$* \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(NUM_CORES) flow/common/views.tcl \
	  > $(HANDOFF)/work/top_view_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/top_view_$*.log; exit 1; }
	cp $(HANDOFF)/work/top_$*/acq_top_$*.lib $(HANDOFF)/lib/
	if [ $* = slow ]; then cp $(HANDOFF)/work/top_slow/acq_top.lef $(HANDOFF)/lef/; fi

# Final netlists without physical cells for timing, and with taps, fill and supplies for LVS
handoff-netlist: handoff-inputs
	cp $(HANDOFF_CORR_RESULTS)/6_final.v $(HANDOFF)/netlist/acq_corr.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/netlist/acq_top.v
	for level in acq_corr acq_top; do \
	  results=$$([ $$level = acq_corr ] && echo $(HANDOFF_CORR_RESULTS) || echo $(HANDOFF_TOP_RESULTS)); \
	  echo "read_db $$results/6_final.odb" > $(HANDOFF)/work/$$level.pg.tcl; \
	  echo "write_verilog -include_pwr_gnd $(HANDOFF)/netlist/$$level.pg.v" >> $(HANDOFF)/work/$$level.pg.tcl; \
	  openroad -exit -no_splash $(HANDOFF)/work/$$level.pg.tcl > $(HANDOFF)/work/$$level.pg.log 2>&1 \
	    || { tail -20 $(HANDOFF)/work/$$level.pg.log; exit 1; }; \
	done

# The kit has one RC model, so each level's one extraction serves every corner.
handoff-spef: handoff-inputs
	cp $(HANDOFF_CORR_RESULTS)/6_final.spef $(HANDOFF)/spef/acq_corr.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/spef/acq_top.spef

handoff-sdc: handoff-inputs
	for level in acq_corr acq_top; do \
	  cp constraints/$$level.sdc $(HANDOFF)/sdc/$${level}_func.sdc; \
	  cp constraints/$${level}_shift.sdc $(HANDOFF)/sdc/$${level}_shift.sdc; \
	done

# The PLL views as committed, after a check that the generator still writes them
handoff-pll: handoff-inputs
	mkdir -p $(HANDOFF)/work/pll
	cp views/make_pll_views.py $(HANDOFF)/work/pll/
	python3 $(HANDOFF)/work/pll/make_pll_views.py
	for view in acq_pll.lef acq_pll_ss.lib acq_pll_tt.lib acq_pll_ff.lib; do \
	  cmp views/$$view $(HANDOFF)/work/pll/$$view || { echo "FAIL handoff: views/$$view is not what make_pll_views.py writes"; exit 1; }; \
	  cp views/$$view $(HANDOFF)/pll/; \
	done

# Port budgets: one run a mode and corner, the partition alone first for its mean clock
# latency and port delays, then the top with the partition's view. port-budgets gives the
# verdict from the runs' exit codes.
BUDGET_REPORTS := $(BUILD)/ownchecks/budgets
budget_sessions = func_slow func_fast shift_slow shift_fast
budget_sdc_acq_corr_func = constraints/acq_corr.sdc
budget_sdc_acq_corr_shift = constraints/acq_corr_shift.sdc
budget_sdc_acq_top_func = constraints/acq_top.sdc
budget_sdc_acq_top_shift = constraints/acq_top_shift.sdc

.PHONY: port-budgets $(budget_sessions:%=port-budget-session-%)
$(budget_sessions:%=port-budget-session-%): port-budget-session-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); reports=$(BUDGET_REPORTS)/$*; \
	  rm -rf $$reports; mkdir -p $$reports; \
	  BUDGET_STEP=partition BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_REPORTS=$$reports \
	  BUDGET_PARTITION_LIBS="$(call corr_libs,$(word 2,$(subst _, ,$*)))" \
	  BUDGET_PARTITION_NETLIST=$(HANDOFF_CORR_RESULTS)/6_final.v BUDGET_PARTITION_SPEF=$(HANDOFF_CORR_RESULTS)/6_final.spef \
	  BUDGET_PARTITION_SDC=$(budget_sdc_acq_corr_$(word 1,$(subst _, ,$*))) \
	  sta -no_splash -exit scripts/port_budgets.tcl > $$reports/partition.log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ]; then \
	    BUDGET_STEP=top BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_REPORTS=$$reports \
	    BUDGET_TOP_LIBS="$(call top_libs,$(word 2,$(subst _, ,$*)))" \
	    BUDGET_TOP_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v BUDGET_TOP_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    BUDGET_TOP_SDC=$(budget_sdc_acq_top_$(word 1,$(subst _, ,$*))) BUDGET_PARTITION_FIGURES=$$reports/partition.tsv \
	    sta -no_splash -exit scripts/port_budgets.tcl > $$reports/top.log 2>&1; \
	    status=$$?; \
	  fi; \
	  echo $$status > $$reports/status; \
	  cat $$reports/partition.log $$reports/top.log 2>/dev/null | grep -E '^(PASS|FAIL|note|port_budgets)'

port-budgets: $(budget_sessions:%=port-budget-session-%)
	@failed=0; for session in $(budget_sessions); do \
	  read status < $(BUDGET_REPORTS)/$$session/status; \
	  if [ "$$status" != 0 ]; then echo "port budgets $$session failed"; failed=1; fi; \
	done; exit $$failed
