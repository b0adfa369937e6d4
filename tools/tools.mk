# tool commands, which rules outside tools/ reach only through these variables

THREADS ?= 8
export THREADS

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
OPENROAD := openroad
STA := sta

# $(call synthesize,LEVEL,FOLDER,LOG)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# procs of the layout stages that only the place-and-route tool's own commands serve
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call layout,SCRIPT,LOG): a layout script in a session of its own
layout = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call equivalence,LEVEL,NETLIST,SYNTHESIS FOLDER,FOLDER)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4)

# the commands that print each tool's version, for tools/README.rst
tool_versions = for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do $$tool --version 2>&1 | head -1; done

# $(call simulate,FILE LIST,TOP,SEED,MORE OPTIONS,LOG): four-state netlist and RTL runs,
# with the kit's models' specify blocks off
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 -nospecify $(4) > $(5) 2>&1
