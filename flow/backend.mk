# Physical design of fpe_encoder from the clock tree to the hand-off views, and
# the back-end checks

export SDC_SHIFT = constraints/fpe_encoder_shift.sdc

CHECK_STAGE ?= 6_cts
BACKFLOW_DIR := build/backflow/$(FLOW_RUN)
bad_cases = $(or $(sort $(wildcard tests/cases/backflow_bad/$(1)_*)),$(error no bad case for $(1) in tests/cases/backflow_bad))

.PHONY: cts global-route route eco split finish gds views clock-report vt-share scan-shift reset-xcheck reset-xcheck-final \
        clock-report-bad vt-share-bad scan-shift-bad reset-xcheck-bad split-check-bad backflow-bad \
        port-delays port-delays-bad

cts: $(FLOW_DIR)/6_cts.odb
global-route: $(FLOW_DIR)/7_global_route.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
split: $(FLOW_DIR)/7_split.odb
finish gds: $(FLOW_DIR)/8_final.gds
views: $(FLOW_DIR)/views/fpe_encoder.lef

# The placed database and the synthesized netlist are read as they stand, by
# content, so the back end never starts a new placement of its own.
define require
	@test -f $(1) || { echo "$(1) is missing: run make $(2) FLOW_RUN=$(FLOW_RUN) first"; exit 1; }
endef

# The tree, then its timing repair in a session of its own. Sinks of a tree
# net farther than TREE_NET_REACH um from its driver get a repeater (see
# flow/cts.tcl): on run base-8's placement, 45 um gave 8 repeaters and
# repaired hold at global route (+5.2 ps), though the register arrivals
# still spread over 57 ps at FF there; 30 um gave 29 and left -30.6 ps.
export TREE_NET_REACH = 45
$(FLOW_DIR)/6_tree.odb: FORCE
	$(call require,$(FLOW_DIR)/5_place.odb,place)
	@STAGE_KEY="reach $(TREE_NET_REACH)" $(STAGE) $(FLOW_DIR)/6_tree.hash $@ \
	  $(FLOW_DIR)/5_place.odb flow/cts.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c '$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/6_tree.log 2>&1 || { tail -20 $(FLOW_DIR)/6_tree.log; exit 1; }'

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_tree.odb FORCE
	@$(STAGE) $(FLOW_DIR)/6_cts.hash $@ \
	  $< $(FLOW_DIR)/scan_chains.txt flow/cts_repair.tcl flow/scan_order.tcl flow/hold_margins.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c '$(OPENROAD) flow/cts_repair.tcl > $(FLOW_DIR)/6_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/6_cts.log; exit 1; }'

# Global route and one repair, then detailed route in a stage of its own
$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/6_cts.odb FORCE
	@$(STAGE) $(FLOW_DIR)/7_global_route.hash $@ \
	  $< flow/global_route.tcl flow/hold_margins.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c '$(OPENROAD) flow/global_route.tcl > $(FLOW_DIR)/7_global_route.log 2>&1 || { tail -20 $(FLOW_DIR)/7_global_route.log; exit 1; }'

# Detailed routing runs alone on the machine, at a thread count of its own:
# its result depends on the count, so the count is part of the stage's key.
# At 8 threads it peaked at 31.6 to 35.8 GB and took 3.5 to 5 hours (runs
# base-3 route, base-4); the machine has 15 cores and 47 GB.
FLOW_ROUTE_THREADS ?= 12

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_global_route.odb FORCE
	@STAGE_KEY="threads $(FLOW_ROUTE_THREADS)" $(STAGE) $(FLOW_DIR)/7_route.hash $@ \
	  $< flow/route.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c 'THREADS=$(FLOW_ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(FLOW_DIR)/7_route.log 2>&1 || { tail -20 $(FLOW_DIR)/7_route.log; exit 1; }'

