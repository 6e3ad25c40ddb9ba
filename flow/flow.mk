FLOW_BUILD ?= build/ttes
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/ttes_func.sdc
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# kit
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# synthesis
ABC_PERIOD_PS := 8700

# floorplan
DIE_WIDTH ?= 2645
DIE_HEIGHT ?= 1890
NOTCH_WIDTH_PCT := 30
NOTCH_HEIGHT_PCT := 35
CORE_MARGIN := 10
MACRO_HALO := 20
MACRO_CHANNEL := 130
RX_REGION_HEIGHT := 290
EAST_CHANNEL := 60
# cells allowed in an east channel only this far from the pin edge it faces (flow/geometry.tcl)
CHANNEL_PIN_BAND ?= 40

# placement
PLACE_DENSITY ?= 0.60

# closure round: clock leaves split at macros and past their load (1) or left as they are (0); the split
# made setup and hold worse once routed (runs/sixth_pass.rst), so it is off
CLOSE_CLOCK_SPLITS ?= 0

export FLOW_BUILD RTL_FILES SDC_FILE THREADS SRAM_MASTERS DONT_USE_CELLS ABC_PERIOD_PS OPENROAD
export DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH_PCT NOTCH_HEIGHT_PCT CORE_MARGIN MACRO_HALO MACRO_CHANNEL RX_REGION_HEIGHT EAST_CHANNEL CHANNEL_PIN_BAND
export PLACE_DENSITY CLOSE_CLOCK_SPLITS

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_COMMON := flow/load.tcl
FLOW_GEOMETRY := flow/geometry.tcl
FLOW_ROUTE := flow/route_common.tcl
FLOORPLAN_SETTINGS := $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_WIDTH_PCT) $(NOTCH_HEIGHT_PCT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) $(RX_REGION_HEIGHT) $(EAST_CHANNEL) $(CHANNEL_PIN_BAND)

.PHONY: synth floorplan global_place place scan_stitch cts global_route detail_route route_repair close close_size close_limits close_clock finish gds check_clock check_floorplan power_sources check_power_sources place_image congestion_image clock_image final_image flow_clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
global_place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_place.odb
scan_stitch: $(FLOW_BUILD)/4_1_scan.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
detail_route: $(FLOW_BUILD)/5_route.odb
route_repair: $(FLOW_BUILD)/5_3_repair.odb
close: $(FLOW_BUILD)/5_4_close.odb
close_size: $(FLOW_BUILD)/5_5_size.odb
close_limits: $(FLOW_BUILD)/5_6_limits.odb
close_clock: $(FLOW_BUILD)/5_7_clock.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# a stage reruns only when the checksum of its inputs changes, because each stamp is rewritten
# only when its contents differ
define stage_inputs
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	$(OPENROAD) -no_init -no_splash -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$(2).log; exit 1; }
	@grep -h "^worst slack\|^tns" $(FLOW_LOGS)/$(2).log || true
endef

$(FLOW_STAMPS)/synth.sha: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stage_inputs,$(RTL_FILES) $(SRAM_MASTERS) $(DONT_USE_CELLS) $(ABC_PERIOD_PS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	$(YOSYS) -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/1_synth.log; exit 1; }

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_GEOMETRY) $(SDC_FILE) FORCE
	$(call stage_inputs,$(FLOORPLAN_SETTINGS) $(SRAM_MASTERS))

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_STAMPS)/pins.sha: $(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON) $(FLOW_GEOMETRY) FORCE
	$(call stage_inputs,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/2_2_pins.odb: $(FLOW_STAMPS)/pins.sha
	$(call openroad_stage,flow/pins.tcl,2_2_pins)

$(FLOW_STAMPS)/macros.sha: $(FLOW_BUILD)/2_2_pins.odb flow/macros.tcl $(FLOW_COMMON) $(FLOW_GEOMETRY) FORCE
	$(call stage_inputs,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_STAMPS)/macros.sha
	$(call openroad_stage,flow/macros.tcl,2_3_macros)

$(FLOW_STAMPS)/scan.sha: $(FLOW_BUILD)/2_3_macros.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stage_inputs,)

$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_STAMPS)/scan.sha
	$(call openroad_stage,flow/scan.tcl,2_4_scan)

