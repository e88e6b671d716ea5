SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test model-test cases-check bench rx-latency early-link_port early-permuter signoff model

all: place-link_port place-permuter

include flow/flow.mk

# what CI runs on every landing
test: model-test cases-check bench rx-latency ci-flow early-link_port early-permuter

model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) tests/gen_cases.py --check

bench:
	signoff run signoff/permuter.toml --only lock,design,bench

early-link_port: $(FLOW_BUILD)/link_port/global_place.odb
	signoff run signoff/link_port.toml --early $<

early-permuter: $(FLOW_BUILD)/permuter/synth.v
	signoff run signoff/permuter.toml --early $<

# protocol models, outside CI (rumur from Debian's packages)
model:
	model/murphi/run_models.sh build/model
