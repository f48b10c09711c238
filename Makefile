# ============================================================================
# Makefile : Glenboro-LDM implementation flow
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD    = build/ldm
LOGS     = $(BUILD)/logs
REPORTS  = $(BUILD)/reports
YOSYS    = yosys
OPENROAD = openroad -no_init -no_splash -exit

SETUP   = flow/ldm/setup.tcl
LIBRARY = $(wildcard flow/lib/*.tcl)
RTL     = $(wildcard rtl/*.sv)

.PHONY: synth floorplan scan place ci-flow check-floorplan check-floorplan-fault check-reset-x check-vt check-utilization check-latency model cases ci clean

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

$(BUILD)/3_place.odb: $(BUILD)/3_2_place_gp.odb flow/scripts/place.tcl $(SETUP) $(LIBRARY)
	$(OPENROAD) flow/scripts/place.tcl |& tee $(LOGS)/3_3_place.log

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
ci-flow: $(BUILD)/3_2_place_gp.odb

check-floorplan: $(BUILD)/3_2_place_gp.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan.log

# the check must fail on a database with one symbol buffer turned
check-floorplan-fault: $(BUILD)/3_2_place_gp.odb
	! DAMAGE=rotate $(OPENROAD) -db $< scripts/check_floorplan.tcl |& tee $(LOGS)/check_floorplan_fault.log
	grep -q "has orientation R0, expected MY" $(LOGS)/check_floorplan_fault.log

check-reset-x: $(BUILD)/1_synth.v
	scripts/checks/reset_x.sh rtl
	scripts/checks/reset_x.sh netlist

check-vt: $(BUILD)/3_place.odb
	$(OPENROAD) -db $< scripts/checks/vt_mix.tcl

check-utilization: $(BUILD)/3_place.odb
	UTILIZATION="45 56" ASPECT="1.25 1.35" $(OPENROAD) -db $< scripts/checks/utilization.tcl

check-latency:
	scripts/checks/bfly_latency.sh

model:
	python3 model/ldm_model.py

cases:
	python3 model/gen_cases.py

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
