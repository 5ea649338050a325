# Redshank-OHP: synthesis and layout of the port partition and the top
#
#   make ohp_port-synth | ohp_port-floorplan | ohp_port-place | ohp_port-route | ohp_port-views
#   make redshank_ohp-synth | redshank_ohp-floorplan | redshank_ohp-place | redshank_ohp-route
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

# the flow's shared Tcl, which every layout stage sources; the stages after
# placement also read closure.tcl and the shift constraints
FLOW_LIB := $(addprefix flow/lib/,settings.tcl geometry.tcl report.tcl scan.tcl pins.tcl ports.tcl)
CLOSE_LIB := flow/lib/closure.tcl

# the partition's own files, as its design file lists them, so that a change
# to the top's RTL leaves the partition as it is
ohp_port_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/ohp_port.json"))["files"])')
ohp_port_BLACKBOX :=
ohp_port_PARAMS := $(if $(LEVEL_ENGINES),LEVEL_ENGINES $(LEVEL_ENGINES))
ohp_port_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place route_report
ohp_port_CLOSE_STAGES := clock_tree timing_repair global_route detail_route fill final

redshank_ohp_RTL := $(RTL)
redshank_ohp_BLACKBOX := ohp_port
redshank_ohp_PARAMS :=
redshank_ohp_STAGES := floorplan macros pins pdn scan_swap global_place scan_stitch detail_place route_report
redshank_ohp_CLOSE_STAGES := clock_tree timing_repair global_route detail_route route_repair fill final
redshank_ohp_BLOCK := $(BUILD)/ohp_port/ohp_port.lef $(BUILD)/ohp_port/ohp_port_ss.lib $(BUILD)/ohp_port/ohp_port_ff.lib
redshank_ohp_macros_DEPS := flow/redshank_ohp/clock.tcl
redshank_ohp_clock_tree_DEPS := flow/redshank_ohp/clock.tcl
redshank_ohp_global_route_DEPS := flow/redshank_ohp/clock.tcl flow/redshank_ohp/trunk.tcl
redshank_ohp_detail_route_DEPS := flow/redshank_ohp/clock.tcl flow/redshank_ohp/trunk.tcl

# stage scripts: the level's own, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/lib/$(2).tcl)
sdc = constraints/$(1).func.sdc
shift_sdc = constraints/$(1).shift.sdc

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
out_clock_tree := 11_cts.odb
out_timing_repair := 12_repair.odb
out_global_route := 13_grt.odb
out_detail_route := 14_route.odb
out_route_repair := 14_repair.odb
out_fill := 15_fill.odb
out_final := final.odb

# A sum of the inputs, rewritten only when it changes, so that a stage whose
# inputs kept their content is not run again.
define stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

