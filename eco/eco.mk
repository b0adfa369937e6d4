# the ECO's stages: the partition's routed layout of revision B, changed by metal, and
# the top's routed layout of revision B as it is, around the changed partition

ECO_RECORD := runs/release_1_2_layouts.sha256
GRADE_NAME := $(if $(GRADE),-$(GRADE))

# $(call release_hash,LEVEL): release 1.2's DEF hash of the level in this grade
release_hash = $$(awk '$$2 == "$(1)$(GRADE_NAME)" {print $$1}' $(ECO_RECORD))

# revision B's final layouts and views, made first by a call without ECO
BASE_CHANNEL := $(BASE_BUILD)/epe_channel
BASE_TOP := $(BASE_BUILD)/epe_top

.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory ECO= channel-final top-final

$(BASE_CHANNEL)/final/epe_channel.odb $(BASE_TOP)/final/epe_top.odb $(BASE_TOP)/final/epe_top.def: eco-base ;

# the partition's ECO, from revision B's final database
CHANNEL_CHANGES := $(CHANNEL)/15_eco/changes.txt

$(CHANNEL)/15_eco/key: eco/short_pulse.tcl $(CHANNEL_SETTINGS) $(ECO_RECORD) $(BASE_CHANNEL)/final/epe_channel.odb FORCE
	$(call write_key)

$(CHANNEL)/15_eco/15_eco.odb $(CHANNEL)/15_eco/15_eco.def $(CHANNEL)/15_eco/15_eco.v $(CHANNEL_CHANGES) &: \
    $(CHANNEL)/15_eco/key
	START_SHA256=$(call release_hash,epe_channel) STAGE_DIR=$(@D) STAGE_IN=$(BASE_CHANNEL)/final/epe_channel.odb \
	    $(call layout,eco/short_pulse.tcl,$(@D)/15_eco.log)
	grep '^eco: ' $(@D)/15_eco.log

# the top's routed layout, taken only where its DEF is the release's

$(TOP)/start/key: $(ECO_RECORD) $(BASE_TOP)/final/epe_top.odb $(BASE_TOP)/final/epe_top.def FORCE
	$(call write_key)

$(TOP_ROUTED): $(TOP)/start/key
	hash=$$(sha256sum < $(BASE_TOP)/final/epe_top.def | cut -d ' ' -f 1); \
	test "$$hash" = "$(call release_hash,epe_top)" \
	    || { echo "eco: the top's start layout has the DEF hash $$hash, not the release's"; exit 1; }
	cp $(BASE_TOP)/final/epe_top.odb $@

# the top keeps its layout: its final DEF must still be the release's. the ECO tops'
# configurations have no frozen table, so this check alone holds the top unchanged
ECO_TOP_DEF ?= $(TOP)/final/epe_top.def

.PHONY: eco-top-layout
eco-top-layout: $(ECO_TOP_DEF)
	hash=$$(sha256sum < $< | cut -d ' ' -f 1); \
	echo "eco: top layout $$hash"; \
	test "$$hash" = "$(call release_hash,epe_top)" || { echo "eco: the top's layout changed"; exit 1; }

# the top-layout check must fail on the top's final DEF with one logic cell moved by
# one site
ECO_TOP_BAD := $(TESTS_OUT)/eco_top_moved

.PHONY: test-eco-top-layout
test-eco-top-layout: $(TOP)/final/epe_top.def
	rm -rf $(ECO_TOP_BAD) && mkdir -p $(ECO_TOP_BAD)
	python3 tests/cases/eco_top_moved.py --def $< --out $(ECO_TOP_BAD)/epe_top.def
	status=0; \
	$(MAKE) --no-print-directory eco-top-layout ECO_TOP_DEF=$(ECO_TOP_BAD)/epe_top.def \
	    > $(ECO_TOP_BAD)/check.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "test-eco-top-layout: the check passed a top with a moved cell"; exit 1; }; \
	grep -x "eco: the top's layout changed" $(ECO_TOP_BAD)/check.log \
	    || { echo "test-eco-top-layout: the check failed, but not on the layout"; cat $(ECO_TOP_BAD)/check.log; exit 1; }
	@echo "test-eco-top-layout: the check fails on a top with a moved cell"

