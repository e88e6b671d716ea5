CHECKS_STAGE ?= final
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3h
CHECKS_DIR := build/checks
checks_levels := link_port permuter
checks_kit_models := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
checks_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_odb = $(FLOW_BUILD)/$(1)/$(CHECKS_STAGE).odb

# placed databases have no wires, so their parasitics are estimated, and only for trying the checks
checks_parasitics := $(if $(filter final,$(CHECKS_STAGE)),extract,estimate)

.PHONY: own-checks check-utilization check-slvt check-port-buffers check-clocks check-lanes check-flat-timing check-reset-sim \
  check-scan-shift
own-checks: check-utilization check-slvt check-port-buffers check-clocks check-lanes check-flat-timing check-reset-sim \
  check-scan-shift

# each level's netlist and parasitics, written afresh whenever its database is newer. The flow's own
# targets stay out of the prerequisites, so that a check never starts a flow run.
checks_export = $(2) FLOW_LEVEL=$(1) FLOW_INPUT=$(call checks_odb,$(1)) FLOW_OUTPUT=$(CHECKS_DIR)/$(1)/export.odb FLOW_DIR=flow \
  FLOW_THREADS=$(CHECKS_THREADS) FLOW_CORNERS=slow CHECKS_OUT=$(CHECKS_DIR)/$(1)/$(CHECKS_STAGE) \
  CHECKS_PARASITICS=$(checks_parasitics) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
  scripts/export_level.tcl > $(CHECKS_DIR)/$(1)/export_$(CHECKS_STAGE).log 2>&1

# each export records the database that it came from, so that a table can name it; another database at the
# same path is exported again even when it is older than the last export
checks_source = $(CHECKS_DIR)/$(1)/$(CHECKS_STAGE).source
checks_sha = $$(sha256sum < $(call checks_odb,$(1)) | cut -d' ' -f1)
checks_stale = [ ! -f $(CHECKS_DIR)/$(1)/$(CHECKS_STAGE).spef ] || [ ! -f $(call checks_source,$(1)) ] \
  || [ $(call checks_odb,$(1)) -nt $(CHECKS_DIR)/$(1)/$(CHECKS_STAGE).spef ] \
  || ! grep -q " sha256 $(call checks_sha,$(1)) " $(call checks_source,$(1))
checks_record = echo "$(1) $$(realpath $(call checks_odb,$(1))) sha256 $(call checks_sha,$(1)) parasitics $(checks_parasitics)" \
  > $(call checks_source,$(1))

.PHONY: checks-export
checks-export:
	@for level in $(checks_levels); do \
	  odb=$(FLOW_BUILD)/$$level/$(CHECKS_STAGE).odb; \
	  test -f $$odb || { echo "checks: no $$odb"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_DIR)/link_port $(CHECKS_DIR)/permuter
	@if $(call checks_stale,link_port); then \
	  echo "checks: link_port $(CHECKS_STAGE) netlist and parasitics ($(checks_parasitics))"; \
	  rm -f $(CHECKS_DIR)/link_port/$(CHECKS_STAGE).spef $(call checks_source,link_port); \
	  $(call checks_export,link_port,$(link_port_env)) || { tail -5 $(CHECKS_DIR)/link_port/export_$(CHECKS_STAGE).log; exit 1; }; \
	  $(call checks_record,link_port); \
	fi
	@if $(call checks_stale,permuter); then \
	  echo "checks: permuter $(CHECKS_STAGE) netlist and parasitics ($(checks_parasitics))"; \
	  rm -f $(CHECKS_DIR)/permuter/$(CHECKS_STAGE).spef $(call checks_source,permuter); \
	  $(call checks_export,permuter,$(permuter_env)) || { tail -5 $(CHECKS_DIR)/permuter/export_$(CHECKS_STAGE).log; exit 1; }; \
	  $(call checks_record,permuter); \
	fi

# a flat session in sta, given its script, mode and corner
checks_sta = env CHECKS_DIR=$(CHECKS_DIR) CHECKS_STAGE=$(CHECKS_STAGE) CHECKS_MODE=$(2) CHECKS_CORNER=$(3) \
  timeout $(CHECKS_TIMEOUT) sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/$(1).tcl > $(CHECKS_DIR)/$(1)_$(CHECKS_STAGE)_$(2)_$(3).log 2>&1; \
  status=$$?; grep -E "^(port|check-|flat timing|[a-z_0-9]+ +(setup|hold)|clock |.* FAIL)" \
  $(CHECKS_DIR)/$(1)_$(CHECKS_STAGE)_$(2)_$(3).log; \
  grep -E "^Error" $(CHECKS_DIR)/$(1)_$(CHECKS_STAGE)_$(2)_$(3).log; test $$status -eq 0

check-utilization:
	mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash scripts/check_utilization.py $(FLOW_BUILD) --stage $(CHECKS_STAGE) \
	  --report $(CHECKS_DIR)/utilization_$(CHECKS_STAGE).txt

check-slvt:
	mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash scripts/check_slvt.py $(FLOW_BUILD) --stage $(CHECKS_STAGE) \
	  --report $(CHECKS_DIR)/slvt_$(CHECKS_STAGE).txt

# the top's ports, in place of sign-off's port_buffers item, which reads each partition as its timing view
# and so cannot see the buffers behind the link pins
check-port-buffers:
	mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash scripts/check_port_buffers.py $(call checks_odb,permuter) --clocks core_clk hclk scan_clk \
	  --report $(CHECKS_DIR)/port_buffers_$(CHECKS_STAGE).txt

