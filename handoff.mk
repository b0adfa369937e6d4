HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# the top's hand-off netlist and parasitics, as its final stage wrote them
TOP_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/handoff/epe_top_$(corner).spef)

$(TOP)/handoff/key: $(TOP)/final/epe_top.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/epe_top_$(corner).spef) FORCE
	$(call write_key)

$(TOP)/handoff/epe_top.v $(TOP_HANDOFF_SPEF) &: $(TOP)/handoff/key
	mkdir -p $(TOP)/handoff
	cp $(TOP)/final/epe_top.v $(TOP)/handoff/epe_top.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(TOP)/final/epe_top_$(corner).spef $(TOP)/handoff/;)

# the top's abstract and constraints, then a timing view for each corner, each in a
# session of its own
TOP_ABSTRACT := $(TOP)/abstract/epe_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/epe_top_$(corner).lib) \
    $(TOP)/handoff/epe_top.func.sdc $(TOP)/handoff/epe_top.shift.sdc

$(TOP)/abstract/key: flow/top/abstract.tcl $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS)/epe_channel_typ_1p20V_25C.lib \
    $(TOP)/final/epe_top.odb $(TOP_HANDOFF_SPEF) FORCE
	$(call write_key)

$(TOP_ABSTRACT) &: $(TOP)/abstract/key
	for corner in lef slow typ fast; do \
	    $(TOP_ENV) STAGE_DIR=$(TOP)/abstract STAGE_IN=$(TOP)/final/epe_top.odb HANDOFF_DIR=$(TOP)/handoff CORNER=$$corner \
	        $(call layout,flow/top/abstract.tcl,$(TOP)/abstract/$$corner.log); \
	done

# each level's spare cells, listed by the spare check from its final layout, which must
# pass for the list to be written
# $(call spare_list,FOLDER,LEVEL)
define spare_list
$(1)/handoff/$(2).spares.key: scripts/check_spares.tcl flow/common/kit.tcl flow/common/spares.tcl \
    flow/channel/config.tcl flow/top/config.tcl $(1)/final/$(2).odb FORCE
	$$(call write_key)

$(1)/handoff/$(2).spares.txt: $(1)/handoff/$(2).spares.key
	$$(call spare_check,$(1)/final/$(2).odb,$(2),$(1)/handoff/$(2).spares.rpt,$(1)/handoff/$(2).spares.log,$$@)
endef

$(eval $(call spare_list,$(CHANNEL),epe_channel))
$(eval $(call spare_list,$(TOP),epe_top))

# what each level hands off: GDS, abstract, timing views, netlist, parasitics,
# constraints and the spare list. the top's GDS holds the partition's
# $(call handoff_files,FOLDER,LEVEL)
handoff_files = $(1)/final/$(2).gds $(1)/abstract/$(2).lef $(1)/handoff/$(2).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/abstract/$(2)_$(corner).lib $(1)/handoff/$(2)_$(corner).spef) \
    $(foreach mode,func shift,$(1)/handoff/$(2).$(mode).sdc) $(1)/handoff/$(2).spares.txt
HANDOFF_CHANNEL := $(call handoff_files,$(CHANNEL),epe_channel)
HANDOFF_TOP := $(call handoff_files,$(TOP),epe_top)
HANDOFF_NAMES := $(addprefix epe_channel/,$(notdir $(HANDOFF_CHANNEL))) $(addprefix epe_top/,$(notdir $(HANDOFF_TOP))) \
    eol_derate.tcl

$(HANDOFF_DIR).key: $(HANDOFF_CHANNEL) $(HANDOFF_TOP) constraints/eol_derate.tcl scripts/handoff_manifest.py FORCE
	$(call write_key)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_DIR).key
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/epe_channel $(HANDOFF_DIR)/epe_top
	cp $(HANDOFF_CHANNEL) $(HANDOFF_DIR)/epe_channel/
	cp $(HANDOFF_TOP) $(HANDOFF_DIR)/epe_top/
	cp constraints/eol_derate.tcl $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_NAMES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt
ifeq ($(GRADE),)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff;)
endif

# timing of the hand-off in both modes, at the slow corner for setup and the fast one
# for hold
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CHECK_LEVELS ?= epe_channel epe_top
HANDOFF_CHECK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CHECK_MODES ?= func shift
SIGNOFF_RUNS ?= $(BUILD)/signoff

