# fpe_encoder: simulation, physical design and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/fpe_encoder.toml
NUM_QUANTIZERS := 2

.PHONY: all test model-check cases cases-check bench unit unit-front unit-back unit-control \
        signoff-function signoff-early assertion-bad ci help

all: place

help:
	@echo "make test           model checks, sign-off function checks, flow to placement, floorplan check"
	@echo "make bench          top-level bench runs on the RTL (RUNS='workload ...' for some)"
	@echo "make unit           unit testbenches of the front end, back end and control units"
	@echo "make survivors      outputs of the surviving sign-off mutants and a control mutant against the RTL"
	@echo "make latency-check  block latency on the bench runs with a checker bound in, and broken copies it must catch"
	@echo "make reset-reach    unreset registers see a reset only through a register, on the RTL and broken copies"
	@echo "make place          synthesis, floorplan, power grid, scan and placement (FLOW_RUN=base)"
	@echo "make eco-bench      bench runs on the patched copy of an ECO (ECO=eco1 or eco2, RUNS='...' for some)"
	@echo "make eco-function   sign-off function checks of an ECO's patched copy (ECO=eco1 or eco2)"
	@echo "make eco-test       cases, unit, bad-case, latency and sign-off bench checks of both ECOs"

# Reference model
model-check:
	python3 tests/test_model.py

cases:
	python3 model/gen_cases.py $(NUM_QUANTIZERS) tests/cases

# The committed cases must be what the generator writes today
cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py $(NUM_QUANTIZERS) build/cases-check > /dev/null
	diff -r -x floorplan_bad -x backflow_bad -x assertion_bad -x latency_bad -x reset_reach_bad tests/cases build/cases-check

# Simulation
bench:
	tests/bench/run_bench.sh $(RUNS)

# The surviving mutants must show the ports what the RTL shows, and the control must not
.PHONY: survivors
survivors:
	tests/survivors/compare.py

unit: unit-front unit-back unit-control

unit-front:
	tests/unit/front_end/run_front_end.sh

unit-back:
	tests/unit/back_end/run_tests.sh build/back/unit $(NUM_QUANTIZERS)

unit-control:
	$(MAKE) -C tests/unit/control all

# Sign-off
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/$(FLOW_RUN)/5_place.odb --out build/signoff/early

# The RTL assertions must trip on broken copies of the design
assertion-bad:
	scripts/assertion_bad.sh

# Every block's latency from its last read address to the port, and broken copies
.PHONY: latency-check
latency-check:
	tests/latency/run.sh

# Registers that keep their state through a reset see that reset only through
# a register of their clock, on the RTL and on broken copies that must fail
.PHONY: reset-reach
reset-reach:
	scripts/reset_reach.sh

# The command that .ci/run calls
test: model-check cases-check assertion-bad latency-check reset-reach signoff-function eco-test place check-floorplan check-floorplan-bad signoff-early

include flow/flow.mk
include flow/backend.mk
include flow/eco_function.mk
include flow/eco_layout.mk
