# ============================================================================
# Makefile : Glenboro-LDM implementation flow
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD   ?= build/ldm
export BUILD
LOGS     = $(BUILD)/logs
REPORTS  = $(BUILD)/reports
YOSYS    = yosys
OPENROAD = openroad -no_init -no_splash -exit

SETUP   = flow/ldm/setup.tcl
LIBRARY = $(wildcard flow/lib/*.tcl)
RTL     = $(wildcard rtl/*.sv)

.PHONY: synth floorplan scan place cts route final signoff ci-flow check-floorplan check-floorplan-fault check-reset-x check-vt check-utilization check-latency check-scan check-clock model cases ci clean

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_1_scan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/1_synth.v: $(RTL) flow/scripts/synth.tcl $(SETUP)
	mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c flow/scripts/synth.tcl |& tee $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/scripts/floorplan.tcl flow/ldm/floorplan.tcl flow/ldm/pdn.tcl sdc/ldm_func.sdc $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/floorplan.tcl |& tee $(LOGS)/2_floorplan.log

$(BUILD)/3_1_scan.odb: $(BUILD)/2_floorplan.odb flow/scripts/scan.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/scan.tcl |& tee $(LOGS)/3_1_scan.log

$(BUILD)/3_2_place_gp.odb: $(BUILD)/3_1_scan.odb flow/scripts/global_place.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/global_place.tcl |& tee $(LOGS)/3_2_place_gp.log

$(BUILD)/3_3_scan_chains.odb: $(BUILD)/3_2_place_gp.odb flow/scripts/scan_chains.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/scan_chains.tcl |& tee $(LOGS)/3_3_scan_chains.log

$(BUILD)/3_4_resize.odb: $(BUILD)/3_3_scan_chains.odb flow/scripts/resize.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/resize.tcl |& tee $(LOGS)/3_4_resize.log

$(BUILD)/3_place.odb: $(BUILD)/3_4_resize.odb flow/scripts/place.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/place.tcl |& tee $(LOGS)/3_5_place.log

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/scripts/cts.tcl flow/ldm/clock.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/cts.tcl |& tee $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/scripts/global_route.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/global_route.tcl |& tee $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl $(SETUP)
	$(OPENROAD) flow/scripts/detail_route.tcl |& tee $(LOGS)/5_2_route.log

$(BUILD)/%.spef: $(BUILD)/%.odb flow/scripts/extract.tcl
	STAGE=$* $(OPENROAD) flow/scripts/extract.tcl |& tee $(LOGS)/$*_extract.log

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/scripts/eco.tcl flow/ldm/eco.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/eco.tcl |& tee $(LOGS)/5_3_eco.log

$(BUILD)/5_4_recover.odb: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef flow/scripts/recover.tcl flow/ldm/eco.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/recover.tcl |& tee $(LOGS)/5_4_recover.log

$(BUILD)/6_final.odb: $(BUILD)/5_4_recover.odb flow/scripts/final.tcl $(SETUP)
	$(OPENROAD) flow/scripts/final.tcl |& tee $(LOGS)/6_final.log

# The layer map and LEF paths of the stream-out come from the kit's KLayout
# technology, copied into the build with this design's LEFs.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	scripts/stream_out.sh $(BUILD) |& tee $(LOGS)/6_gds.log

cts: $(BUILD)/4_cts.odb
signoff: $(BUILD)/6_final.gds
	scripts/signoff.sh

route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
ci-flow: $(BUILD)/3_3_scan_chains.odb

check-floorplan: $(BUILD)/3_3_scan_chains.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan.log

# the check must fail on a database with one symbol buffer turned, on one
# with a broken scan chain and against an outline one site wider
check-floorplan-fault: $(BUILD)/3_3_scan_chains.odb
	! DAMAGE=rotate $(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan_fault.log
	grep -q "has orientation R0, expected MY" $(LOGS)/check_floorplan_fault.log
	! DAMAGE=chain $(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan_chain_fault.log
	grep -q "does not reach scan_out" $(LOGS)/check_floorplan_chain_fault.log
	! DAMAGE=outline $(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan_outline_fault.log
	grep -q "differs from the frozen outline" $(LOGS)/check_floorplan_outline_fault.log

check-reset-x: $(BUILD)/1_synth.v
	scripts/checks/reset_x.sh rtl
	scripts/checks/reset_x.sh netlist

check-vt: $(BUILD)/6_final.odb
	$(OPENROAD) -db $< scripts/checks/vt_mix.tcl

check-utilization: $(BUILD)/6_final.odb
	UTILIZATION="45 56" ASPECT="1.25 1.35" $(OPENROAD) -db $< scripts/checks/utilization.tcl

check-latency:
	scripts/checks/bfly_latency.sh

# DAMAGE=1 swaps the load and idle windows, which must fail
.PHONY: check-idle
check-idle: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	NETLIST=$(BUILD)/6_final.v DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef WORK=$(BUILD)/idle_ratio \
	  scripts/checks/idle_ratio.sh |& tee $(LOGS)/check_idle.log

check-scan: $(BUILD)/6_final.odb
	scripts/checks/scan_shift.sh |& tee $(LOGS)/check_scan.log

check-clock: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	SPEF=$(BUILD)/6_final.spef $(OPENROAD) -db $< scripts/checks/clock_tree.tcl |& tee $(LOGS)/check_clock_slow.log
	SPEF=$(BUILD)/6_final.spef CORNER=fast $(OPENROAD) -db $< scripts/checks/clock_tree.tcl |& tee $(LOGS)/check_clock_fast.log

model:
	python3 model/ldm_model.py

cases:
	python3 model/gen_cases.py

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views of $(BUILD)'s final database are written to VIEW_BUILD, and the
# small ones are copied to views/, where they are kept. The Liberty views
# take one session for each corner, so make -j3 runs the corners together.
VIEW_BUILD   ?= build/views
VIEW_THREADS ?= 1
VIEW_CORNERS  = SS TT FF
VIEW_SMALL    = ldm.lef ldm_func.sdc ldm_shift.sdc ldm_scan.txt ldm_manifest.txt \
                $(foreach corner,$(VIEW_CORNERS),ldm_$(corner).lib ldm_$(corner)_min.lib ldm_$(corner)_arrival.tcl)
VIEW_RUN      = VIEWS=$(VIEW_BUILD) THREADS=$(VIEW_THREADS) $(OPENROAD)

.PHONY: views build-views check-views check-views-fault
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/ldm_$(corner)_drive.sdc)

# build-views leaves views/ as it is, for the sign-off command to compare
build-views: $(VIEW_BUILD)/ldm_manifest.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/ldm_$(corner).lib)

views: build-views
	mkdir -p views
	cp $(addprefix $(VIEW_BUILD)/,$(VIEW_SMALL)) views/

$(VIEW_BUILD)/ldm.lef: $(BUILD)/6_final.odb flow/scripts/views.tcl sdc/ldm_func.sdc sdc/ldm_shift.sdc $(SETUP)
	mkdir -p $(VIEW_BUILD)
	$(VIEW_RUN) flow/scripts/views.tcl |& tee $(VIEW_BUILD)/views.log

$(VIEW_BUILD)/ldm_%_drive.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/scripts/views_drive.tcl sdc/ldm_func.sdc $(SETUP) $(LIBRARY)
	mkdir -p $(VIEW_BUILD)
	CORNER=$* $(VIEW_RUN) flow/scripts/views_drive.tcl |& tee $(VIEW_BUILD)/ldm_$*_drive.log

$(VIEW_BUILD)/ldm_%.lib: $(VIEW_BUILD)/ldm_%_drive.sdc flow/scripts/views_liberty.tcl
	CORNER=$* $(VIEW_RUN) flow/scripts/views_liberty.tcl |& tee $(VIEW_BUILD)/ldm_$*_liberty.log

$(VIEW_BUILD)/ldm_manifest.txt: $(VIEW_BUILD)/ldm.lef $(BUILD)/6_final.gds $(BUILD)/6_final.spef flow/scripts/views_large.sh
	flow/scripts/views_large.sh $(BUILD) $(VIEW_BUILD) $@ |& tee $(VIEW_BUILD)/views_large.log

check-views:
	mkdir -p $(VIEW_BUILD)
	VIEW_BUILD=$(VIEW_BUILD) scripts/checks/views_timing.sh |& tee $(VIEW_BUILD)/check_views.log

# one clock-to-output arc 20 ps slower must fail
check-views-fault:
	mkdir -p $(VIEW_BUILD)
	! DAMAGE=1 CORNERS=SS VIEW_BUILD=$(VIEW_BUILD) scripts/checks/views_timing.sh |& tee $(VIEW_BUILD)/check_views_fault.log
	grep -q "apb_pready .*setup .*difference" $(VIEW_BUILD)/check_views_fault.log
