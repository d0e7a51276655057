# Scan shift and four-state checks of the project's own

.PHONY: scan-shift-corr scan-shift-top xstate

# Placed databases by default; SCAN_STAGE=6_final shifts through the routed netlists, clock
# tree and hold buffers included.
SCAN_STAGE ?= 3_place
scan_stamp = $(if $(filter 6_final,$(SCAN_STAGE)),final,place)

# the partition, four chains
scan-shift-corr: $(BUILD)/acq_corr/stamps/$(scan_stamp).done
	python3 scripts/scan_shift.py acq_corr --stage $(SCAN_STAGE)

# the top with the partitions inside, 22 chains
scan-shift-top: $(BUILD)/acq_top/stamps/$(scan_stamp).done $(BUILD)/acq_corr/stamps/$(scan_stamp).done
	python3 scripts/scan_shift.py acq_top --stage $(SCAN_STAGE)

# RTL of the partition alone and of the top under Icarus
xstate:
	python3 scripts/xstate.py

# The bump feed points are generated; a stale copy fails here.
.PHONY: bump-sources
bump-sources:
	mkdir -p $(BUILD)/checks
	python3 scripts/bump_sources.py $(BUILD)/checks/acq_top_sources.toml
	cmp $(BUILD)/checks/acq_top_sources.toml signoff/acq_top_sources.toml
