# Unit testbenches of the line packer, register port and register file

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl
RTL   := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique -j 4
RUN_FLAGS := +verilator+rand+reset+2

PACKER_SOURCES := $(RTL)/fpe_pkg.sv $(RTL)/fpe_line_packer.sv $(RTL)/fpe_sram_256x128.sv \
                  $(RTL)/fpe_clock_gate.sv $(MODELS)/fakeram_256x128.sv \
                  $(MODELS)/ICGx1_ASAP7_75t_R.sv tb_line_packer.sv
REG_SOURCES := $(RTL)/fpe_pkg.sv $(RTL)/fpe_reg_port.sv $(RTL)/fpe_reg_file.sv $(RTL)/fpe_sync.sv \
               $(RTL)/fpe_reset_sync.sv $(RTL)/fpe_clock_gate.sv \
               $(MODELS)/ICGx1_ASAP7_75t_R.sv tb_reg_port.sv

.PHONY: all packer reg clean

all: packer reg

$(BUILD)/packer/obj_dir/tb_line_packer: $(PACKER_SOURCES)
	mkdir -p $(BUILD)/packer
	cd $(BUILD)/packer && verilator $(VERILATOR_FLAGS) $(abspath $(PACKER_SOURCES)) --top-module tb_line_packer -o tb_line_packer

$(BUILD)/regport/obj_dir/tb_reg_port: $(REG_SOURCES)
	mkdir -p $(BUILD)/regport
	cd $(BUILD)/regport && verilator $(VERILATOR_FLAGS) $(abspath $(REG_SOURCES)) --top-module tb_reg_port -o tb_reg_port

packer: $(BUILD)/packer/obj_dir/tb_line_packer
	set -e; for seed in 1 2 3 4; do \
	  for test in mixed throughput stall; do \
	    $< +test=$$test +seed=$$seed $(RUN_FLAGS) | tee $(BUILD)/packer/$$test.$$seed.log | grep -E '^(PASS|FAIL)'; \
	    grep -q '^PASS' $(BUILD)/packer/$$test.$$seed.log; \
	  done; \
	done

reg: $(BUILD)/regport/obj_dir/tb_reg_port
	set -e; for periods in 0.943:8.0 5.0:5.0 2.1:8.0 8.0:8.0 1.3:2.7 7.0:3.0; do \
	  core=$${periods%%:*}; reg=$${periods##*:}; \
	  $< +core_period=$$core +reg_period=$$reg $(RUN_FLAGS) | tee $(BUILD)/regport/run.$$core.$$reg.log | grep -E '^(PASS|FAIL)'; \
	  grep -q '^PASS' $(BUILD)/regport/run.$$core.$$reg.log; \
	done

clean:
	rm -rf $(BUILD)/packer $(BUILD)/regport