# a view whose slack stands above the layout's hides misses, one below only costs
# margin. the tables are interpolated in slew and load, and each arc is the worst of
# many paths, so a few picoseconds either way are normal. 20 ps above is a tenth of the
# setup uncertainty and under half the hold uncertainty. below, 30 ps is allowed
# because a view gives each input's wire as a lumped pin capacitance: the outside
# driver then sees no shielding by the wire's resistance and is slower than on the
# layout, by 20 ps on the top's scan_in ports (0.19 pF)
VIEW_OPTIMISM := 0.020
VIEW_PESSIMISM := 0.030

# the hand-off parasitics and the sign-off's come from one layout, one rules file and
# one scaling, so they must time alike. 10 ps is a fifth of the hold uncertainty and a
# quarter of the top's worst hold slack at sign-off (41 ps at the fast corner). TNS
# sums over every failing endpoint, so it gets 50 ps
PARASITICS_WORST_TOLERANCE := 0.010
PARASITICS_TNS_TOLERANCE := 0.050

# a netlist session, with the partition's views where the top instantiates them
# $(call handoff_timing,FOLDER,NAME,NETLIST,DESIGN,LIBERTY,SDC,SPEF)
handoff_timing = ( CORNER=$$short THREADS=$(TOP_THREADS) NETLIST=$(3) DESIGN=$(4) LIBERTY="$(5)" SDC=$(6) \
    $(if $(7),SPEF=$(7)) REPORT=$(1)/$(2).tsv $(call layout,scripts/handoff_timing.tcl,$(1)/$(2).log) )
partition_views = $$(test $$level = epe_top && echo $(1)/epe_channel/epe_channel_$$corner.lib)

# each level's ports read through its own timing view, in a wrapper with the port
# budgets as numbers, against its full layout on the hand-off parasitics
# $(call view_check,HAND-OFF,LEVELS,CORNERS,MODES,FOLDER,VIEW)
define view_check
status=0; \
for level in $(2); do \
    for corner in $(3); do \
        short=$${corner%%_*}; \
        check=$$(test $$short = slow && echo setup || echo hold); \
        view=$(6); \
        folder=$(5)/$$level/$$corner; \
        mkdir -p $$folder; \
        python3 scripts/handoff_views.py wrapper --liberty $$view --cell $$level \
            --verilog $$folder/wrapper.v || { status=1; continue; }; \
        for mode in $(4); do \
            { $(call handoff_timing,$$folder,$$mode.layout,$(1)/$$level/$$level.v,$$level,$(call partition_views,$(1)),$(1)/$$level/$$level.$$mode.sdc,$(1)/$$level/$${level}_$$corner.spef) \
              && python3 scripts/handoff_views.py constraints --sdc $(1)/$$level/$$level.$$mode.sdc \
                  --ports $$folder/$$mode.layout.tsv --out $$folder/$$mode.wrapper.sdc \
              && $(call handoff_timing,$$folder,$$mode.view,$$folder/wrapper.v,view_wrapper,$$view,$$folder/$$mode.wrapper.sdc) \
              && python3 scripts/handoff_views.py ports --layout $$folder/$$mode.layout.tsv \
                  --view $$folder/$$mode.view.tsv --check $$check --optimism $(VIEW_OPTIMISM) \
                  --pessimism $(VIEW_PESSIMISM) --title "$$level $$mode $$corner view" \
                  --report $$folder/$$mode.view.rpt; } || status=1; \
        done; \
    done; \
done; \
exit $$status
endef

