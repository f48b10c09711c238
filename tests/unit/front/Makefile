# ============================================================================
# Makefile : front-end unit testbench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/front

RTL = $(ROOT)/rtl/ldm_pkg.sv \
      $(ROOT)/rtl/ldm_reset_sync.sv \
      $(ROOT)/rtl/ldm_sync.sv \
      $(ROOT)/rtl/ldm_clock_gate.sv \
      $(ROOT)/rtl/ldm_sram_sb.sv \
      $(ROOT)/rtl/ldm_regs.sv \
      $(ROOT)/rtl/ldm_desc_queue.sv \
      $(ROOT)/rtl/ldm_sequencer.sv \
      $(ROOT)/rtl/ldm_input_writer.sv \
      $(ROOT)/rtl/ldm.sv

BENCH = ICGx1_ASAP7_75t_R.sv \
        fakeram7_2048x39.sv \
        stand_in_idft.sv \
        stand_in_weight.sv \
        stand_in_demapper.sv \
        stand_in_deinterleave.sv \
        tb_front.sv

.PHONY: run clean

run: $(BUILD)/Vtb_front
	$(BUILD)/Vtb_front | tee $(BUILD)/tb_front.log
	grep -q "^PASS tb_front" $(BUILD)/tb_front.log

# Splitting is off because Verilator 5.046 splits the long initial block of the
# testbench between a fork and its join and then fails to compile it.
$(BUILD)/Vtb_front: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
	  --top-module tb_front --Mdir $(BUILD) -o Vtb_front $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