# Timing repair on the routed database, when extraction shows a violation
# FLOW_ECO=0 keeps the routed database as it is, for a first sign-off run
FLOW_ECO ?= 1
export FLOW_ECO

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_route.odb FORCE
	@STAGE_KEY="$(FLOW_ECO)" $(STAGE) $(FLOW_DIR)/7_eco.hash $@ \
	  $< flow/eco.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl -- \
	  sh -c 'for step in extract balance ss ff; do ECO_STEP=$$step $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/7_eco_$$step.log 2>&1 || \
	           { tail -20 $(FLOW_DIR)/7_eco_$$step.log; exit 1; }; done; \
	         ECO_STEP=report ECO_CORNER=ss $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/7_eco_report_ss.log 2>&1 & \
	         ECO_STEP=report ECO_CORNER=ff $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/7_eco_report_ff.log 2>&1; status=$$?; \
	         wait $$! && test $$status -eq 0 || { tail -20 $(FLOW_DIR)/7_eco_report_*.log; exit 1; }; \
	         cat $(FLOW_DIR)/reports/eco_timing.txt'

# Net split where a pin still misses its slew limit, clock drivers resized
# where a clock pin's slew at TT is over the target or clk_core's spread at
# SS or FF is over the skew target, and delay cells where
# hold is under its margin: new and resized cells, and only the changed nets
# routed again around the held wires of all others; then faster flavours on
# paths under the setup margin at SS where hold at FF allows
$(FLOW_DIR)/7_split.odb: $(FLOW_DIR)/7_eco.odb FORCE
	@STAGE_KEY="$(FLOW_ECO)" $(STAGE) $(FLOW_DIR)/7_split.hash $@ \
	  $< $(FLOW_DIR)/7_eco.spef flow/split.tcl flow/hold_margins.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl -- \
	  sh -c 'rm -f $(FLOW_DIR)/reports/split.txt $(FLOW_DIR)/7_split_extra.txt $(FLOW_DIR)/7_split_hold_*.txt $(FLOW_DIR)/7_split_setup_ss.txt $(FLOW_DIR)/7_split_clock.txt $(FLOW_DIR)/reports/split_check_*.rpt; \
	         for step in find clock skew hold_ss hold_ff edit; do \
	           SPLIT_STEP=$${step%_*} SPLIT_CORNER=$${step#hold_} $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_$$step.log 2>&1 || \
	             { tail -20 $(FLOW_DIR)/7_split_$$step.log; exit 1; }; done; \
	         for round in 1 2 3 4; do \
	           SPLIT_STEP=route SPLIT_ROUND=$$round $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_route_$$round.log 2>&1 || \
	             { tail -20 $(FLOW_DIR)/7_split_route_$$round.log; exit 1; }; \
	           SPLIT_STEP=check SPLIT_ROUND=$$round $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_check_$$round.log 2>&1; status=$$?; \
	           test $$status -eq 3 || break; \
	         done; \
	         test $$status -eq 0 || { tail -20 $(FLOW_DIR)/7_split_check_$$round.log; exit 1; }; \
	         SPLIT_STEP=extract $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_extract.log 2>&1 || \
	           { tail -20 $(FLOW_DIR)/7_split_extract.log; exit 1; }; \
	         for corner in ff ss; do \
	           SPLIT_STEP=setup SPLIT_CORNER=$$corner $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_setup_$$corner.log 2>&1 || \
	             { tail -20 $(FLOW_DIR)/7_split_setup_$$corner.log; exit 1; }; done; \
	         SPLIT_STEP=report SPLIT_CORNER=ss $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_report_ss.log 2>&1 & ss=$$!; \
	         SPLIT_STEP=report SPLIT_CORNER=tt $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_report_tt.log 2>&1 & tt=$$!; \
	         SPLIT_STEP=report SPLIT_CORNER=ff $(OPENROAD) flow/split.tcl > $(FLOW_DIR)/7_split_report_ff.log 2>&1; status=$$?; \
	         wait $$ss || status=1; wait $$tt || status=1; \
	         test $$status -eq 0 || { tail -20 $(FLOW_DIR)/7_split_report_*.log; exit 1; }; \
	         cat $(FLOW_DIR)/reports/split.txt'

