# Commands of the team's tools, included by the Makefile

THREADS ?= 8
CPUS    ?= 0-7
PIN      = taskset -c $(CPUS)

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH        = $(PIN) gatesyn $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium

# layout: one stage script a call, on the flow's own hooks
PNR       = $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl
PNR_HOOKS_redshank_ohp = $(CURDIR)/tools/pnr_hooks_top.tcl
# hooks of a level: its own file where it has one
pnr_hooks = $(or $(PNR_HOOKS_$(1)),$(PNR_HOOKS))

# the router's warnings on a constraint whose objects or paths are not found
UNMATCHED_SDC = STA-036[0-9]|STA-0471|STA-1551

# total overflow in tracks, from the router's final congestion table in a log
ROUTE_OVERFLOW = awk '/Final congestion report/ {table = 1} table && /^Total/ {print $$NF; exit}'

# pictures come from OpenROAD itself, which can't read the router's database
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# equivalence of a placed netlist with the RTL
EQUIV = tools/equiv.sh

TOOL_FILES = $(SYNTH_SCRIPT) $(PNR_HOOKS) $(PNR_HOOKS_redshank_ohp) $(EQUIV) tools/tools.mk

# four-state simulation of a netlist with the kit's cell models, for the scan and reset checks
NETLIST_SIM = tools/netlist_sim.sh
TOOL_FILES += $(NETLIST_SIM)

# RTL simulation of the unit testbenches, for the saturation checks
RTL_SIM = tools/rtl_sim.sh
TOOL_FILES += $(RTL_SIM)