run_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(call sdc,$(1)) SHIFT_SDC=$(call shift_sdc,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v \
	PNR_HOOKS=$(call pnr_hooks,$(1)) $(if $(filter redshank_ohp,$(1)),BLOCK_LEFS=$(word 1,$(redshank_ohp_BLOCK)) BLOCK_LIBS=$(word 2,$(redshank_ohp_BLOCK)) BLOCK_GDS=$(BUILD)/ohp_port/final.gds)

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
$(BUILD)/$(1)/$(2).sum: $(call stage_script,$(1),$(2)) $(3) $($(1)_$(2)_DEPS) flow/$(1)/setup.tcl $(FLOW_LIB) $(call sdc,$(1)) $(PNR_HOOKS) $(PNR_HOOKS_$(1)) $(if $(filter redshank_ohp,$(1)),$(redshank_ohp_BLOCK)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(out_$(2)): $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$(run_env) $(PNR) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1)
	@grep -h "^metrics\|^chain\|^scan flops" $(BUILD)/$(1)/logs/$(2).log || true
	@if [ -n "$(filter route_report global_route,$(2))" ]; then echo "global route overflow: $$$$($$(ROUTE_OVERFLOW) $(BUILD)/$(1)/logs/$(2).log) tracks"; fi
endef

# chain the stages of a level, each from the output of the one before; the
# stages after placement start again from the placed design
define level_rules
$(call synth_rules,$(1))
$(foreach stage,$($(1)_STAGES),$(eval $(call stage_rules,$(1),$(stage),$(BUILD)/$(1)/$(if $(prev_$(1)),$(out_$(prev_$(1))),1_synth.v)))$(eval prev_$(1) := $(stage)))
$(eval prev_$(1) := detail_place)
$(foreach stage,$($(1)_CLOSE_STAGES),$(eval $(1)_$(stage)_DEPS += $(CLOSE_LIB) $(call shift_sdc,$(1)))$(eval $(call stage_rules,$(1),$(stage),$(BUILD)/$(1)/$(out_$(prev_$(1)))))$(eval prev_$(1) := $(stage)))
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

# The routed partition: DEF and netlist beside the database, the GDS with the
# cells' layouts, and a picture
PART = $(BUILD)/ohp_port

$(PART)/final.def $(PART)/final.v $(PART)/final.stream: $(PART)/final.odb ;

$(PART)/gds.sum: SETTINGS = gds
$(PART)/gds.sum: flow/lib/stream.py $(PART)/final.def $(PART)/final.stream FORCE
	$(stamp)

$(PART)/final.gds: $(PART)/gds.sum
	@echo "ohp_port: gds"
	@$(PIN) klayout -zz -rd layout_def=$(PART)/final.def -rd listing=$(PART)/final.stream -rd gds_out=$@ \
	  -r flow/lib/stream.py > $(PART)/logs/gds.log 2>&1 || (tail -20 $(PART)/logs/gds.log; exit 1)
	@tail -1 $(PART)/logs/gds.log

$(PART)/reports/route.png: $(PART)/final.def flow/lib/picture.tcl
	@mkdir -p $(dir $@)
	@$(call run_env,ohp_port) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 PICTURE_NETS=1 \
	  $(VIEWER) flow/lib/picture.tcl > $(PART)/logs/route_picture.log 2>&1 || (tail -10 $(PART)/logs/route_picture.log; exit 1)
	@echo "ohp_port: $@"

ohp_port-route: $(PART)/final.gds $(PART)/reports/route.png

# The routed top: the GDS with the partitions' and the cells' layouts merged
# in, and a picture
TOP = $(BUILD)/redshank_ohp

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.stream: $(TOP)/final.odb ;

$(TOP)/gds.sum: SETTINGS = gds
$(TOP)/gds.sum: flow/lib/stream.py $(TOP)/final.def $(TOP)/final.stream $(PART)/final.gds FORCE
	$(stamp)

$(TOP)/final.gds: $(TOP)/gds.sum
	@echo "redshank_ohp: gds"
	@$(PIN) klayout -zz -rd layout_def=$(TOP)/final.def -rd listing=$(TOP)/final.stream -rd gds_out=$@ \
	  -r flow/lib/stream.py > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)
	@tail -1 $(TOP)/logs/gds.log

$(TOP)/reports/route.png: $(TOP)/final.def flow/lib/picture.tcl
	@mkdir -p $(dir $@)
	@$(call run_env,redshank_ohp) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=2400 PICTURE_NETS=1 \
	  $(VIEWER) flow/lib/picture.tcl > $(TOP)/logs/route_picture.log 2>&1 || (tail -10 $(TOP)/logs/route_picture.log; exit 1)
	@echo "redshank_ohp: $@"

redshank_ohp-route: $(TOP)/final.gds $(TOP)/reports/route.png

# Views for the top, from the routed partition: the abstract and the views'
# constraints, then Liberty and SPEF of each corner in a session of its own
VIEW_CORNERS := ss tt ff
PART_VIEWS := $(PART)/ohp_port.lef $(PART)/ohp_port.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(PART)/ohp_port_$(corner).lib $(PART)/ohp_port_$(corner).spef)

$(PART)/abstract.sum: SETTINGS = abstract
$(PART)/abstract.sum: flow/ohp_port/abstract.tcl $(PART)/final.odb flow/ohp_port/setup.tcl $(FLOW_LIB) $(call sdc,ohp_port) FORCE
	$(stamp)

$(PART)/ohp_port.lef $(PART)/ohp_port.sdc &: $(PART)/abstract.sum
	@echo "ohp_port: abstract"
	@$(call run_env,ohp_port) $(PNR) flow/ohp_port/abstract.tcl > $(PART)/logs/abstract.log 2>&1 \
	  || (tail -30 $(PART)/logs/abstract.log; exit 1)

define view_rules
$(PART)/view_$(1).sum: SETTINGS = view $(1)
$(PART)/view_$(1).sum: flow/ohp_port/timing_view.tcl $(PART)/final.odb $(PART)/ohp_port.sdc flow/ohp_port/setup.tcl $(FLOW_LIB) $(CLOSE_LIB) FORCE
	$$(stamp)