check-clocks: checks-export
	@$(call checks_sta,check_clocks,func,slow)

check-lanes: checks-export
	@failed=0; \
	for corner in slow typ fast; do \
	  $(call checks_sta,check_lanes,func,$$corner) || failed=1; \
	done; \
	test $$failed -eq 0

check-flat-timing: checks-export
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call checks_sta,flat_timing,$${mode},$${corner}) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# kit cell models under the names of the other threshold voltages, with their primitives renamed to match
$(CHECKS_DIR)/models/cells_%.v: $(checks_kit_models)
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' > $@

checks_models := $(checks_kit_models) $(CHECKS_DIR)/models/cells_L.v $(CHECKS_DIR)/models/cells_SL.v \
  rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
checks_rtl_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Icarus rejects one enumeration assignment in the RTL, so it simulates the RTL as Yosys elaborates it
$(CHECKS_DIR)/reset_sim/rtl.v: design.json $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	yosys -q -l $(@D)/rtl_elaborate.log -p "read_liberty -lib $(checks_libs)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
	  $(checks_libs)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(checks_libs)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	  $(checks_libs)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $(checks_libs)/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz; \
	  read_slang $(checks_rtl_files) --top permuter; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

# the reset simulation: RTL, synthesized netlists, and the stage's netlists
checks_reset_rtl := $(CHECKS_DIR)/reset_sim/rtl.v $(checks_kit_models)
checks_reset_synth := $(FLOW_BUILD)/permuter/synth.v $(FLOW_BUILD)/link_port/synth.v $(checks_models)
checks_reset_stage := $(CHECKS_DIR)/permuter/$(CHECKS_STAGE).v $(CHECKS_DIR)/link_port/$(CHECKS_STAGE).v $(checks_models)

check-reset-sim: checks-export $(CHECKS_DIR)/reset_sim/rtl.v $(CHECKS_DIR)/models/cells_L.v $(CHECKS_DIR)/models/cells_SL.v
	@failed=0; \
	for view in rtl synth $(CHECKS_STAGE); do \
	  case $$view in \
	    rtl) files="$(checks_reset_rtl)";; \
	    synth) files="$(checks_reset_synth)";; \
	    *) files="$(checks_reset_stage)";; \
	  esac; \
	  log=$(CHECKS_DIR)/reset_sim/$$view.log; \
	  iverilog -g2012 -o $(CHECKS_DIR)/reset_sim/$$view.vvp -s reset_tb tests/reset_sim/reset_tb.sv $$files > $$log 2>&1 \
	    && timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/reset_sim/$$view.vvp >> $$log 2>&1; \
	  grep -E "^(reset_sim|RESET SIM)|error" $$log | sed "s/^/$$view: /"; \
	  grep -qx "RESET SIM PASS" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# the scan shift simulation, each level at its own scan pins
# The top's chains pass through the hardened partitions, whose chain lengths are traced on the partition database.
checks_scan_link_port := link_port 3 $(CHECKS_DIR)/link_port/$(CHECKS_STAGE).v
checks_scan_permuter := permuter 28 $(CHECKS_DIR)/permuter/$(CHECKS_STAGE).v $(CHECKS_DIR)/link_port/$(CHECKS_STAGE).v
checks_scan_blocks_permuter := --block link_port=$(call checks_odb,link_port)

check-scan-shift: checks-export $(CHECKS_DIR)/models/cells_L.v $(CHECKS_DIR)/models/cells_SL.v
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@failed=0; \
	for level in $(checks_levels); do \
	  case $$level in \
	    link_port) blocks=""; set -- $(checks_scan_link_port);; \
	    *) blocks="$(checks_scan_blocks_permuter)"; set -- $(checks_scan_permuter);; \
	  esac; \
	  top=$$1; ports=$$2; shift 2; \
	  openroad -python -no_splash scripts/scan_chains.py $(call checks_odb,$$level) $$blocks \
	    --out $(CHECKS_DIR)/scan_shift/$$level.args > $(CHECKS_DIR)/scan_shift/$$level.chains 2>&1; \
	  status=$$?; \
	  grep -v "ORD-0039" $(CHECKS_DIR)/scan_shift/$$level.chains; \
	  test $$status -eq 0 || { failed=1; continue; }; \
	  log=$(CHECKS_DIR)/scan_shift/$$level.log; \
	  start=$$(date +%s); \
	  iverilog -g2012 -DSCAN_TOP=$$top -DSCAN_CHAINS=$$ports -o $(CHECKS_DIR)/scan_shift/$$level.vvp -s scan_shift_tb \
	    tests/scan_shift/scan_shift_tb.sv $$@ $(checks_models) > $$log 2>&1 \
	    && timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/scan_shift/$$level.vvp $$(cat $(CHECKS_DIR)/scan_shift/$$level.args) >> $$log 2>&1; \
	  grep -E "^(scan_shift|SCAN SHIFT)|error" $$log | sed "s/^/$$level: /"; \
	  echo "$$level: compile and shift took $$(( $$(date +%s) - start )) s"; \
	  grep -q "^SCAN SHIFT PASS" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# the two levels' static IR drops added, from a sign-off run's output at each level (no limit of its own)
IR_TOP_RUN ?= build/signoff/permuter
IR_PARTITION_RUN ?= build/signoff/link_port
.PHONY: ir-levels
ir-levels:
	$(FLOW_PYTHON) scripts/ir_levels.py $(IR_TOP_RUN) $(IR_PARTITION_RUN)
