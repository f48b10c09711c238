# ============================================================================
# Makefile : Glenboro-LDM implementation flow
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD   ?= build/ldm
export BUILD
LOGS     = $(BUILD)/logs
REPORTS  = $(BUILD)/reports
STAMPS   = $(BUILD)/stamps
YOSYS    = yosys
OPENROAD = openroad -no_init -no_splash -exit

SETUP   = flow/ldm/setup.tcl
LIBRARY = $(wildcard flow/lib/*.tcl)
RTL     = $(wildcard rtl/*.sv)
SDC     = sdc/ldm_func.sdc

OUTPUTS = $(addprefix $(BUILD)/,1_synth.v 2_floorplan.odb 3_1_scan.odb 3_2_place_gp.odb \
  3_3_scan_chains.odb 3_4_resize.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
  5_2_route.spef 5_3_eco.odb 5_3_eco.spef 5_3_fix.odb 5_3_fix.spef 5_4_recover.odb 6_final.odb 6_final.spef 6_final.gds)

.PHONY: synth floorplan scan place cts route final signoff record stamps-adopt ci-flow check-floorplan check-floorplan-fault check-sram-derate check-sram-derate-fault check-reset-x check-sb-ports check-sb-ports-fault check-vt check-utilization check-latency check-scan check-clock model cases ci clean

# A stage that fails leaves no output, so that a half-written database is
# never taken for a built one.
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
# Every output X of the flow depends on stamps/X.inputs, the SHA-256 list of
# the stage's inputs, and stamps/X.built keeps the list that X was built
# from. Each list holds the previous stage's list and output, so a change
# reaches every later stage, and file dates play no part.
previous = $(STAMPS)/$(1).inputs $(BUILD)/$(1)
RECORD   = cp $(STAMPS)/$(@F).inputs $(STAMPS)/$(@F).built

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_1_scan.odb
place: $(BUILD)/3_place.odb

$(STAMPS)/1_synth.v.inputs: $(RTL) flow/scripts/synth.tcl $(SETUP)
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.v.inputs
	mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c flow/scripts/synth.tcl |& tee $(LOGS)/1_synth.log > /dev/null
	$(RECORD)

$(STAMPS)/2_floorplan.odb.inputs: $(call previous,1_synth.v) flow/scripts/floorplan.tcl flow/ldm/floorplan.tcl flow/ldm/pdn.tcl flow/ldm/grid.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.odb.inputs
	$(OPENROAD) flow/scripts/floorplan.tcl |& tee $(LOGS)/2_floorplan.log
	$(RECORD)

$(STAMPS)/3_1_scan.odb.inputs: $(call previous,2_floorplan.odb) flow/scripts/scan.tcl $(SETUP) $(LIBRARY)
$(BUILD)/3_1_scan.odb: $(STAMPS)/3_1_scan.odb.inputs
	$(OPENROAD) flow/scripts/scan.tcl |& tee $(LOGS)/3_1_scan.log
	$(RECORD)

$(STAMPS)/3_2_place_gp.odb.inputs: $(call previous,3_1_scan.odb) flow/scripts/global_place.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/3_2_place_gp.odb: $(STAMPS)/3_2_place_gp.odb.inputs
	$(OPENROAD) flow/scripts/global_place.tcl |& tee $(LOGS)/3_2_place_gp.log
	$(RECORD)

$(STAMPS)/3_3_scan_chains.odb.inputs: $(call previous,3_2_place_gp.odb) flow/scripts/scan_chains.tcl $(SETUP) $(LIBRARY)
$(BUILD)/3_3_scan_chains.odb: $(STAMPS)/3_3_scan_chains.odb.inputs
	$(OPENROAD) flow/scripts/scan_chains.tcl |& tee $(LOGS)/3_3_scan_chains.log
	$(RECORD)

$(STAMPS)/3_4_resize.odb.inputs: $(call previous,3_3_scan_chains.odb) flow/scripts/resize.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/3_4_resize.odb: $(STAMPS)/3_4_resize.odb.inputs
	$(OPENROAD) flow/scripts/resize.tcl |& tee $(LOGS)/3_4_resize.log
	$(RECORD)

$(STAMPS)/3_place.odb.inputs: $(call previous,3_4_resize.odb) flow/scripts/place.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/3_place.odb: $(STAMPS)/3_place.odb.inputs
	$(OPENROAD) flow/scripts/place.tcl |& tee $(LOGS)/3_5_place.log
	$(RECORD)

$(STAMPS)/4_cts.odb.inputs: $(call previous,3_place.odb) flow/scripts/cts.tcl flow/ldm/clock.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.odb.inputs
	$(OPENROAD) flow/scripts/cts.tcl |& tee $(LOGS)/4_cts.log
	$(RECORD)

$(STAMPS)/5_1_grt.odb.inputs: $(call previous,4_cts.odb) flow/scripts/global_route.tcl flow/ldm/clock.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt.odb.inputs
	$(OPENROAD) flow/scripts/global_route.tcl |& tee $(LOGS)/5_1_grt.log
	$(RECORD)

$(STAMPS)/5_2_route.odb.inputs: $(call previous,5_1_grt.odb) flow/scripts/detail_route.tcl flow/ldm/clock.tcl $(SETUP) $(LIBRARY)
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route.odb.inputs
	$(OPENROAD) flow/scripts/detail_route.tcl |& tee $(LOGS)/5_2_route.log
	$(RECORD)

# parasitics of the routed stages
$(STAMPS)/5_2_route.spef.inputs: $(call previous,5_2_route.odb) flow/scripts/extract.tcl $(SETUP)
$(STAMPS)/5_3_eco.spef.inputs: $(call previous,5_3_eco.odb) flow/scripts/extract.tcl $(SETUP)
$(STAMPS)/5_3_fix.spef.inputs: $(call previous,5_3_fix.odb) flow/scripts/extract.tcl $(SETUP)
$(STAMPS)/6_final.spef.inputs: $(call previous,6_final.odb) flow/scripts/extract.tcl $(SETUP)
$(BUILD)/%.spef: $(STAMPS)/%.spef.inputs
	STAGE=$* $(OPENROAD) flow/scripts/extract.tcl |& tee $(LOGS)/$*_extract.log
	$(RECORD)

$(STAMPS)/5_3_eco.odb.inputs: $(call previous,5_2_route.odb) $(call previous,5_2_route.spef) flow/scripts/eco.tcl flow/ldm/eco.tcl flow/ldm/clock.tcl flow/ldm/grid.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco.odb.inputs
	$(OPENROAD) flow/scripts/eco.tcl |& tee $(LOGS)/5_3_eco.log
	$(RECORD)

$(STAMPS)/5_3_fix.odb.inputs: $(call previous,5_3_eco.odb) $(call previous,5_3_eco.spef) flow/scripts/fix.tcl flow/ldm/clock.tcl flow/ldm/eco.tcl flow/ldm/fix.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/5_3_fix.odb: $(STAMPS)/5_3_fix.odb.inputs
	$(OPENROAD) flow/scripts/fix.tcl |& tee $(LOGS)/5_3_fix.log
	$(RECORD)

$(STAMPS)/5_4_recover.odb.inputs: $(call previous,5_3_fix.odb) $(call previous,5_3_fix.spef) flow/scripts/recover.tcl flow/ldm/eco.tcl flow/ldm/fix.tcl flow/ldm/clock.tcl $(SDC) $(SETUP) $(LIBRARY)
$(BUILD)/5_4_recover.odb: $(STAMPS)/5_4_recover.odb.inputs
	$(OPENROAD) flow/scripts/recover.tcl |& tee $(LOGS)/5_4_recover.log
	$(RECORD)

$(STAMPS)/6_final.odb.inputs: $(call previous,5_4_recover.odb) flow/scripts/final.tcl $(SETUP)
$(BUILD)/6_final.odb: $(STAMPS)/6_final.odb.inputs
	$(OPENROAD) flow/scripts/final.tcl |& tee $(LOGS)/6_final.log
	$(RECORD)

# The layer map and LEF paths of the stream-out come from the kit's KLayout
# technology, copied into the build with this design's LEFs. The final
# database stands for the DEF, which the same stage writes.
$(STAMPS)/6_final.gds.inputs: $(call previous,6_final.odb) scripts/stream_out.sh
$(BUILD)/6_final.gds: $(STAMPS)/6_final.gds.inputs
	scripts/stream_out.sh $(BUILD) |& tee $(LOGS)/6_gds.log
	$(RECORD)

cts: $(BUILD)/4_cts.odb
signoff: $(BUILD)/6_final.gds
	scripts/signoff.sh

# a full sign-off run that writes its figures to runs/signoff.csv, which
# the release run then compares with
record: $(BUILD)/6_final.gds
	signoff run signoff/ldm.toml --record -j $${SIGNOFF_JOBS:-12} |& tee $(LOGS)/signoff_record.log

route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.spef

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------
# Stamps are made in a dry run too (the + prefix), so that make -n lists
# only the stages that would run.
$(STAMPS)/%.inputs: FORCE
	+@scripts/stamp.sh $@ $(SETTINGS) $(filter-out FORCE,$^)

FORCE:

# setup repair limits, which the environment can override
$(addprefix $(STAMPS)/,3_place.odb.inputs 4_cts.odb.inputs 5_1_grt.odb.inputs 5_3_eco.odb.inputs): \
  private SETTINGS = REPAIR_TNS=$(REPAIR_TNS) REPAIR_ITERATIONS=$(REPAIR_ITERATIONS)

# Adoption takes the outputs present as built from the current inputs, and
# checks nothing. It suits a build folder made before the stamps or copied
# without them. The outputs are held old (-o) while the lists are made.
stamps-adopt:
	$(MAKE) $(addprefix -o ,$(OUTPUTS)) $(OUTPUTS:$(BUILD)/%=$(STAMPS)/%.inputs)
	for output in $(notdir $(OUTPUTS)); do \
	  if [ -e $(BUILD)/$$output ]; then cp $(STAMPS)/$$output.inputs $(STAMPS)/$$output.built; fi; \
	done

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

# The SRAM hold checks must read 1.10 times the library's in both modes. The
# fault copy of the functional constraints lacks the early check derate.
check-sram-derate: $(BUILD)/2_floorplan.odb
	SDC=sdc/ldm_func.sdc $(OPENROAD) -db $< scripts/checks/sram_hold_derate.tcl |& tee $(LOGS)/check_sram_derate_func.log
	SDC=sdc/ldm_shift.sdc $(OPENROAD) -db $< scripts/checks/sram_hold_derate.tcl |& tee $(LOGS)/check_sram_derate_shift.log

check-sram-derate-fault: $(BUILD)/2_floorplan.odb
	grep -v -- "-early 1.10 -cell_check" sdc/ldm_func.sdc > $(BUILD)/sram_derate_fault.sdc
	! SDC=$(BUILD)/sram_derate_fault.sdc $(OPENROAD) -db $< scripts/checks/sram_hold_derate.tcl |& tee $(LOGS)/check_sram_derate_fault.log
	grep -q "ratio 1.000: FAIL" $(LOGS)/check_sram_derate_fault.log

check-reset-x: $(BUILD)/1_synth.v
	scripts/checks/reset_x.sh rtl
	NETLIST=$(BUILD)/1_synth.v scripts/checks/reset_x.sh netlist

# The bench runs with the symbol-buffer port check bound into the writer.
# The fault case makes the writer see stage 1 a cycle late, which must fail.
check-sb-ports:
	mkdir -p $(LOGS)
	scripts/checks/sb_ports.sh |& tee $(LOGS)/check_sb_ports.log

check-sb-ports-fault:
	mkdir -p $(LOGS)
	! DAMAGE=reading scripts/checks/sb_ports.sh test=workload |& tee $(LOGS)/check_sb_ports_fault.log
	grep -q "read and written in one cycle" $(LOGS)/check_sb_ports_fault.log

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
	NETLIST=$(BUILD)/6_final.v CHAINS=$(BUILD)/scan_chains.txt scripts/checks/scan_shift.sh |& tee $(LOGS)/check_scan.log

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
# Timing and recovery reports
# ---------------------------------------------------------------------------
# Each reads the databases already in $(BUILD) and fails when one is
# missing, so that a report never starts the flow.
.PHONY: timing-report recovery-report hold-report

# setup and hold of the final database, by corner and mode
timing-report:
	mkdir -p $(LOGS)
	STAGE=6_final scripts/timing_report.sh |& tee $(LOGS)/timing_report.log

# Vt mix, leakage and timing before and after leakage recovery
recovery-report:
	mkdir -p $(LOGS)
	scripts/checks/recovery_report.sh |& tee $(LOGS)/recovery_report.log

# hold buffers of the final database by the paths they serve, at FF
hold-report:
	mkdir -p $(REPORTS)
	test -f $(BUILD)/6_final.odb
	SPEF=$(BUILD)/6_final.spef CSV=$(REPORTS)/hold_buffers.csv $(OPENROAD) -db $(BUILD)/6_final.odb \
	  scripts/hold_buffers.tcl |& tee $(REPORTS)/hold_buffers.log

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
