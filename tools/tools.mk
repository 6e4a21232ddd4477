# Commands of the team's tools; the rest of the build calls them only through these names

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
SIM_THREADS ?= 1

# versions, which the stage stamps hash so that a new tool redoes its stages
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
TIMER_VERSION := $(shell laypnr -version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# synthesis: $(call SYNTHESIZE,LEVEL,OUT_DIR,RTL_DIR,PART_LIB)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT) -level $(1) -out $(2) -rtl $(3) -tech $(TECH_DIR) -threads $(SYNTH_THREADS) \
    $(if $(4),-part_lib $(4))

# static timing of a netlist by an OpenROAD Tcl script: $(call TIME_SCRIPT,SCRIPT)
TIME_SCRIPT = laypnr -exit $(1)

# equivalence with the RTL: $(call PROVE,LEVEL,NETLIST,WORK_DIR,STAGES_DIR,EXTRA_WORDS[,RTL_DIR])
EQUIV_SCRIPTS := tools/equiv.py tools/eqcheck_job.yaml
PROVE = $(PYTHON) tools/equiv.py --level $(1) --netlist $(2) --work $(3) --rtl $(or $(6),$(RTL_DIR)) --tech $(TECH_DIR) \
    $(if $(4),--stages $(4)) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) $(5)

# the points of a failed proof and the nets where one change mends them: $(call EQUIV_CONES,WORK_DIR,NET)
EQUIV_CONES = $(PYTHON) tools/equiv_cones.py $(1) --expect $(2)

# simulation: $(call SIMULATE,FILE_LIST,TOP,SEED,PLUSARGS)
SIMULATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# the router, as the layout flow's OpenROAD executable, and its own settings and checks
ROUTER_EXE := $(shell command -v laypnr)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# the timer's messages that the constraint check expects
CHECK_HOOKS := tools/check_hooks.tcl
