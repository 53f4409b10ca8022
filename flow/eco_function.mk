# Function side of the two ECOs, on patched copies of the sources

ECO ?= eco1
ECO_SRC = build/eco/$(ECO)/src
ECO_CONFIG = signoff/fpe_encoder_$(ECO).toml
ECO_REVISIONS := eco1 eco2

.PHONY: eco-src eco-bench eco-latency eco-cases-check eco-unit eco-bad eco-reset-reach eco-function eco-ci eco-test

eco-src:
	eco/eco_src.sh $(ECO)

eco-bench: eco-src
	cd $(ECO_SRC) && tests/bench/run_bench.sh $(RUNS)

# The copy's cases must be what its own generator writes
eco-cases-check: eco-src
	cd $(ECO_SRC) && rm -rf build/cases-check && \
	  python3 model/gen_cases.py $(NUM_QUANTIZERS) build/cases-check > /dev/null && \
	  diff -r -x floorplan_bad -x backflow_bad -x assertion_bad -x latency_bad -x reset_reach_bad -x eco_bad tests/cases build/cases-check

# Latency checker and RTL assertions on the patched RTL, with the broken copies that each must catch.
# The assertion runner finds its root from its own folder, so it runs from a copy inside the tree.
eco-latency: eco-src
	cd $(ECO_SRC) && tests/latency/run.sh
	mkdir -p $(ECO_SRC)/scripts
	cp scripts/assertion_bad.sh $(ECO_SRC)/scripts/
	$(ECO_SRC)/scripts/assertion_bad.sh

# Register port and file unit bench, then a run whose status sets come a cycle before the clear. There the
# clear wins, and the GUARD read after it must show the miss.
eco-unit: eco-src
	$(MAKE) -C $(ECO_SRC)/tests/unit/control reg
	@log=$(ECO_SRC)/build/ctrl/regport/break_status.log; \
	  $(ECO_SRC)/build/ctrl/regport/obj_dir/tb_reg_port +break=status +verilator+rand+reset+2 > $$log 2>&1; \
	  miss=$$(grep -m1 '^ERROR .*read 00000002: 00000000, expected 00000002' $$log); \
	  if grep -q '^PASS' $$log || [ -z "$$miss" ]; then echo "break=status: MISS, no GUARD error"; exit 1; fi; \
	  echo "break=status: ok, $$miss"

eco-bad: eco-src
	eco/bad_cases.sh $(ECO_SRC)

eco-reset-reach: eco-src
	scripts/reset_reach.sh $(ECO_SRC)/rtl $(ECO)

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO)_function

eco-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO)_ci

# Every ECO check of both revisions, for make test
eco-test:
	set -e; for eco in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory eco-src eco-cases-check eco-unit eco-bad eco-reset-reach eco-latency eco-ci ECO=$$eco; \
	done
