# Kirkjufell-TTES block: RTL to GDS in IHP SG13G2
SIGNOFF ?= signoff
CONFIG := signoff/ttes.toml

include flow/flow.mk
include model.mk
include tests/xcheck/xcheck.mk
include scripts/scan_shift/scan_shift.mk
include handoff.mk
include eco/eco.mk
include eco/eco_bench.mk

.PHONY: all bench early check check_sram check_reset_view ci signoff

.DEFAULT_GOAL := place

all: place

# testbench on the RTL, with mutants and coverage as sign-off runs them
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early

# floorplan and scan targets, and registers at the sram inputs
check: check_floorplan check_sram check_reset_view

check_sram:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_sram_inputs.tcl

check_reset_view:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_reset_view.tcl

# what every landing runs; the floorplan check needs legal placement, since global placement leaves cells in the halos
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) xcheck
	$(MAKE) place
	$(MAKE) check_floorplan check_sram check_reset_view CHECK_DB=$(FLOW_BUILD)/3_place.odb
	$(MAKE) check_power_sources
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/ci-early

# both revisions to GDS, their hand-off views, the whole sign-off run of each, and the project's own checks
# on each routed database; the ECO's sign-off also reads its synthesized netlist and its patched bench.
# SIGNOFF_FLAGS passes options to both sign-off runs, such as --record and -j
SIGNOFF_FLAGS ?=
signoff: gds eco_gds eco_synth eco_tb
	$(MAKE) handoff
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/ttes_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) check_clock CLOCK_DB=$(FLOW_BUILD)/6_final.odb
	$(MAKE) check_clock CLOCK_DB=$(ECO_BUILD)/6_final.odb
	$(MAKE) scan_shift SCAN_DB=$(FLOW_BUILD)/6_final.odb
	$(MAKE) scan_shift SCAN_DB=$(ECO_BUILD)/6_final.odb SCAN_BUILD=build/scansim_eco
	$(MAKE) check_floorplan check_sram check_reset_view CHECK_DB=$(FLOW_BUILD)/6_final.odb SCAN_CHAINS=8
	$(MAKE) check_eco_macros
	$(MAKE) check_reset_view CHECK_DB=$(ECO_BUILD)/6_final.odb
	$(MAKE) xcheck
