ECO_BUILD := build/eco
ECO_BASE ?= build/ttes/6_final.odb
ECO_PATCH := eco/late_drop_rtl.patch
ECO_THREADS ?= 2
ECO_RTL_FILES = $(sort $(wildcard $(ECO_BUILD)/rtl/*.sv))

.PHONY: eco_rtl eco_synth eco eco_gds eco_clean check_eco_macros

eco_rtl: $(ECO_BUILD)/rtl/applied
eco_synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/6_final.odb
eco_gds: $(ECO_BUILD)/6_final.gds

# late-frame drop revision: the frozen rtl copied and patched, never patched in place
$(ECO_BUILD)/rtl/applied: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# the project's synthesis script on the patched copy
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/rtl/applied flow/synth.tcl
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }

# gate-level edit, placement and routing on a copy of the routed base; ECO_BASE may name a snapshot while
# the base is rebuilt
$(ECO_BUILD)/6_final.odb: $(ECO_BASE) eco/eco.tcl eco/late_drop_edit.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE)
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_BASE) $(ECO_BUILD)/0_base.odb
	FLOW_BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -no_splash -exit eco/eco.tcl > $(ECO_BUILD)/logs/6_eco.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/6_eco.log; exit 1; }
	@grep -h "^worst slack\|^tns\|^router violations\|^eco " $(ECO_BUILD)/logs/6_eco.log || true

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/gds.py
	klayout -zz -rd design_def=$(ECO_BUILD)/6_final.def -rd output=$@ -r flow/gds.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }

# every macro keeps the base's place and orientation
check_eco_macros:
	BASE_DB=$(ECO_BASE) CHECK_DB=$(ECO_BUILD)/6_final.odb $(OPENROAD) -no_init -no_splash -exit eco/check_macros.tcl

eco_clean:
	rm -rf $(ECO_BUILD)