$(FLOW_STAMPS)/pdn.sha: $(FLOW_BUILD)/2_4_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stage_inputs,$(SRAM_MASTERS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/pdn.sha
	$(call openroad_stage,flow/pdn.tcl,2_5_pdn)

$(FLOW_STAMPS)/global_place.sha: $(FLOW_BUILD)/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,$(PLACE_DENSITY) $(DONT_USE_CELLS))

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_STAMPS)/global_place.sha
	$(call openroad_stage,flow/global_place.tcl,3_1_global_place)

$(FLOW_STAMPS)/repair.sha: $(FLOW_BUILD)/3_1_global_place.odb flow/repair.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/3_2_repair.odb: $(FLOW_STAMPS)/repair.sha
	$(call openroad_stage,flow/repair.tcl,3_2_repair)

$(FLOW_STAMPS)/detail_place.sha: $(FLOW_BUILD)/3_2_repair.odb flow/detail_place.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,)

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/detail_place.sha
	$(call openroad_stage,flow/detail_place.tcl,3_3_detail_place)

$(FLOW_STAMPS)/scan_stitch.sha: $(FLOW_BUILD)/3_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_STAMPS)/scan_stitch.sha
	$(call openroad_stage,flow/scan_stitch.tcl,4_1_scan_stitch)

$(FLOW_STAMPS)/cts.sha: $(FLOW_BUILD)/4_1_scan.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call openroad_stage,flow/cts.tcl,4_2_cts)

$(FLOW_STAMPS)/global_route.sha: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_STAMPS)/global_route.sha
	$(call openroad_stage,flow/global_route.tcl,5_1_global_route)

$(FLOW_STAMPS)/detail_route.sha: $(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_ROUTE) FORCE
	$(call stage_inputs,)

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/detail_route.sha
	$(call openroad_stage,flow/detail_route.tcl,5_2_detail_route)

$(FLOW_STAMPS)/route_repair.sha: $(FLOW_BUILD)/5_route.odb flow/route_repair.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_STAMPS)/route_repair.sha
	$(call openroad_stage,flow/route_repair.tcl,5_3_route_repair)

# the route repair writes its extraction after its database
$(foreach corner,slow typ fast,$(FLOW_BUILD)/5_3_repair_$(corner).spef): $(FLOW_BUILD)/5_3_repair.odb
	@test -f $@ || { echo "$@ is missing: the route repair writes it"; exit 1; }

# the closure round on the routed database, timed on the route repair's extraction
$(FLOW_STAMPS)/close.sha: $(FLOW_BUILD)/5_3_repair.odb $(foreach corner,slow typ fast,$(FLOW_BUILD)/5_3_repair_$(corner).spef) flow/close.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS) $(CLOSE_CLOCK_SPLITS))

$(FLOW_BUILD)/5_4_close.odb: $(FLOW_STAMPS)/close.sha
	$(call openroad_stage,flow/close.tcl,5_4_close)

# the closure round writes its extraction after its database
$(foreach corner,slow typ fast,$(FLOW_BUILD)/5_4_close_$(corner).spef): $(FLOW_BUILD)/5_4_close.odb
	@test -f $@ || { echo "$@ is missing: the closure round writes it"; exit 1; }

# the sizing round on the closure round's routed database, timed on its extraction
$(FLOW_STAMPS)/close_size.sha: $(FLOW_BUILD)/5_4_close.odb $(foreach corner,slow typ fast,$(FLOW_BUILD)/5_4_close_$(corner).spef) flow/close_size.tcl flow/route_round.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_5_size.odb: $(FLOW_STAMPS)/close_size.sha
	$(call openroad_stage,flow/close_size.tcl,5_5_size)

# the sizing round writes its extraction after its database
$(foreach corner,slow typ fast,$(FLOW_BUILD)/5_5_size_$(corner).spef): $(FLOW_BUILD)/5_5_size.odb
	@test -f $@ || { echo "$@ is missing: the sizing round writes it"; exit 1; }

# the limit round on the sizing round's routed database, timed on its extraction
$(FLOW_STAMPS)/close_limits.sha: $(FLOW_BUILD)/5_5_size.odb $(foreach corner,slow typ fast,$(FLOW_BUILD)/5_5_size_$(corner).spef) flow/close_limits.tcl flow/route_round.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_6_limits.odb: $(FLOW_STAMPS)/close_limits.sha
	$(call openroad_stage,flow/close_limits.tcl,5_6_limits)

# the limit round writes its extraction after its database
$(foreach corner,slow typ fast,$(FLOW_BUILD)/5_6_limits_$(corner).spef): $(FLOW_BUILD)/5_6_limits.odb
	@test -f $@ || { echo "$@ is missing: the limit round writes it"; exit 1; }