# Fill, final database, DEF, netlist and GDS
$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/7_split.odb FORCE
	@$(STAGE) $(FLOW_DIR)/8_final.hash $@ \
	  $< flow/finish.tcl flow/grid_stacks.tcl $(FLOW_OPENROAD) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -- \
	  sh -c '$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/8_final.log 2>&1 || { tail -20 $(FLOW_DIR)/8_final.log; exit 1; }'

$(FLOW_DIR)/views/fpe_encoder.lef: $(FLOW_DIR)/8_final.gds FORCE
	@$(STAGE) $(FLOW_DIR)/views.hash $@ \
	  $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef flow/views.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c 'for corner in ff tt ss; do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/views_$$corner.log 2>&1 || \
	         { tail -20 $(FLOW_DIR)/views_$$corner.log; exit 1; }; done'

# Checks
# Each writes its stamp only when every line says PASS. CHECK_STAGE names
# the database that the layout checks read (6_cts by default); they read it
# as it stands and build no stage themselves.
CHECK_DB = $(FLOW_DIR)/$(CHECK_STAGE).odb

clock-report:
	$(call require,$(CHECK_DB),$(subst final,finish,$(word 2,$(subst _, ,$(CHECK_STAGE)))))
	@CHECK_DB=$(CHECK_DB) STAGE_KEY=$(CHECK_STAGE) $(STAGE) $(BACKFLOW_DIR)/clock_report_$(CHECK_STAGE).hash $(BACKFLOW_DIR)/clock_report_$(CHECK_STAGE).log \
	  $(CHECK_DB) scripts/clock_report.tcl $(FLOW_OPENROAD) $(FLOW_SDC) /opt/signoff/sdc.tcl -- \
	  sh -c 'mkdir -p $(BACKFLOW_DIR); $(OPENROAD) scripts/clock_report.tcl > $(BACKFLOW_DIR)/clock_report_$(CHECK_STAGE).log 2>&1; \
	         status=$$?; grep -E "^(PASS|FAIL|insertion|sram_lead)" $(BACKFLOW_DIR)/clock_report_$(CHECK_STAGE).log; exit $$status'

vt-share:
	$(call require,$(CHECK_DB),$(subst final,finish,$(word 2,$(subst _, ,$(CHECK_STAGE)))))
	@CHECK_DB=$(CHECK_DB) STAGE_KEY=$(CHECK_STAGE) $(STAGE) $(BACKFLOW_DIR)/vt_share_$(CHECK_STAGE).hash $(BACKFLOW_DIR)/vt_share_$(CHECK_STAGE).log \
	  $(CHECK_DB) scripts/vt_share.tcl flow/settings.tcl -- \
	  sh -c 'mkdir -p $(BACKFLOW_DIR); $(OPENROAD) scripts/vt_share.tcl > $(BACKFLOW_DIR)/vt_share_$(CHECK_STAGE).log 2>&1; \
	         status=$$?; grep -E "^(PASS|FAIL|cells)" $(BACKFLOW_DIR)/vt_share_$(CHECK_STAGE).log; exit $$status'

SCAN_DIR = $(BACKFLOW_DIR)/scan_shift_$(CHECK_STAGE)
# Placement stitches the chains by location; the tree stage orders them by
# clock leaf and writes 6_scan_chains.txt, which every later database holds
SCAN_CHAINS = $(FLOW_DIR)/$(if $(filter 5_place,$(CHECK_STAGE)),scan_chains.txt,6_scan_chains.txt)

