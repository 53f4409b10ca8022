# Physical design of fpe_encoder, through placement

FLOW_RUN ?= base
FLOW_THREADS ?= 8
FLOW_TOP ?= fpe_encoder
FLOW_RTL ?= rtl/fpe_pkg.sv $(filter-out rtl/fpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CONGESTION ?= 1

FLOW_DIR := build/flow/$(FLOW_RUN)
FLOW_SDC := constraints/fpe_encoder_func.sdc constraints/fpe_encoder_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/stage.sh
FLOW_OPENROAD := flow/common.tcl $(FLOW_COMMON)

export RUN_DIR = $(FLOW_DIR)
export FLOW_TOP
export FLOW_RTL
export THREADS = $(FLOW_THREADS)
export SDC_FUNC = constraints/fpe_encoder_func.sdc
export PLACE_CONGESTION = $(FLOW_CONGESTION)
export TMPDIR = /tmp

STAGE = sh flow/stage.sh
OPENROAD = openroad -no_splash -exit

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-bad flow-clean FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/5_place.odb

# Each stage checks the hash of its inputs, so make always asks it
$(FLOW_DIR)/1_synth.v: FORCE
	@STAGE_KEY="$(FLOW_TOP)" $(STAGE) $(FLOW_DIR)/1_synth.hash $@ \
	  flow/synth.tcl flow/abc_delay.script $(FLOW_COMMON) $(FLOW_RTL) -- \
	  sh -c 'mkdir -p $(FLOW_DIR) && yosys -c flow/synth.tcl > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }'

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v FORCE
	@STAGE_KEY="$(FLOW_TOP)" $(STAGE) $(FLOW_DIR)/2_floorplan.hash $@ \
	  $< flow/floorplan.tcl flow/scan_insert.tcl $(FLOW_OPENROAD) -- \
	  sh -c '$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }'

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAGE) $(FLOW_DIR)/3_pdn.hash $@ \
	  $< flow/pdn.tcl $(FLOW_OPENROAD) -- \
	  sh -c '$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/3_pdn.log; exit 1; }'

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/3_pdn.odb FORCE
	@STAGE_KEY="$(FLOW_CONGESTION)" $(STAGE) $(FLOW_DIR)/5_place.hash $@ \
	  $< flow/place.tcl flow/scan_stitch.tcl flow/place_reports.tcl flow/place_image.py \
	  $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c '$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/5_place.log 2>&1 || { tail -20 $(FLOW_DIR)/5_place.log; exit 1; }'

check-floorplan: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Each bad database must fail the check named on its first line
FLOORPLAN_BAD := $(sort $(wildcard tests/cases/floorplan_bad/*.tcl))

check-floorplan-bad: $(FLOW_DIR)/5_place.odb
	@for case in $(FLOORPLAN_BAD); do \
	  name=$$(basename $$case .tcl); \
	  bad=$(FLOW_DIR)/bad/$$name; \
	  mkdir -p $$bad; \
	  cp $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/scan_chains.txt $$bad/; \
	  BAD_IN=$(FLOW_DIR)/5_place.odb BAD_OUT=$$bad/5_place.odb $(OPENROAD) $$case > $$bad/break.log 2>&1 || { echo "$$name: could not build the bad database"; exit 1; }; \
	  if RUN_DIR=$$bad $(OPENROAD) scripts/check_floorplan.tcl > $$bad/check.log 2>&1; then \
	    echo "$$name: check passed a bad database"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  grep "^FAIL $$expected:" $$bad/check.log | sed "s/^/$$name: /" || { echo "$$name: no FAIL on $$expected"; exit 1; }; \
	done

flow-clean:
	rm -rf $(FLOW_DIR)
