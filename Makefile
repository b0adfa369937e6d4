SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci-channel

include tools/tools.mk

# the grade that a call builds: release 1.0 (140 MHz) by default, the 160 MHz grade with
# GRADE=g160, each in folders and with constraints and sign-off configurations of its own
GRADE ?=
export GRADE
BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

CONFIG_SUFFIX := $(GRADE_SUFFIX)
CHANNEL_SDC_FUNC := constraints/epe_channel$(GRADE_SUFFIX).func.sdc
TOP_SDC_FUNC := constraints/epe_top$(GRADE_SUFFIX).func.sdc
-include flow/top/top.mk

# a key holds the hashes of what a step reads, and is rewritten only when they change,
# so that steps rerun on content, never on file dates
# $(call write_key,EXTRA WORDS)
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/channel/channel.mk
include ci.mk
include tests/tests.mk
include power.mk
include equiv/equiv.mk
include tests/packet.mk
include tests/trunk_check.mk
include tests/spare_check.mk
include tests/port_registers.mk
include signoff.mk
include tests/mask_record.mk
include handoff.mk

# the top's netlist, where the top's own flow does not make it
ifndef TOP_NETLIST
TOP_NETLIST := build/epe_top/synth.v
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_top.json'))['files']))")

build/epe_top/synth.key: $(TOP_RTL) rtl/epe_config.vh designs/epe_top.json $(SYNTH_SCRIPT) tools/tools.mk \
    constraints/epe_top.func.sdc constraints/eol_derate.tcl flow/common/kit.tcl FORCE
	$(call write_key,$(TOP_RTL))

$(TOP_NETLIST): build/epe_top/synth.key
	$(call synthesize,epe_top,$@,$(@D)/synth.log)
endif

# constraints and placement checks of each level before routing
.PHONY: early
early: $(CHANNEL)/8_scan_chains/8_scan_chains.def $(TOP_NETLIST)
	status=0; \
	signoff run -j $(THREADS) signoff/epe_channel$(GRADE_SUFFIX).toml --early $(CHANNEL)/8_scan_chains/8_scan_chains.def \
	    --out $(CHANNEL)/early || status=1; \
	signoff run -j $(THREADS) signoff/epe_top$(GRADE_SUFFIX).toml --early $(TOP_NETLIST) --out $(TOP)/early || status=1; \
	exit $$status

.PHONY: tool-versions
tool-versions:
	$(tool_versions)

.PHONY: FORCE
FORCE:
