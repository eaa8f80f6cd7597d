PYTHON ?= python3
JOBS ?= 8
SEED ?= 3
SEEDS ?= 3 1 2 7
THREADS ?= 4

.PHONY: test lint synth pack pnr release handoff tables efficiency coverage clean

test:
	$(PYTHON) -m pytest -q -n $(JOBS) tests --junitxml=build/ci/junit.xml

lint:
	$(PYTHON) -m pytest -q tests/flow/test_lint.py

tables:
	$(PYTHON) -m model.gen_tables --out rtl/tables

synth:
	$(PYTHON) scripts/flow.py synth

pack:
	$(PYTHON) scripts/flow.py pack

pnr:
	$(PYTHON) scripts/flow.py pnr --seed $(SEED) --threads $(THREADS)
	$(PYTHON) scripts/pnr_report.py --seed $(SEED) --threads $(THREADS)

release:
	$(PYTHON) scripts/flow.py synth
	for seed in $(SEEDS); do $(PYTHON) scripts/flow.py pnr --seed $$seed --threads 3 & done; wait
	for seed in $(SEEDS); do $(PYTHON) scripts/pnr_report.py --seed $$seed --threads 3 --finished || echo "release: seed $$seed does not close on its own"; done
	$(PYTHON) scripts/release_check.py --committed 3 --seeds $(SEEDS) --threads 3
	$(MAKE) handoff SEED=3

# The newest run folder of the seed, which the run record must match.
handoff:
	$(PYTHON) scripts/handoff.py --run $$(ls -td build/flow/pnr-s$(SEED)-* | head -n 1) --seed $(SEED) --out doc/handoff.rst

efficiency:
	$(PYTHON) -m model.run_efficiency

COVERAGE_CASES ?= tag_after_latch lane_enable_writes late_sender return_realigned slip_return relock_left relock_right smoke occupancy_empty occupancy_full boundary_chains sort_ties \
	lane_faults dead_lane late_lane stopped_lane reset_core reset_lane_left reset_lane_right \
	reset_system reset_rgmii rgmii_fifo_reset reg_access_reset spy_freeze table_write config_write stale_slot

# The report runs even when a case fails, and the target then fails with the case.
coverage:
	$(MAKE) -k -j $(JOBS) $(COVERAGE_CASES:%=coverage-case-%); status=$$?; \
	$(PYTHON) scripts/coverage.py $(COVERAGE_CASES:%=build/tb/coverage/%/seed1/coverage.dat) && exit $$status

coverage-case-%:
	$(PYTHON) scripts/run_tb.py --case $* --coverage

# Relock and reset cases on several testbench seeds, which draw the divider
# phases, lane phases and release times. A run is named CASE@SEED.
SEED_CASES ?= relock_left relock_right reset_core reset_lane_left reset_lane_right reset_system reset_rgmii
TB_SEEDS ?= 1 2 3 4
TB_PARALLEL ?= 4

.PHONY: tb-seeds
tb-seeds:
	$(MAKE) -k -O -j $(TB_PARALLEL) $(foreach seed,$(TB_SEEDS),$(SEED_CASES:%=tb-seed-%@$(seed)))

tb-seed-%:
	$(PYTHON) scripts/run_tb.py --case $(word 1,$(subst @, ,$*)) --seed $(word 2,$(subst @, ,$*))

clean:
	rm -rf build/flow build/ci build/tests build/tb build/ooc build/netlist

NETLIST_BUILD ?= build/netlist

# Full-length cases of the release, outside CI. The full_rate case runs
# about ten minutes in Verilator on one core.
FULL_LENGTH_CASES ?= full_rate

.PHONY: full-length
full-length:
	for case in $(FULL_LENGTH_CASES); do TB_JOBS=2 $(PYTHON) scripts/run_tb.py --case $$case --timeout 7200 || exit 1; done

.PHONY: netlist-smoke
netlist-smoke:
	$(PYTHON) scripts/netlist_sim.py --case smoke --build $(NETLIST_BUILD)
