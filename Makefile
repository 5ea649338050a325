# Redshank-OHP: synthesis and layout of the port partition and the top
#
#   make ohp_port-synth | ohp_port-floorplan | ohp_port-place | ohp_port-abstract
#   make redshank_ohp-synth | redshank_ohp-floorplan | redshank_ohp-place
#   make ohp_port-picture | redshank_ohp-picture
#   make ci-flow
#
# Every stage leaves an .odb and a DEF in build/<level>/ and is run again only
# when the content of its inputs changes.

include tools/tools.mk

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

# LEVEL_ENGINES of the partition: empty keeps the RTL's default
LEVEL_ENGINES ?=

LEVELS := ohp_port redshank_ohp
RTL := $(sort $(wildcard rtl/*.v))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

ohp_port_RTL := $(filter-out rtl/redshank_ohp.v,$(RTL))
ohp_port_BLACKBOX :=
ohp_port_PARAMS := $(if $(LEVEL_ENGINES),LEVEL_ENGINES $(LEVEL_ENGINES))
ohp_port_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place route_report

redshank_ohp_RTL := $(RTL)
redshank_ohp_BLACKBOX := ohp_port
redshank_ohp_PARAMS :=
redshank_ohp_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch detail_place route_report
redshank_ohp_BLOCK := $(BUILD)/ohp_port/ohp_port.lef $(BUILD)/ohp_port/ohp_port_ss.lib
redshank_ohp_macros_DEPS := flow/redshank_ohp/clock.tcl

# stage scripts: the level's own, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/lib/$(2).tcl)
sdc = constraints/$(1).func.sdc

# output of each stage
out_floorplan := 2_floorplan.odb
out_macros := 3_macros.odb
out_pins := 4_pins.odb
out_pdn := 5_pdn.odb
out_scan_swap := 6_scan.odb
out_global_place := 7_gpl.odb
out_scan_stitch := 8_stitch.odb
out_detail_place := 9_place.odb
out_route_report := 10_route.odb

# A sum of the inputs, rewritten only when it changes, so that a stage whose
# inputs kept their content is not run again.
define stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

run_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(call sdc,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v \
	PNR_HOOKS=$(PNR_HOOKS) $(if $(filter redshank_ohp,$(1)),BLOCK_LEFS=$(word 1,$(redshank_ohp_BLOCK)) BLOCK_LIBS=$(word 2,$(redshank_ohp_BLOCK)))

# synthesis of a level
define synth_rules
$(BUILD)/$(1)/synth.sum: SETTINGS = $(1) $($(1)_BLACKBOX) $($(1)_PARAMS) $(SYNTH_EFFORT)
$(BUILD)/$(1)/synth.sum: $($(1)_RTL) $(SYNTH_SCRIPT) flow/lib/settings.tcl $(call sdc,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth \
	  SYNTH_RTL="$($(1)_RTL)" SYNTH_BLACKBOX="$($(1)_BLACKBOX)" SYNTH_PARAMS="$($(1)_PARAMS)" \
	  SYNTH_SDC=$(call sdc,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	  $(SYNTH) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1)
	@cp $(BUILD)/$(1)/synth/synth.v $$@
	@grep -E "FLOW-040|^cells|^area|^worst" $(BUILD)/$(1)/logs/1_synth.log

$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# one layout stage: $(1) level, $(2) stage, $(3) the file that it starts from
define stage_rules
$(BUILD)/$(1)/$(2).sum: SETTINGS = $(1) $(2)
$(BUILD)/$(1)/$(2).sum: $(call stage_script,$(1),$(2)) $(3) $($(1)_$(2)_DEPS) flow/$(1)/setup.tcl $(FLOW_LIB) $(call sdc,$(1)) $(PNR_HOOKS) $(if $(filter redshank_ohp,$(1)),$(redshank_ohp_BLOCK)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(out_$(2)): $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$(run_env) $(PNR) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1)
	@grep -h "^metrics\|^chain\|^scan flops" $(BUILD)/$(1)/logs/$(2).log || true
	@if [ $(2) = route_report ]; then echo "global route overflow: $$$$($$(ROUTE_OVERFLOW) $(BUILD)/$(1)/logs/$(2).log) tracks"; fi
endef

# chain the stages of a level, each from the output of the one before
define level_rules
$(call synth_rules,$(1))
$(foreach stage,$($(1)_STAGES),$(eval $(call stage_rules,$(1),$(stage),$(BUILD)/$(1)/$(if $(prev_$(1)),$(out_$(prev_$(1))),1_synth.v)))$(eval prev_$(1) := $(stage)))
$(1)-floorplan: $(BUILD)/$(1)/6_scan.odb
$(1)-place: $(BUILD)/$(1)/10_route.odb
$(1)-picture: $(BUILD)/$(1)/10_route.odb
	@mkdir -p $(BUILD)/$(1)/reports
	@$(call run_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/9_place.def PICTURE=$(BUILD)/$(1)/reports/place.png PICTURE_WIDTH=1600 \
	  $(VIEWER) flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || (tail -10 $(BUILD)/$(1)/logs/picture.log; exit 1)
	@echo "$(1): $(BUILD)/$(1)/reports/place.png"
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the partition's abstract and timing view for the top
$(BUILD)/ohp_port/abstract.sum: SETTINGS = abstract
$(BUILD)/ohp_port/abstract.sum: flow/ohp_port/abstract.tcl $(BUILD)/ohp_port/9_place.odb flow/ohp_port/setup.tcl $(FLOW_LIB) $(call sdc,ohp_port) FORCE
	$(stamp)

$(redshank_ohp_BLOCK) &: $(BUILD)/ohp_port/abstract.sum
	@echo "ohp_port: abstract"
	@$(call run_env,ohp_port) $(PNR) flow/ohp_port/abstract.tcl > $(BUILD)/ohp_port/logs/abstract.log 2>&1 \
	  || (tail -30 $(BUILD)/ohp_port/logs/abstract.log; exit 1)

ohp_port-abstract: $(redshank_ohp_BLOCK)

# CI: the partition through global placement and stitching, its checks, and
# equivalence of that netlist with the RTL
CI_DIR = $(BUILD)/ohp_port/ci

ci-flow: $(BUILD)/ohp_port/8_stitch.odb
	@mkdir -p $(CI_DIR)
	@failed=0; \
	$(call run_env,ohp_port) CI_DIR=$(CI_DIR) $(PNR) flow/lib/ci_checks.tcl > $(CI_DIR)/checks.log 2>&1 || failed=1; \
	grep "^check" $(CI_DIR)/checks.log || { tail -20 $(CI_DIR)/checks.log; failed=1; }; \
	if grep -E "$(UNMATCHED_SDC)" $(CI_DIR)/checks.log; then echo "check constraints: FAIL, a constraint matches nothing"; failed=1; \
	else echo "check constraints: pass"; fi; \
	THREADS=$(THREADS) $(PIN) $(EQUIV) ohp_port $(CI_DIR) $(BUILD)/ohp_port/synth/stages "$(ohp_port_RTL)" rx_clk,tx_clk scan_out "" "$(ohp_port_PARAMS)" || failed=1; \
	exit $$failed

FORCE:
.PHONY: FORCE ci-flow ohp_port-abstract

# ---------------------------------------------------------------------------
# Continuous integration: make ci runs every check of a landing, goes on past
# a failure, and ends with the count of checks passed and failed.

CI_OUT := $(BUILD)/ci
CI_SIGNOFF := lock,design,bench
CI_CHECKS := bench-ohp_port bench-redshank_ohp flow early-ohp_port early-redshank_ohp floorplan floorplan-bad
CHECK_FLOORPLAN = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
PLACED_PARTITION = $(BUILD)/ohp_port/8_stitch.def

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) -k -j1 --no-print-directory $(CI_CHECKS:%=$(CI_OUT)/%.pass) || true
	@passed=$$(ls $(CI_OUT) | grep -c '\.pass$$'); \
	  echo "$$passed passed, $$(($(words $(CI_CHECKS)) - passed)) failed"; \
	  test $$passed -eq $(words $(CI_CHECKS))

$(CI_OUT)/bench-%.pass:
	@echo "ci: signoff $* --only $(CI_SIGNOFF)"
	signoff run signoff/$*.toml --only $(CI_SIGNOFF) --out $(BUILD)/signoff-$*-ci
	@touch $@

$(CI_OUT)/flow.pass:
	@echo "ci: flow of ohp_port through scan stitching"
	$(MAKE) --no-print-directory ci-flow
	@touch $@

$(CI_OUT)/early-ohp_port.pass:
	@echo "ci: signoff ohp_port --early on the placed partition"
	signoff run signoff/ohp_port.toml --early $(PLACED_PARTITION) --out $(BUILD)/signoff-ohp_port-early
	@touch $@

$(CI_OUT)/early-redshank_ohp.pass:
	@echo "ci: signoff redshank_ohp --early on the synthesized top"
	$(MAKE) --no-print-directory redshank_ohp-synth
	signoff run signoff/redshank_ohp.toml --early $(BUILD)/redshank_ohp/1_synth.v --out $(BUILD)/signoff-redshank_ohp-early
	@touch $@

$(CI_OUT)/floorplan.pass:
	@echo "ci: floorplan and scan targets"
	@PARTITION_DEF=$(PLACED_PARTITION) $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL)  |passed' $(CI_OUT)/floorplan.log; exit $$status
	@touch $@

# The bad floorplan must fail every check that it breaks.
BAD_FLOORPLAN_FAILS = "partition routing layers" "partition memory pins face" "partition scan chains: chain 2 takes" \
  "channels at most" "column macro pins within the partition edge" "top band crosses no macro"

$(CI_OUT)/floorplan-bad.pass:
	@echo "ci: floorplan check on tests/cases/floorplan_bad.tcl, which must fail"
	@if PARTITION_DEF=$(PLACED_PARTITION) FLOORPLAN_OVERRIDES=tests/cases/floorplan_bad.tcl \
	  $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan-bad.log 2>&1; then \
	  echo "the bad floorplan passed"; exit 1; fi
	@for check in $(BAD_FLOORPLAN_FAILS); do \
	  grep -q "^FAIL  $$check" $(CI_OUT)/floorplan-bad.log || { echo "the bad floorplan passed: $$check"; exit 1; }; \
	  echo "failed as it must: $$check"; done
	@touch $@

.PHONY: ci