# each level's full layout on the hand-off parasitics against the same netlist on the
# sign-off's own extraction
# $(call parasitics_check,HAND-OFF,LEVELS,CORNERS,MODES,FOLDER,SPEF)
define parasitics_check
status=0; \
for level in $(2); do \
    for corner in $(3); do \
        short=$${corner%%_*}; \
        folder=$(5)/$$level/$$corner; \
        mkdir -p $$folder; \
        for mode in $(4); do \
            { $(call handoff_timing,$$folder,$$mode.handoff,$(1)/$$level/$$level.v,$$level,$(call partition_views,$(1)),$(1)/$$level/$$level.$$mode.sdc,$(6)) \
              && $(call handoff_timing,$$folder,$$mode.signoff,$(1)/$$level/$$level.v,$$level,$(call partition_views,$(1)),$(1)/$$level/$$level.$$mode.sdc,$(SIGNOFF_RUNS)/$$level/parasitics/$$corner.spef) \
              && python3 scripts/handoff_views.py parasitics --handoff $$folder/$$mode.handoff.tsv \
                  --signoff $$folder/$$mode.signoff.tsv --worst-tolerance $(PARASITICS_WORST_TOLERANCE) \
                  --tns-tolerance $(PARASITICS_TNS_TOLERANCE) --title "$$level $$mode $$corner parasitics" \
                  --report $$folder/$$mode.parasitics.rpt; } || status=1; \
        done; \
    done; \
done; \
exit $$status
endef

# the hand-off's spare list against the spares of the level's final layout, listed anew
# $(call spare_list_check,LIST,DB,LEVEL,FOLDER)
spare_list_check = mkdir -p $(4) \
    && ( $(call spare_check,$(2),$(3),$(4)/spares.rpt,$(4)/spares.log,$(4)/spares.txt) ) \
    && { diff $(4)/spares.txt $(1) > $(4)/spares.diff \
         || { echo "$(1): not the spares of $(2)"; head -20 $(4)/spares.diff; exit 1; }; } \
    && echo "$(1): the $$(grep -vc '^\#' $(1)) spares of $(2)"

# both levels' lists
spare_list_checks = \
    ( $(call spare_list_check,$(HANDOFF_DIR)/epe_channel/epe_channel.spares.txt,$(CHANNEL)/final/epe_channel.odb,epe_channel,$(HANDOFF_CHECK_DIR)/epe_channel/spares) ) \
        || status=1; \
    ( $(call spare_list_check,$(HANDOFF_DIR)/epe_top/epe_top.spares.txt,$(TOP)/final/epe_top.odb,epe_top,$(HANDOFF_CHECK_DIR)/epe_top/spares) ) \
        || status=1;

# the register that each hand-off SDC counts its port budgets from, against the one that
# the routed layout's slow-corner arrivals give (hand-off netlist and parasitics)
# $(call reference_check,HAND-OFF,LEVELS,MODES,FOLDER)
define reference_check
status=0; \
for level in $(2); do \
    for mode in $(3); do \
        folder=$(4)/$$level/reference; \
        mkdir -p $$folder; \
        rm -f $$folder/$$mode.rpt; \
        ( LEVEL=$$level MODE=$$mode NETLIST=$(1)/$$level/$$level.v SDC=$(1)/$$level/$$level.$$mode.sdc \
          SPEF=$(1)/$$level/$${level}_slow_1p08V_125C.spef \
          LIBERTY="$$(test $$level = epe_top && echo $(1)/epe_channel/epe_channel_slow_1p08V_125C.lib)" \
          REPORT=$$folder/$$mode.rpt THREADS=$(TOP_THREADS) \
          $(call layout,scripts/check_reference_pin.tcl,$$folder/$$mode.log) ) || status=1; \
        cat $$folder/$$mode.rpt || status=1; \
    done; \
done; \
exit $$status
endef

HANDOFF_VIEW = $(HANDOFF_DIR)/$$level/$${level}_$$corner.lib
HANDOFF_SPEF = $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef

.PHONY: handoff-check handoff-view-check handoff-parasitics-check handoff-spare-check handoff-reference-check \
    test-handoff-check
handoff-reference-check: $(HANDOFF_DIR)/MANIFEST.txt
	$(call reference_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR))

handoff-view-check: $(HANDOFF_DIR)/MANIFEST.txt
	$(call view_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR),$(HANDOFF_VIEW))

handoff-parasitics-check: $(HANDOFF_DIR)/MANIFEST.txt
	$(call parasitics_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR),$(HANDOFF_SPEF))

handoff-spare-check: $(HANDOFF_DIR)/MANIFEST.txt
	status=0; \
	$(spare_list_checks) \
	exit $$status

