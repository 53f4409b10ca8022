# Functional ECOs on routed databases: the trial, ECO 1 on the base and
# ECO 2 on ECO 1. Each runs flow/functional_eco.tcl with its table in eco/,
# then the base's finish and views scripts in its own folder.

ECO_START_trial := build/flow/base/8_final.odb
ECO_START_eco1 := build/flow/base/8_final.odb
ECO_START_eco2 := build/flow/eco1/8_final.odb
ECO_THREADS ?= 8

.PHONY: eco-trial eco-trial-report

# $(1): the ECO's name
define eco_layout
$(1)_dir := build/flow/$(1)

build/flow/$(1)/7_split.odb: FORCE
	$$(call require,$$(ECO_START_$(1)),$$(if $$(filter eco2,$(1)),eco1-layout,finish))
	@STAGE_KEY="threads $$(ECO_THREADS)" $$(STAGE) build/flow/$(1)/7_split.hash $$@ \
	  $$(ECO_START_$(1)) $$(dir $$(ECO_START_$(1)))6_scan_chains.txt eco/$(1).tcl $$(wildcard eco/$(1)_patch.v) \
	  flow/functional_eco.tcl flow/held_route.tcl flow/eco_patch.tcl $$(FLOW_OPENROAD) $$(FLOW_SDC) /opt/signoff/sdc.tcl \
	  $$(FLOW_HOME)/platforms/asap7/setRC.tcl -- \
	  sh -c 'dir=build/flow/$(1); mkdir -p $$$$dir/reports; rm -f $$$$dir/reports/$(1).txt; \
	         if [ -f eco/$(1)_patch.v ]; then RUN_DIR=$$$$dir ECO_PATCH=eco/$(1)_patch.v yosys -c flow/eco_patch.tcl > $$$$dir/$(1)_patch.log 2>&1 || \
	           { tail -20 $$$$dir/$(1)_patch.log; exit 1; }; fi; \
	         export RUN_DIR=$$$$dir ECO_NAME=$(1) ECO_START=$$(ECO_START_$(1)) THREADS=$$(ECO_THREADS); \
	         ECO_STEP=edit $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_edit.log 2>&1 || { tail -20 $$$$dir/$(1)_edit.log; exit 1; }; \
	         for round in 1 2 3 4 5 6; do \
	           ECO_STEP=route ECO_ROUND=$$$$round $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_route_$$$$round.log 2>&1 || \
	             { tail -20 $$$$dir/$(1)_route_$$$$round.log; exit 1; }; \
	           ECO_STEP=check ECO_ROUND=$$$$round $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_check_$$$$round.log 2>&1; status=$$$$?; \
	           test $$$$status -eq 3 || break; \
	         done; \
	         test $$$$status -eq 0 || { tail -20 $$$$dir/$(1)_check_$$$$round.log; exit 1; }; \
	         ECO_STEP=extract $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_extract.log 2>&1 || { tail -20 $$$$dir/$(1)_extract.log; exit 1; }; \
	         ECO_STEP=report ECO_CORNER=ss $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_report_ss.log 2>&1 & \
	         ECO_STEP=report ECO_CORNER=ff $$(OPENROAD) flow/functional_eco.tcl > $$$$dir/$(1)_report_ff.log 2>&1; status=$$$$?; \
	         wait $$$$! && test $$$$status -eq 0 || { tail -20 $$$$dir/$(1)_report_*.log; exit 1; }; \
	         cat $$$$dir/reports/$(1).txt'
endef

# A make of the base's stages in an ECO's folder (FLOW_RUN=eco1, for the
# synthesis of the patched RTL) must not see these rules
ifeq ($(FLOW_RUN),base)
$(foreach eco,trial eco1 eco2,$(eval $(call eco_layout,$(eco))))

# The patched RTL synthesized by the base's script, for the equivalence
# check; then fill, GDS and views by the base's scripts in the ECO's folder
define eco_products
build/flow/$(1)/1_synth.v: FORCE
	@$$(MAKE) --no-print-directory eco-src ECO=$(1)
	@$$(MAKE) --no-print-directory synth FLOW_RUN=$(1) FLOW_RTL="$$(patsubst rtl/%,build/eco/$(1)/src/rtl/%,$$(FLOW_RTL))"

build/flow/$(1)/8_final.gds: build/flow/$(1)/7_split.odb FORCE
	@$$(STAGE) build/flow/$(1)/8_final.hash $$@ \
	  $$< build/flow/$(1)/7_split.spef flow/finish.tcl flow/grid_stacks.tcl $$(FLOW_OPENROAD) $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -- \
	  sh -c 'RUN_DIR=build/flow/$(1) $$(OPENROAD) flow/finish.tcl > build/flow/$(1)/8_final.log 2>&1 || { tail -20 build/flow/$(1)/8_final.log; exit 1; }'

build/flow/$(1)/views/fpe_encoder.lef: build/flow/$(1)/8_final.gds FORCE
	@$$(STAGE) build/flow/$(1)/views.hash $$@ \
	  build/flow/$(1)/8_final.odb build/flow/$(1)/8_final.spef flow/views.tcl $$(FLOW_OPENROAD) $$(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c 'for corner in ff tt ss; do RUN_DIR=build/flow/$(1) VIEW_CORNER=$$$$corner $$(OPENROAD) flow/views.tcl > build/flow/$(1)/views_$$$$corner.log 2>&1 || \
	         { tail -20 build/flow/$(1)/views_$$$$corner.log; exit 1; }; done'

.PHONY: $(1)-layout
$(1)-layout: build/flow/$(1)/1_synth.v build/flow/$(1)/views/fpe_encoder.lef
endef

$(foreach eco,eco1 eco2,$(eval $(call eco_products,$(eco))))

# ECO 2 starts from ECO 1's final database: under make -j it waits for it
build/flow/eco2/7_split.odb: | eco1-layout
endif

eco-trial: build/flow/trial/7_split.odb

# Skew and port registers at SS and FF, and the clock slew at TT, on the trial
eco-trial-report: eco-trial
	CHECK_DB=build/flow/trial/7_split.odb RUN_DIR=build/flow/trial $(OPENROAD) scripts/clock_report.tcl > build/flow/trial/clock_report.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|insertion)" build/flow/trial/clock_report.log; \
	  CHECK_DB=build/flow/trial/7_split.odb RUN_DIR=build/flow/trial ROOM_CORNER=tt $(OPENROAD) scripts/eco_room.tcl > build/flow/trial/room_tt.log 2>&1 || status=1; \
	  sed -n '/slowest/,/^$$/p' build/flow/trial/reports/eco_room_tt.txt; exit $$status

# Sign-off of an ECO's final layout, then the own checks on it: skew and port
# registers, reserved M7 tracks, SLVT share, scan shift through every chain
# with the new flops in it, and the four-state reset check on its netlist
ECO_CHECKS = m7-tracks clock-report vt-share scan-shift reset-xcheck-final

.PHONY: signoff-eco1 signoff-eco2 eco-checks-eco1 eco-checks-eco2

signoff-eco1 signoff-eco2: signoff-%: %-layout
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/fpe_encoder_$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1 || status=1; \
	tail -1 build/signoff/$*.log; \
	$(MAKE) --no-print-directory eco-checks-$* > build/signoff/$*_checks.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)|Error" build/signoff/$*_checks.log; \
	exit $$status

eco-checks-eco1 eco-checks-eco2: eco-checks-%:
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) FLOW_RUN=$* CHECK_STAGE=8_final || status=1; \
	exit $$status