$(PART)/ohp_port_$(1).lib $(PART)/ohp_port_$(1).spef &: $(PART)/view_$(1).sum
	@echo "ohp_port: timing view $(1)"
	@$(call run_env,ohp_port) VIEW_CORNER=$(1) $(PNR) flow/ohp_port/timing_view.tcl > $(PART)/logs/view_$(1).log 2>&1 \
	  || (tail -30 $(PART)/logs/view_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

ohp_port-views: $(PART_VIEWS)
ohp_port-abstract: ohp_port-views

# Views of the top for the chip: the abstract, the views' constraints, and
# Liberty for each mode at SS and FF, each in a session of its own
TOP_VIEW_SCENES := func_ss func_ff shift_ss shift_ff
TOP_VIEWS := $(TOP)/redshank_ohp.lef $(foreach scene,$(TOP_VIEW_SCENES),$(TOP)/redshank_ohp_$(scene).lib)

$(TOP)/abstract.sum: SETTINGS = abstract
$(TOP)/abstract.sum: flow/redshank_ohp/abstract.tcl $(TOP)/final.odb flow/redshank_ohp/setup.tcl $(FLOW_LIB) $(call sdc,redshank_ohp) $(call shift_sdc,redshank_ohp) FORCE
	$(stamp)

$(TOP)/redshank_ohp.lef $(TOP)/redshank_ohp.func.sdc $(TOP)/redshank_ohp.shift.sdc &: $(TOP)/abstract.sum
	@echo "redshank_ohp: abstract"
	@$(call run_env,redshank_ohp) $(PNR) flow/redshank_ohp/abstract.tcl > $(TOP)/logs/abstract.log 2>&1 \
	  || (tail -30 $(TOP)/logs/abstract.log; exit 1)

define top_view_rules
$(TOP)/view_$(1)_$(2).sum: SETTINGS = view $(1) $(2)
$(TOP)/view_$(1)_$(2).sum: flow/redshank_ohp/timing_view.tcl $(TOP)/final.odb $(TOP)/redshank_ohp.$(1).sdc flow/redshank_ohp/setup.tcl $(FLOW_LIB) $(CLOSE_LIB) FORCE
	$$(stamp)

$(TOP)/redshank_ohp_$(1)_$(2).lib: $(TOP)/view_$(1)_$(2).sum
	@echo "redshank_ohp: timing view $(1) $(2)"
	@$(call run_env,redshank_ohp) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) flow/redshank_ohp/timing_view.tcl > $(TOP)/logs/view_$(1)_$(2).log 2>&1 \
	  || (tail -30 $(TOP)/logs/view_$(1)_$(2).log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call top_view_rules,$(mode),$(corner)))))

redshank_ohp-views: $(TOP_VIEWS)
.PHONY: redshank_ohp-views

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
.PHONY: FORCE ci-flow ohp_port-route ohp_port-views ohp_port-abstract redshank_ohp-route

# ---------------------------------------------------------------------------
# Continuous integration: make ci runs every check of a landing, goes on past
# a failure, and ends with the count of checks passed and failed.

CI_OUT := $(BUILD)/ci
CI_SIGNOFF := lock,design,bench,mutants,coverage
CI_CHECKS := bench-ohp_port bench-redshank_ohp flow early-ohp_port early-redshank_ohp floorplan floorplan-bad \
  scan scan-bad reset reset-bad saturation saturation-bad bwt-capture bwt-capture-bad
CHECK_FLOORPLAN = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
PLACED_PARTITION = $(BUILD)/ohp_port/8_stitch.def

# The two sign-off runs on the RTL, the partition's flow with its early run,
# and the top's synthesis with its early run share no file, so they run side
# by side, each one's output kept together; the other checks read the flow's
# results and follow one at a time.
CI_FIRST := bench-ohp_port bench-redshank_ohp flow early-ohp_port early-redshank_ohp

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) -k -j4 -Otarget --no-print-directory $(CI_FIRST:%=$(CI_OUT)/%.pass) || true
	@$(MAKE) -k -j1 --no-print-directory $(filter-out $(CI_FIRST:%=$(CI_OUT)/%.pass),$(CI_CHECKS:%=$(CI_OUT)/%.pass)) || true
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

$(CI_OUT)/early-ohp_port.pass: | $(CI_OUT)/flow.pass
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

# Own checks: scan and reset on the netlist that ci-flow stitched, and counter saturation in RTL
$(CI_OUT)/scan.pass $(CI_OUT)/scan-bad.pass $(CI_OUT)/reset.pass $(CI_OUT)/reset-bad.pass \
  $(CI_OUT)/saturation.pass $(CI_OUT)/saturation-bad.pass: $(CI_OUT)/%.pass:
	@echo "ci: own check $*"
	$(MAKE) --no-print-directory check-$*$(if $(filter scan,$*),-ohp_port)
	@touch $@