scan-shift:
	$(call require,$(CHECK_DB),$(subst final,finish,$(word 2,$(subst _, ,$(CHECK_STAGE)))))
	@STAGE_KEY=$(CHECK_STAGE) $(STAGE) $(SCAN_DIR).hash $(SCAN_DIR)/simulation.log \
	  $(CHECK_DB) $(SCAN_CHAINS) $(wildcard scripts/scan_shift/*) tb/models/fakeram_256x128.sv -- \
	  sh -c 'mkdir -p $(SCAN_DIR) && NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(SCAN_DIR)/netlist.v $(OPENROAD) scripts/scan_shift/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 && \
	         sh scripts/scan_shift/run_scan_shift.sh $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(SCAN_DIR)'

reset-xcheck:
	$(call require,$(FLOW_DIR)/1_synth.v,synth)
	@$(STAGE) $(BACKFLOW_DIR)/reset_xcheck.hash $(BACKFLOW_DIR)/reset_xcheck/simulation.log \
	  $(FLOW_DIR)/1_synth.v scripts/reset_xcheck.sh scripts/scan_shift/cell_models.sh tests/reset_xcheck/fpe_reset_xcheck_tb.sv tb/models/fakeram_256x128.sv -- \
	  sh scripts/reset_xcheck.sh $(FLOW_DIR)/1_synth.v $(BACKFLOW_DIR)/reset_xcheck

# The same check on the final netlist, as written by the finish stage
reset-xcheck-final:
	$(call require,$(FLOW_DIR)/8_final.v,finish)
	@$(STAGE) $(BACKFLOW_DIR)/reset_xcheck_final.hash $(BACKFLOW_DIR)/reset_xcheck_final/simulation.log \
	  $(FLOW_DIR)/8_final.v scripts/reset_xcheck.sh scripts/scan_shift/cell_models.sh tests/reset_xcheck/fpe_reset_xcheck_tb.sv tb/models/fakeram_256x128.sv -- \
	  sh scripts/reset_xcheck.sh $(FLOW_DIR)/8_final.v $(BACKFLOW_DIR)/reset_xcheck_final

# The README's picture: placed cells by unit, SRAMs outlined and named, no
# supply straps
.PHONY: unit-image
unit-image:
	$(call require,$(FLOW_DIR)/8_final.odb,finish)
	@UNIT_DB=$(FLOW_DIR)/8_final.odb UNIT_SHAPES=$(FLOW_DIR)/reports/unit_shapes.txt $(OPENROAD) scripts/unit_shapes.tcl > $(FLOW_DIR)/unit_shapes.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/unit_shapes.log; exit 1; }
	@$(PYTHON) flow/unit_image.py $(FLOW_DIR)/reports/unit_shapes.txt $(FLOW_DIR)/units.png

# Hold and delay cells by master and by the pins they serve, and the scan-in
# links' clock arrivals and hold slack with and without their cells, at FF
# and SS (a measurement, no check): CHECK_STAGE=6_cts, 7_global_route or
# 8_final. Both corners side by side, about 4 GB each.
.PHONY: hold-survey
hold-survey:
	$(call require,$(CHECK_DB),$(subst final,finish,$(word 2,$(subst _, ,$(CHECK_STAGE)))))
	@status=0; for corner in ff ss; do \
	  out=$(BACKFLOW_DIR)/hold_survey_$(CHECK_STAGE)_$$corner; mkdir -p $$out; rm -f $$out/summary.txt; \
	  ( CHECK_DB=$(CHECK_DB) SURVEY_CORNER=$$corner SURVEY_OUT=$$out THREADS=4 $(OPENROAD) scripts/hold_survey.tcl > $$out/survey.log 2>&1 || \
	      { echo "hold-survey $$corner failed:"; tail -5 $$out/survey.log; exit 1; } ) & \
	done; wait; \
	for corner in ff ss; do cat $(BACKFLOW_DIR)/hold_survey_$(CHECK_STAGE)_$$corner/summary.txt || status=1; done; exit $$status

# Port delays of the hand-off SDC resolved for a bridge without the sign-off
# command's SDC helper: one file a mode and corner in the views folder, each
# checked in a session of its own against the block's SDC (same worst slack
# on every port group). Corners run side by side, about 4 GB each.
PORT_CORNERS = ss tt ff
port-delays:
	$(call require,$(FLOW_DIR)/8_final.odb,finish)
	@mkdir -p $(FLOW_DIR)/views; status=0; \
	for mode in func shift; do \
	  for corner in $(PORT_CORNERS); do \
	    rm -f $(FLOW_DIR)/views/port_delays_$${mode}_$${corner}*; \
	    ( for step in write check; do \
	        RUN_DIR=$(FLOW_DIR) VIEW_CORNER=$$corner PORT_MODE=$$mode PORT_STEP=$$step $(OPENROAD) scripts/port_delays.tcl \
	          > $(FLOW_DIR)/views/port_delays_$${mode}_$${corner}_$$step.log 2>&1 || exit 1; \
	      done; touch $(FLOW_DIR)/views/port_delays_$${mode}_$${corner}.ok ) & \
	  done; \
	  wait; \
	  for corner in $(PORT_CORNERS); do test -f $(FLOW_DIR)/views/port_delays_$${mode}_$${corner}.ok || status=1; done; \
	done; \
	for mode in func shift; do for corner in $(PORT_CORNERS); do \
	  grep -h -E "^(PASS|FAIL)|reference" $(FLOW_DIR)/views/port_delays_$${mode}_$${corner}_*.log; \
	done; done; \
	exit $$status

# Bad case: one resolved delay 5 ps off must fail the check
port-delays-bad:
	$(call require,$(FLOW_DIR)/views/$(FLOW_TOP)_func_ff_resolved.sdc,port-delays)
	@mkdir -p $(BACKFLOW_DIR)/bad/port_delays
	@awk '!done && /^set_output_delay -clock clk_core -max/ {$$5 = $$5 + 5; done = 1} {print}' \
	  $(FLOW_DIR)/views/$(FLOW_TOP)_func_ff_resolved.sdc > $(BACKFLOW_DIR)/bad/port_delays/resolved.sdc
	@cmp -s $(FLOW_DIR)/views/$(FLOW_TOP)_func_ff_resolved.sdc $(BACKFLOW_DIR)/bad/port_delays/resolved.sdc && \
	  { echo "port-delays-bad: the bad case changed nothing"; exit 1; }; \
	RUN_DIR=$(FLOW_DIR) VIEW_CORNER=ff PORT_MODE=func PORT_STEP=check PORT_RESOLVED=$(BACKFLOW_DIR)/bad/port_delays/resolved.sdc \
	  $(OPENROAD) scripts/port_delays.tcl > $(BACKFLOW_DIR)/bad/port_delays/check.log 2>&1 && \
	  { echo "port-delays-bad: the check passed a delay 5 ps off"; exit 1; }; \
	grep -q "^FAIL port_delays" $(BACKFLOW_DIR)/bad/port_delays/check.log || { echo "port-delays-bad: no FAIL line"; exit 1; }; \
	grep "^FAIL" $(BACKFLOW_DIR)/bad/port_delays/check.log | sed "s|^|port-delays-bad: |"

# Bad inputs
# Each case must make its check fail, on the FAIL line or the text named on
# its first line.
define expect_failure
	expected=$$(sed -n 's/^# expect: //p' $(1)); \
	if grep -q "^PASS" $(2) && ! grep -q "^FAIL" $(2); then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -F -- "$$expected" $(2) | grep -m 3 "" | sed "s|^|$(notdir $(1)): |" || { echo "$(1): no failure on $$expected"; exit 1; }
endef

clock-report-bad:
	$(call require,$(FLOW_DIR)/6_cts.odb,cts)
	@for case in $(call bad_cases,clock_report); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .tcl); mkdir -p $$bad; \
	  BAD_IN=$(FLOW_DIR)/6_cts.odb BAD_OUT=$$bad/6_cts.odb $(OPENROAD) $$case > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad database"; exit 1; }; \
	  CHECK_DB=$$bad/6_cts.odb $(OPENROAD) scripts/clock_report.tcl > $$bad/check.log 2>&1 && { echo "$$case: the check passed a bad database"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check.log); \
	done

vt-share-bad:
	$(call require,$(FLOW_DIR)/6_cts.odb,cts)
	@for case in $(call bad_cases,vt_share); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .tcl); mkdir -p $$bad; \
	  BAD_IN=$(FLOW_DIR)/6_cts.odb BAD_OUT=$$bad/6_cts.odb $(OPENROAD) $$case > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad database"; exit 1; }; \
	  CHECK_DB=$$bad/6_cts.odb $(OPENROAD) scripts/vt_share.tcl > $$bad/check.log 2>&1 && { echo "$$case: the check passed a bad database"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check.log); \
	done

scan-shift-bad:
	$(call require,$(FLOW_DIR)/5_place.odb,place)
	@for case in $(call bad_cases,scan_shift); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .tcl); mkdir -p $$bad; \
	  BAD_IN=$(FLOW_DIR)/5_place.odb BAD_CHAINS=$(FLOW_DIR)/scan_chains.txt BAD_OUT=$$bad/netlist.v \
	    $(OPENROAD) $$case > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad netlist"; exit 1; }; \
	  sh scripts/scan_shift/run_scan_shift.sh $$bad/netlist.v $(FLOW_DIR)/scan_chains.txt $$bad > $$bad/check.log 2>&1 && { echo "$$case: the check passed a bad netlist"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check.log); \
	done

reset-xcheck-bad:
	$(call require,$(FLOW_DIR)/1_synth.v,synth)
	@for case in $(call bad_cases,reset_xcheck); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .py); mkdir -p $$bad; \
	  python3 $$case $(FLOW_DIR)/1_synth.v $$bad/1_synth.v > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad netlist"; exit 1; }; \
	  sh scripts/reset_xcheck.sh $$bad/1_synth.v $$bad > $$bad/check.log 2>&1 && { echo "$$case: the check passed a bad netlist"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check.log); \
	done

# The split stage's check on the routed database with a short between a
# changed net and another: round 1 must add the other net and ask for a new
# round (exit 3), and the last round must stop the stage
split-check-bad:
	$(call require,$(FLOW_DIR)/7_split.odb,split)
	@for case in $(call bad_cases,split_check); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .tcl); rm -rf $$bad; mkdir -p $$bad/reports; \
	  BAD_IN=$(FLOW_DIR)/7_split.odb BAD_OUT=$$bad/7_split.odb $(OPENROAD) $$case > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad database"; exit 1; }; \
	  other=$$(sed -n "s/^short: split_hold_0_0_net gets \([^']*\)'s .*/\1/p" $$bad/break.log); \
	  echo split_hold_0_0_net > $$bad/7_split_routed.txt; \
	  RUN_DIR=$$bad SPLIT_STEP=check SPLIT_ROUND=1 $(OPENROAD) flow/split.tcl > $$bad/check_1.log 2>&1; status=$$?; \
	  test $$status -eq 3 || { echo "$$case: round 1 ended with $$status, not 3"; exit 1; }; \
	  grep -qxF -- "$$other" $$bad/7_split_extra.txt || { echo "$$case: $$other is not in the next round"; exit 1; }; \
	  RUN_DIR=$$bad SPLIT_STEP=check SPLIT_ROUND=4 $(OPENROAD) flow/split.tcl > $$bad/check_4.log 2>&1 && \
	    { echo "$$case: the last round passed"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check_4.log); \
	  echo "$$(basename $$case): round 1 sent $$other into a new round"; \
	done

backflow-bad: clock-report-bad vt-share-bad scan-shift-bad reset-xcheck-bad

# Final layout checks
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-final-floorplan m7-tracks m7-tracks-bad grid-stacks grid-stacks-bad signoff signoff-checks

check-final-floorplan:
	$(call require,$(FLOW_DIR)/8_final.odb,finish)
	CHECK_DB=$(FLOW_DIR)/8_final.odb CHECK_CHAINS=$(FLOW_DIR)/6_scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

m7-tracks:
	$(call require,$(FLOW_DIR)/8_final.gds,finish)
	$(PYTHON) scripts/check_m7_tracks.py $(FLOW_DIR)/8_final.gds $(FLOW_TOP)

m7-tracks-bad:
	$(call require,$(FLOW_DIR)/8_final.gds,finish)
	@for case in $(call bad_cases,m7_tracks); do \
	  bad=$(BACKFLOW_DIR)/bad/$$(basename $$case .py); mkdir -p $$bad; \
	  $(PYTHON) $$case $(FLOW_DIR)/8_final.gds $$bad/8_final.gds $(FLOW_TOP) > $$bad/break.log 2>&1 || { echo "$$case: could not build the bad GDS"; exit 1; }; \
	  $(PYTHON) scripts/check_m7_tracks.py $$bad/8_final.gds $(FLOW_TOP) > $$bad/check.log 2>&1 && { echo "$$case: the check passed a bad GDS"; exit 1; }; \
	  $(call expect_failure,$$case,$$bad/check.log); \
	done

# The power grid's via stacks after the finish stage's rework; the bad input
# is the grid as pdngen draws it, before any rework
grid-stacks:
	$(call require,$(FLOW_DIR)/8_final.odb,finish)
	@mkdir -p $(BACKFLOW_DIR); CHECK_DB=$(FLOW_DIR)/8_final.odb $(OPENROAD) scripts/grid_stacks_check.tcl > $(BACKFLOW_DIR)/grid_stacks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|grid)" $(BACKFLOW_DIR)/grid_stacks.log; exit $$status