handoff-check: $(HANDOFF_DIR)/MANIFEST.txt
	status=0; \
	( $(call view_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR),$(HANDOFF_VIEW)) ) || status=1; \
	( $(call parasitics_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR),$(HANDOFF_SPEF)) ) || status=1; \
	$(spare_list_checks) \
	( $(call reference_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_DIR)) ) || status=1; \
	$(if $(GRADE),,$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff-check || status=1;)) \
	exit $$status

# the checks must pass on good input and fail on a wrong one: the partition at the
# fast corner, read through its fast view and then its slow one, and timed on the
# sign-off's fast parasitics and then on its slow ones, whose capacitance is 1.12/0.88
# times as large; and the partition's func SDC as handed off, then a copy that counts
# from another register, in a hand-off folder that is otherwise the real one
HANDOFF_TEST_DIR := $(HANDOFF_CHECK_DIR)/test
HANDOFF_TEST_REPORT := epe_channel/fast_1p32V_m40C/func

test-handoff-check: $(HANDOFF_DIR)/MANIFEST.txt
	( $(call view_check,$(HANDOFF_DIR),epe_channel,fast_1p32V_m40C,func,$(HANDOFF_TEST_DIR)/right_view,$(HANDOFF_VIEW)) )
	if ( $(call view_check,$(HANDOFF_DIR),epe_channel,fast_1p32V_m40C,func,$(HANDOFF_TEST_DIR)/wrong_view,$(HANDOFF_DIR)/$$level/$${level}_slow_1p08V_125C.lib) ); then \
	    echo "the view check passed a slow view read at the fast corner"; exit 1; \
	fi
	grep -A3 '^FAIL' $(HANDOFF_TEST_DIR)/wrong_view/$(HANDOFF_TEST_REPORT).view.rpt
	( $(call parasitics_check,$(HANDOFF_DIR),epe_channel,fast_1p32V_m40C,func,$(HANDOFF_TEST_DIR)/right_spef,$(SIGNOFF_RUNS)/$$level/parasitics/$$corner.spef) )
	if ( $(call parasitics_check,$(HANDOFF_DIR),epe_channel,fast_1p32V_m40C,func,$(HANDOFF_TEST_DIR)/wrong_spef,$(SIGNOFF_RUNS)/$$level/parasitics/slow_1p08V_125C.spef) ); then \
	    echo "the parasitics check passed slow parasitics at the fast corner"; exit 1; \
	fi
	grep -A3 '^FAIL' $(HANDOFF_TEST_DIR)/wrong_spef/$(HANDOFF_TEST_REPORT).parasitics.rpt
	( $(call reference_check,$(HANDOFF_DIR),epe_channel,func,$(HANDOFF_TEST_DIR)/right_reference) )
	rm -rf $(HANDOFF_TEST_DIR)/wrong_reference
	mkdir -p $(HANDOFF_TEST_DIR)/wrong_reference/handoff/epe_channel
	ln -s $(abspath $(HANDOFF_DIR))/epe_channel/epe_channel.v $(abspath $(HANDOFF_DIR))/epe_channel/epe_channel_slow_1p08V_125C.spef \
	    $(HANDOFF_TEST_DIR)/wrong_reference/handoff/epe_channel/
	python3 tests/cases/reference_pin_bad.py $(HANDOFF_DIR)/epe_channel/epe_channel.func.sdc \
	    $(HANDOFF_TEST_DIR)/wrong_reference/handoff/epe_channel/epe_channel.func.sdc $(HANDOFF_DIR)/epe_channel/epe_channel.v \
	    > $(HANDOFF_TEST_DIR)/wrong_reference/pins.txt
	if ( $(call reference_check,$(HANDOFF_TEST_DIR)/wrong_reference/handoff,epe_channel,func,$(HANDOFF_TEST_DIR)/wrong_reference) ); then \
	    echo "the reference check passed an SDC that counts from another register"; exit 1; \
	fi
	read named other < $(HANDOFF_TEST_DIR)/wrong_reference/pins.txt; \
	grep -F -- "FAIL: epe_channel func: the SDC counts from $$other, the routed slow-corner arrivals give $$named" \
	    $(HANDOFF_TEST_DIR)/wrong_reference/epe_channel/reference/func.rpt
	@echo "test-handoff-check: the view, parasitics and reference checks pass the right input and fail the wrong one"