# The second review's case 4: backward-table reads settle in a flop before the compare.
$(CI_OUT)/bwt-capture.pass:
	@echo "ci: backward-table capture flops feed only flops"
	python3 scripts/check_bwt_capture.py $(BUILD)/ohp_port/8_stitch.v
	@touch $@

$(CI_OUT)/bwt-capture-bad.pass:
	@echo "ci: capture check on tests/cases/bwt_capture_bad.v, which must fail"
	@if python3 scripts/check_bwt_capture.py tests/cases/bwt_capture_bad.v; then echo "the bad netlist passed"; exit 1; fi
	@touch $@

.PHONY: ci

# ---------------------------------------------------------------------------
# Own checks: scan shift and reset of the netlists in the simulator, layout
# figures against the specification's targets, and flat timing across the
# hierarchy. Each prints PASS or FAIL with its figure and keeps its files in
# build/checks. A -bad target runs its check on a damaged input and passes
# only when the check fails there on every figure that the damage breaks.

CHECKS = $(BUILD)/checks
CHECK_NETLIST_STAGES := 8_stitch.v final.v
CHECK_LAYOUT_STAGES := 9_place.odb 11_cts.odb 12_repair.odb 13_grt.odb 14_route.odb 14_repair.odb 15_fill.odb final.odb

# the newest of a level's files, or else the oldest name, which then fails as missing
newest = $(or $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/,$(2)))),$(BUILD)/$(1)/$(firstword $(2)))

PORT_NETLIST = $(call newest,ohp_port,$(CHECK_NETLIST_STAGES))
PORT_CHAINS = $(BUILD)/ohp_port/8_stitch.chains
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator $(NETLIST_SIM)
RESET_SIM = python3 scripts/reset_sim.py --simulator $(NETLIST_SIM)
LAYOUT_FIGURES = OUT_DIR=$(CHECKS) $(PNR) scripts/layout_figures.tcl
CHECK_LINES = grep -E '^(PASS|FAIL|pass|damaged|clock )'

# $(1) name, $(2) command
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; $(CHECK_LINES) $(CHECKS)/$(1).log || tail -20 $(CHECKS)/$(1).log; exit $$status
endef

# $(1) name, $(2) command on a damaged input, $(3) the lines that it must print
define run_bad_check
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then $(CHECK_LINES) $(CHECKS)/$(1).log; echo "FAIL $(1): the damaged input passed"; exit 1; fi
	@$(CHECK_LINES) $(CHECKS)/$(1).log || tail -20 $(CHECKS)/$(1).log
	@for line in $(3); do grep -q "^$$line" $(CHECKS)/$(1).log || { echo "FAIL $(1): no line '$$line'"; exit 1; }; done
	@echo "PASS $(1): the check failed on the damaged input, as it must"
endef

check-scan-ohp_port:
	$(call run_check,scan_ohp_port,$(SCAN_SHIFT) --netlist $(PORT_NETLIST) --chains $(PORT_CHAINS) --out $(CHECKS)/scan_ohp_port)

check-scan-redshank_ohp:
	$(call run_check,scan_redshank_ohp,$(SCAN_SHIFT) --netlist $(call newest,redshank_ohp,$(CHECK_NETLIST_STAGES)) \
	  --netlist $(PORT_NETLIST) --chains $(BUILD)/redshank_ohp/8_stitch.chains --block-chains $(PORT_CHAINS) --out $(CHECKS)/scan_redshank_ohp)

check-scan-bad:
	$(call run_bad_check,scan_cut,$(SCAN_SHIFT) --netlist $(PORT_NETLIST) --chains $(PORT_CHAINS) --cut 1:1000 --out $(CHECKS)/scan_cut,"FAIL  chain 1" "FAIL scan shift")
	$(call run_bad_check,scan_swap,$(SCAN_SHIFT) --netlist $(PORT_NETLIST) --chains $(PORT_CHAINS) --swap 2:100:200 --out $(CHECKS)/scan_swap,"FAIL  chain 2" "FAIL scan shift")

check-reset:
	$(call run_check,reset_ohp_port,$(RESET_SIM) --netlist $(PORT_NETLIST) --out $(CHECKS)/reset_ohp_port)

check-reset-bad:
	$(call run_bad_check,reset_lost,$(RESET_SIM) --netlist $(PORT_NETLIST) --drop-reset igo_valid --out $(CHECKS)/reset_lost,"FAIL  igo_valid" "FAIL reset")