grid-stacks-bad:
	$(call require,$(FLOW_DIR)/3_pdn.odb,pdn)
	@mkdir -p $(BACKFLOW_DIR)/bad/grid_stacks
	@CHECK_DB=$(FLOW_DIR)/3_pdn.odb $(OPENROAD) scripts/grid_stacks_check.tcl > $(BACKFLOW_DIR)/bad/grid_stacks/check.log 2>&1 && \
	  { echo "grid-stacks-bad: the check passed the unreworked grid"; exit 1; }; \
	  grep -q "^FAIL grid stacks" $(BACKFLOW_DIR)/bad/grid_stacks/check.log || { echo "grid-stacks-bad: no FAIL line"; exit 1; }; \
	  grep "^FAIL" $(BACKFLOW_DIR)/bad/grid_stacks/check.log | sed "s|^|grid-stacks-bad: |"

# Whole sign-off from a clean checkout: every stage to the views, the
# sign-off command, then the project's own checks on the final layout and
# their bad cases; ECO 1 on the base and ECO 2 on ECO 1, each signed off and
# checked. Every part runs, and the target fails if any part failed.
FINAL_CHECKS = check-final-floorplan m7-tracks grid-stacks clock-report vt-share scan-shift reset-xcheck reset-xcheck-final \
               m7-tracks-bad grid-stacks-bad clock-report-bad vt-share-bad scan-shift-bad reset-xcheck-bad split-check-bad

# The back-end stages read the placed database as it stands, so a clean
# checkout first builds it here. scripts/signoff_all.sh then signs off the
# three revisions, one sign-off command at a time, with the ECO layouts and
# the own checks beside them, and fails if any part failed.
signoff:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory views
	MAKE="$(MAKE)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" sh scripts/signoff_all.sh

signoff-checks: CHECK_STAGE = 8_final
signoff-checks: $(FINAL_CHECKS)