# the rest of the top's checks read revision B's placed partition, which the ECO keeps
PARTITION_PLACED := $(BASE_CHANNEL)/9_detail_place/9_detail_place.odb

# the start check must stop the ECO on a changed start: revision B's layout with one
# metal fill shape less, as a fill step that drifted would give
ECO_START_BAD := $(TESTS_OUT)/eco_start_bad

.PHONY: test-eco-start
test-eco-start: $(BASE_CHANNEL)/final/epe_channel.odb
	rm -rf $(ECO_START_BAD) && mkdir -p $(ECO_START_BAD)
	SOURCE_DB=$< BAD_DB=$(ECO_START_BAD)/changed.odb \
	    $(call layout,tests/cases/eco_start_bad.tcl,$(ECO_START_BAD)/changed.log)
	status=0; \
	( START_SHA256=$(call release_hash,epe_channel) STAGE_DIR=$(ECO_START_BAD) STAGE_IN=$(ECO_START_BAD)/changed.odb \
	    $(call layout,eco/short_pulse.tcl,$(ECO_START_BAD)/eco.log) ) > /dev/null || status=$$?; \
	test $$status -ne 0 || { echo "test-eco-start: the ECO ran on a changed start"; exit 1; }; \
	grep "the start layout's DEF hash is [0-9a-f]*, not the release's" $(ECO_START_BAD)/eco.log \
	    || { echo "test-eco-start: the ECO failed, but not at its start check"; exit 1; }
	@echo "test-eco-start: the ECO stops on a changed start"

# the worst paths through the new logic on the final layout, in each mode at both
# corners
.PHONY: eco-paths
eco-paths: $(CHANNEL_HANDOFF)
	mkdir -p $(CHANNEL_CHECKS)/eco_paths
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        ( STAGE_DIR=$(CHANNEL_CHECKS)/eco_paths STAGE_IN=$(CHANNEL)/final/epe_channel.odb MODE=$$mode CORNER=$$corner \
	            TIMING_SPEF=$(CHANNEL)/handoff/epe_channel_CORNER.spef \
	            $(call layout,scripts/eco_paths.tcl,$(CHANNEL_CHECKS)/eco_paths/$${mode}_$$corner.log) ) || status=1; \
	        grep -h '^eco paths: ' $(CHANNEL_CHECKS)/eco_paths/$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# the ECO's own hand-off files: the change list, and each level's mask list against
# release 1.2
ECO_HANDOFF_CHANNEL := $(CHANNEL)/handoff/epe_channel.changes.txt $(CHANNEL)/handoff/epe_channel.masks.rpt
ECO_HANDOFF_TOP := $(TOP)/handoff/epe_top.masks.rpt

$(CHANNEL)/handoff/epe_channel.changes.txt: $(CHANNEL_CHANGES)
	mkdir -p $(@D)
	cp $< $@

$(CHANNEL)/handoff/epe_channel.masks.rpt: $(CHANNEL)/final/epe_channel.gds $(MASK_RECORD) scripts/mask_list.py
	mkdir -p $(@D)
	$(call mask_list,$<,$@,$@.log) || { tail -5 $@.log; exit 1; }

$(TOP)/handoff/epe_top.masks.rpt: $(TOP)/final/epe_top.gds $(MASK_RECORD) scripts/mask_list.py
	mkdir -p $(@D)
	$(call mask_list,$<,$@,$@.log) || { tail -5 $@.log; exit 1; }

# the sign-off's early checks of both ECO levels: constraints, exceptions and taps,
# on the final layouts, since an ECO has no placement stage of its own
.PHONY: eco-early
eco-early: $(CHANNEL)/final/epe_channel.def $(TOP)/final/epe_top.def
	status=0; \
	signoff run -j $(THREADS) signoff/epe_channel$(CONFIG_SUFFIX).toml --early $(CHANNEL)/final/epe_channel.def \
	    --out $(CHANNEL)/early || status=1; \
	signoff run -j $(THREADS) signoff/epe_top$(CONFIG_SUFFIX).toml --early $(TOP)/final/epe_top.def \
	    --out $(TOP)/early || status=1; \
	exit $$status
