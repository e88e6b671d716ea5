SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all signoff test model-test cases-check bench reset-sweep rx-latency tx-proof early-link_port early-permuter model bumps handoff \
  reset-fanout

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC they were timed with
all: final-link_port views-link_port final-permuter

# every level from its sources to GDS, then the sign-off of each and the project's own checks
signoff: all
	@status=0; \
	signoff run signoff/link_port.toml --out build/signoff/link_port || status=1; \
	signoff run signoff/permuter.toml --out build/signoff/permuter || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECKS_STAGE=final || status=1; \
	exit $$status

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

# what CI runs on every landing; every step runs, and the last line counts them
test_steps := model-test cases-check bench rx-latency tx-proof ci-flow early-link_port early-permuter

test:
	@passed=0; failed=0; \
	for step in $(test_steps); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) tests/gen_cases.py --check

bench:
	signoff run signoff/permuter.toml --only lock,design,bench,coverage,mutants --out build/signoff/permuter.bench

# constraints and taps: the partition on its placed database with scan stitched, the top on its netlist
early-link_port: $(FLOW_BUILD)/link_port/global_place.odb
	signoff run signoff/link_port.toml --early $< --out build/signoff/link_port.early

early-permuter: $(FLOW_BUILD)/permuter/synth.v
	signoff run signoff/permuter.toml --early $< --out build/signoff/permuter.early

# where each reset synchronizer's output goes in the top's synthesized netlist, outside CI;
# it fails on a register that takes an output without being reset by it
reset-fanout: $(FLOW_BUILD)/permuter/synth.v
	$(PYTHON) scripts/reset_fanout.py $<

# the top's bump feed points for the IR check, from its grid database, written into the sign-off configuration
bumps: $(FLOW_BUILD)/permuter/pdn.odb
	openroad -python -no_splash scripts/bumps.py $< --toml signoff/permuter.toml

# protocol models, outside CI (rumur from Debian's packages)
model:
	model/murphi/run_models.sh build/model

# RX pins to landing-buffer write, with internal probes
rx_latency_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tests/kit_cells.v tb/tb_pkg.sv tb/link_peer.sv tests/rx_latency_tb.sv

rx-latency:
	rm -rf build/rx_latency
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-ZERODLY --top-module rx_latency_tb -j 4 --Mdir build/rx_latency -o rx_latency $(rx_latency_files) \
	  > build/rx_latency.log 2>&1 || { tail -20 build/rx_latency.log; exit 1; }
	build/rx_latency/rx_latency +period_ns=0.909 | tee build/rx_latency.out
	grep -qx "BENCH PASS" build/rx_latency.out
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" build/rx_latency.out

# the reset sweep over seeds 1 to 100, outside CI; every seed must pass
sweep_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tests/kit_cells.v tb/tb_pkg.sv tb/link_peer.sv tb/permuter_tb.sv
sweep_seeds := $(shell seq 1 100)

reset-sweep:
	rm -rf build/sweep
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-ZERODLY --top-module permuter_tb -j 4 --Mdir build/sweep -o permuter_tb $(sweep_files) \
	  > build/sweep.log 2>&1 || { tail -20 build/sweep.log; exit 1; }
	@printf '%s\n' $(sweep_seeds) | xargs -P 4 -I{} sh -c \
	  'build/sweep/permuter_tb +test=reset_sweep +seed={} > build/sweep/seed{}.out 2>&1; \
	   grep -q "^BENCH PASS" build/sweep/seed{}.out || echo "seed {} failed"' > build/sweep/failed.txt
	@cat build/sweep/failed.txt
	@failed=$$(wc -l < build/sweep/failed.txt); echo "reset sweep: $$((100 - failed)) of 100 seeds pass"; \
	  test $$failed -eq 0

# the TX launch holds each word for a full tx_clk period, which the multicycle
# from tx_clk to tx_fclk rests on; a faulted copy must fail
tx-proof:
	tests/formal/run.sh > build/tx_proof.log 2>&1 || { tail -20 build/tx_proof.log; exit 1; }
	grep -q "^PASS" build/formal/tx_launch_proof/status
	grep -q "^FAIL" build/formal/tx_launch_fault/status