# Counter saturation in RTL simulation: the PM slice's counts and PM_CUT, and
# the partition's count of lost records, each driven past its top value. The
# damaged copy of the RTL lets every count wrap and sets the short-count flag
# one event late.
SATURATION = $(PIN) python3 scripts/saturation.py --simulator $(RTL_SIM)

check-saturation:
	$(call run_check,saturation,$(SATURATION) --out $(CHECKS)/saturation)

check-saturation-bad:
	$(call run_bad_check,saturation_bad,$(SATURATION) --damage tests/cases/saturation_bad.patch --out $(CHECKS)/saturation_bad, \
	  "FAIL  records lost at one past" "FAIL  near-end counts at one past" "FAIL  far-end counts at one past" \
	  "FAIL  short count flag after 255 events" "FAIL  PM_CUT of port 2 at two in one cycle from 2^16-2" "FAIL saturation")

.PHONY: check-saturation check-saturation-bad

check-layout-ohp_port:
	$(call run_check,layout_ohp_port,$(call run_env,ohp_port) LAYOUT=$(call newest,ohp_port,$(CHECK_LAYOUT_STAGES)) $(LAYOUT_FIGURES))

check-layout-redshank_ohp:
	$(call run_check,layout_redshank_ohp,$(call run_env,redshank_ohp) LAYOUT=$(call newest,redshank_ohp,$(CHECK_LAYOUT_STAGES)) $(LAYOUT_FIGURES))

# every limit tightened below its figure, and SLVT cells swapped in
check-layout-bad:
	$(call run_bad_check,layout_damaged_ohp_port,$(call run_env,ohp_port) LAYOUT=$(call newest,ohp_port,$(CHECK_LAYOUT_STAGES)) \
	  LIMITS="hold_buffer_pct 0.001 utilization_pct 1 skew_ps 1 insertion_ps 1" DAMAGE="slvt 8000" $(LAYOUT_FIGURES), \
	  "FAIL hold buffers" "FAIL SLVT cells" "FAIL utilization" "FAIL clock skew" "FAIL clock insertion")
	$(call run_bad_check,layout_damaged_redshank_ohp,$(call run_env,redshank_ohp) LAYOUT=$(call newest,redshank_ohp,$(CHECK_LAYOUT_STAGES)) \
	  LIMITS="channel_um 1" $(LAYOUT_FIGURES),"FAIL channels")

# Flat timing needs the routed top; ASAP7 has one set of extraction rules, so
# one SPEF of the top serves both corners.
FLAT_TOP_NETLIST ?= $(BUILD)/redshank_ohp/final.v
FLAT_TOP_SPEF ?= $(BUILD)/redshank_ohp/final.spef

check-flat-timing:
	@mkdir -p $(CHECKS); status=0; \
	for mode in func shift; do for corner in ss ff; do \
	  log=$(CHECKS)/flat_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner OUT_DIR=$(CHECKS) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    BLOCK_NETLIST=$(BUILD)/ohp_port/final.v BLOCK_SPEF=$(BUILD)/ohp_port/ohp_port_$$corner.spef \
	    $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  $(CHECK_LINES) $$log || tail -20 $$log; \
	done; done; exit $$status

# the top's wires left bare, which must fail
check-flat-timing-bad:
	$(call run_bad_check,flat_timing_bare,MODE=func CORNER=ss OUT_DIR=$(CHECKS)/bare TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=none \
	  BLOCK_NETLIST=$(BUILD)/ohp_port/final.v BLOCK_SPEF=$(BUILD)/ohp_port/ohp_port_ss.spef $(PNR) scripts/flat_timing.tcl,"FAIL flat timing func ss")

OWN_CHECKS := check-scan-ohp_port check-scan-redshank_ohp check-scan-bad check-reset check-reset-bad \
  check-saturation check-saturation-bad \
  check-layout-ohp_port check-layout-redshank_ohp check-layout-bad check-flat-timing check-flat-timing-bad

own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS)

.PHONY: own-checks $(OWN_CHECKS)

# ---------------------------------------------------------------------------
# The release run, outside CI: both levels to GDS and views from the sources,
# the sign-off command on each level, and the project's own checks. It goes
# on past a failure and fails at the end if anything failed.

signoff:
	@status=0; \
	$(MAKE) --no-print-directory ohp_port-route ohp_port-views redshank_ohp-route redshank_ohp-views || status=1; \
	signoff run signoff/ohp_port.toml || status=1; \
	signoff run signoff/redshank_ohp.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

.PHONY: signoff
