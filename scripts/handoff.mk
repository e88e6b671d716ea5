HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
handoff_corners := slow typ fast
handoff_work := $(HANDOFF_DIR)/work

# inputs of both levels. The flow's own targets stay out of the prerequisites, so that a hand-off never
# starts a flow run: a missing or stale input stops it instead.
handoff_link_port := $(addprefix $(link_port_build)/,final.odb final.gds final.v final.spef link_port.lef \
  $(foreach corner,$(handoff_corners),link_port_$(corner).lib))
handoff_permuter := $(addprefix $(permuter_build)/,final.odb final.gds final.v final.spef)
handoff_sdc = $(addprefix constraints/$(1).,common.sdc func.sdc shift.sdc views.sdc)
handoff_sha = $$(sha256sum < $(1) | cut -d' ' -f1)
handoff_fresh = for file in $(2); do \
  test ! $(1) -nt $$file || { echo "handoff: $$file is older than $(1)"; exit 1; }; \
  done

.PHONY: handoff handoff-inputs handoff-link_port handoff-permuter handoff-lanes
handoff: handoff-link_port handoff-permuter handoff-lanes
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --database link_port=$(link_port_build)/final.odb \
	  --database permuter=$(permuter_build)/final.odb
	@echo "handoff: $(HANDOFF_DIR)/manifest.txt"

handoff-inputs:
	@missing=0; \
	for file in $(handoff_link_port) $(handoff_permuter) $(call handoff_sdc,link_port) $(call handoff_sdc,permuter); do \
	  test -f $$file || { echo "handoff: no $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@$(call handoff_fresh,$(link_port_build)/final.odb,$(filter-out %.odb,$(handoff_link_port)))
	@$(call handoff_fresh,$(permuter_build)/final.odb,$(filter-out %.odb,$(handoff_permuter)))
	@for corner in $(handoff_corners); do \
	  source=$(CHECKS_DIR)/lanes_final_$$corner/source.txt; \
	  test -f $$source || { echo "handoff: no $$source (make check-lanes)"; exit 1; }; \
	  grep -q "^link_port .* sha256 $(call handoff_sha,$(link_port_build)/final.odb) " $$source \
	    && grep -q "^permuter .* sha256 $(call handoff_sha,$(permuter_build)/final.odb) " $$source \
	    || { echo "handoff: $$source comes from other databases (make check-lanes)"; exit 1; }; \
	done

# the partition's views are the flow's own (views-link_port)
handoff-link_port: handoff-inputs
	rm -rf $(HANDOFF_DIR)/link_port $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_DIR)/link_port
	cp $(link_port_build)/final.gds $(HANDOFF_DIR)/link_port/link_port.gds
	cp $(link_port_build)/final.v $(HANDOFF_DIR)/link_port/link_port.v
	cp $(link_port_build)/final.spef $(HANDOFF_DIR)/link_port/link_port.spef
	cp $(filter %.lef %.lib,$(handoff_link_port)) $(call handoff_sdc,link_port) $(HANDOFF_DIR)/link_port/

# the top's views are written here, a corner a session as the partition's are, with each partition
# entering as its own view of the same corner
handoff_views = $(permuter_env) FLOW_BLOCK_LIBS_TYP=$(link_port_build)/link_port_typ.lib \
  FLOW_SDC=constraints/permuter.views.sdc FLOW_CORNERS=$(1) FLOW_LEVEL=permuter FLOW_DIR=flow \
  FLOW_INPUT=$(permuter_build)/final.odb FLOW_OUTPUT=$(handoff_work)/permuter/views.odb FLOW_THREADS=$(HANDOFF_THREADS) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/abstract.tcl \
  > $(handoff_work)/permuter/views_$(1).log 2>&1 || { tail -20 $(handoff_work)/permuter/views_$(1).log; exit 1; }

handoff-permuter: handoff-inputs
	rm -rf $(HANDOFF_DIR)/permuter $(handoff_work)/permuter $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_DIR)/permuter $(handoff_work)/permuter
	cp $(permuter_build)/final.gds $(HANDOFF_DIR)/permuter/permuter.gds
	cp $(permuter_build)/final.v $(HANDOFF_DIR)/permuter/permuter.v
	cp $(permuter_build)/final.spef $(HANDOFF_DIR)/permuter/permuter.spef
	cp $(call handoff_sdc,permuter) $(HANDOFF_DIR)/permuter/
	ln -s $(abspath $(HANDOFF_DIR)/permuter/permuter.spef) $(handoff_work)/permuter/final.spef
	@echo "handoff: permuter views, slow"
	@$(call handoff_views,slow)
	@echo "handoff: permuter views, typ"
	@$(call handoff_views,typ)
	@echo "handoff: permuter views, fast"
	@$(call handoff_views,fast)
	mv $(addprefix $(handoff_work)/permuter/,permuter.lef $(foreach corner,$(handoff_corners),permuter_$(corner).lib)) \
	  $(HANDOFF_DIR)/permuter/

# lane tables of the flat, extracted top, whose databases handoff-inputs has matched
handoff-lanes: handoff-permuter
	@for corner in $(handoff_corners); do \
	  mkdir -p $(HANDOFF_DIR)/permuter/lanes/$$corner; \
	  cp $(CHECKS_DIR)/lanes_final_$$corner/*.csv $(CHECKS_DIR)/lanes_final_$$corner/source.txt \
	    $(HANDOFF_DIR)/permuter/lanes/$$corner/ || exit 1; \
	done