# the clock round on the limit round's routed database, timed on its extraction; each routed result is
# extracted in a session of its own
$(FLOW_STAMPS)/close_clock.sha: $(FLOW_BUILD)/5_6_limits.odb $(foreach corner,slow typ fast,$(FLOW_BUILD)/5_6_limits_$(corner).spef) flow/close_clock.tcl flow/extract.tcl flow/route_round.tcl $(FLOW_COMMON) $(FLOW_ROUTE) flow/diode_split.tcl flow/route_renew.tcl $(SDC_FILE) FORCE
	$(call stage_inputs,$(DONT_USE_CELLS))

$(FLOW_BUILD)/5_7_clock.odb: $(FLOW_STAMPS)/close_clock.sha
	$(call openroad_stage,flow/close_clock.tcl,5_7_clock)

# the clock round writes its extraction with its database
$(foreach corner,slow typ fast,$(FLOW_BUILD)/5_7_clock_$(corner).spef): $(FLOW_BUILD)/5_7_clock.odb
	@test -f $@ || { echo "$@ is missing: the clock round writes it"; exit 1; }

$(FLOW_STAMPS)/finish.sha: $(FLOW_BUILD)/5_7_clock.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(call stage_inputs,)

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/finish.sha
	$(call openroad_stage,flow/finish.tcl,6_finish)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/gds.py
	klayout -zz -rd design_def=$(FLOW_BUILD)/6_final.def -rd output=$@ -r flow/gds.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_gds.log; exit 1; }

# clock skew and insertion over every sink, and the free leaves beside each window-closed register
CLOCK_DB ?= $(FLOW_BUILD)/4_cts.odb

check_clock:
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_skew.tcl
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/late_term_leaves.tcl

# feed points for sign-off's drop analysis, where the assumed chip straps cross the block's grid (committed)
power_sources: $(FLOW_BUILD)/2_floorplan.odb scripts/power_sources.tcl
	DB=$< OUT=signoff/ttes_power.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# the committed feed points must be those of the current grid
check_power_sources: $(FLOW_BUILD)/2_floorplan.odb scripts/power_sources.tcl
	DB=$< OUT=$(FLOW_BUILD)/ttes_power.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl
	diff -u signoff/ttes_power.toml $(FLOW_BUILD)/ttes_power.toml

# floorplan and scan targets held against a placed database; SCAN_CHAINS=8 once the chains are stitched.
# The checks read the database as it stands and never rerun the flow; build it first
CHECK_DB ?= $(FLOW_BUILD)/3_place.odb

check_floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# layout picture of the placed design
place_image: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/3_place.odb flow/image.tcl flow/image.py
	IMAGE_DB=$< IMAGE_BOXES=$(FLOW_BUILD)/place.boxes $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/place_image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/place.boxes $@

# overflow of a global route that did not converge, over the placed cells
congestion_image: $(FLOW_BUILD)/congestion.png

$(FLOW_BUILD)/congestion.png: $(FLOW_BUILD)/reports/5_1_congestion.rpt flow/image.tcl flow/congestion_image.py
	IMAGE_DB=$(FLOW_BUILD)/4_cts.odb IMAGE_BOXES=$(FLOW_BUILD)/cts.boxes $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_LOGS)/congestion_image.log 2>&1
	$(PYTHON_EXE) flow/congestion_image.py $(FLOW_BUILD)/cts.boxes $< $@

# clock tree over the floorplan: trunk, leaves, buffers and gates
clock_image: $(FLOW_BUILD)/clock.png

$(FLOW_BUILD)/clock.png: $(FLOW_BUILD)/6_final.odb flow/clock_image.tcl flow/clock_image.py
	IMAGE_DB=$< IMAGE_LINES=$(FLOW_BUILD)/clock.lines $(OPENROAD) -no_init -no_splash -exit flow/clock_image.tcl > $(FLOW_LOGS)/clock_image.log 2>&1
	$(PYTHON_EXE) flow/clock_image.py $(FLOW_BUILD)/clock.lines $@

# layout picture of the routed design
final_image: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@

flow_clean:
	rm -rf $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/reports $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/*.spef $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/final.png $(FLOW_BUILD)/congestion.png $(FLOW_BUILD)/clock.png $(FLOW_BUILD)/clock.lines $(FLOW_BUILD)/cts.boxes $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/abc.constr $(FLOW_BUILD)/place.boxes $(FLOW_BUILD)/place.png
