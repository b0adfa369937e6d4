CHANNEL ?= $(BUILD)/epe_channel
CHANNEL_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_channel.json'))['files']))")
CHANNEL_SETTINGS := flow/common/kit.tcl flow/common/stage.tcl flow/common/checks.tcl flow/common/clock_nets.tcl flow/common/scan.tcl \
    flow/common/spares.tcl $(LAYOUT_HOOKS) \
    flow/channel/config.tcl flow/channel/sram_clock.tcl $(CHANNEL_SDC_FUNC) constraints/epe_channel.shift.sdc \
    constraints/eol_derate.tcl

# synthesis
$(CHANNEL)/1_synth/key: $(CHANNEL_RTL) rtl/epe_config.vh designs/epe_channel$(GRADE_SUFFIX).json $(SYNTH_SCRIPT) \
    tools/tools.mk $(CHANNEL_SDC_FUNC) constraints/eol_derate.tcl flow/common/kit.tcl FORCE
	$(call write_key,$(CHANNEL_RTL))

$(CHANNEL)/1_synth/epe_channel.v: $(CHANNEL)/1_synth/key
	RTL_FILES="$(CHANNEL_RTL)" $(call synthesize,epe_channel,$(@D),$(@D)/synth.log)
	cat $(@D)/cells.txt

# layout stages, each from what the stage before saved
# $(call channel_stage,STAGE,INPUT)
define channel_stage
$(CHANNEL)/$(1)/key: flow/channel/$(1).tcl $(CHANNEL_SETTINGS) $(2) FORCE
	$$(call write_key)

$(CHANNEL)/$(1)/$(1).odb $(CHANNEL)/$(1)/$(1).def $(CHANNEL)/$(1)/$(1).v &: $(CHANNEL)/$(1)/key
	STAGE_DIR=$(CHANNEL)/$(1) STAGE_IN=$(2) $$(call layout,flow/channel/$(1).tcl,$(CHANNEL)/$(1)/$(1).log)
endef

$(eval $(call channel_stage,2_floorplan,$(CHANNEL)/1_synth/epe_channel.v))
$(eval $(call channel_stage,3_macros,$(CHANNEL)/2_floorplan/2_floorplan.odb))
$(eval $(call channel_stage,4_pins,$(CHANNEL)/3_macros/3_macros.odb))
$(eval $(call channel_stage,5_scan,$(CHANNEL)/4_pins/4_pins.odb))
$(eval $(call channel_stage,6_grid,$(CHANNEL)/5_scan/5_scan.odb))
$(eval $(call channel_stage,7_global_place,$(CHANNEL)/6_grid/6_grid.odb))
$(eval $(call channel_stage,8_scan_chains,$(CHANNEL)/7_global_place/7_global_place.odb))
$(eval $(call channel_stage,9_detail_place,$(CHANNEL)/8_scan_chains/8_scan_chains.odb))
$(eval $(call channel_stage,10_clock_tree,$(CHANNEL)/9_detail_place/9_detail_place.odb))
$(eval $(call channel_stage,11_global_route,$(CHANNEL)/10_clock_tree/10_clock_tree.odb))
$(eval $(call channel_stage,12_detail_route,$(CHANNEL)/11_global_route/11_global_route.odb))
$(eval $(call channel_stage,13_eco,$(CHANNEL)/12_detail_route/12_detail_route.odb))
$(eval $(call channel_stage,14_fill,$(CHANNEL)/13_eco/13_eco.odb))
$(CHANNEL)/14_fill/key: flow/channel/fill.json

# final layout, netlist, parasitics and constraints. the parasitics are extracted from
# the DEF by OpenROAD's extractor (tools/README.rst gives the reason). the extraction
# rules are nominal, so each corner's parasitics are scaled as the sign-off scales them:
# capacitance times 1.12 at the slow corner and 0.88 at the fast one. the constraints of
# both modes are written last, on the slow corner's parasitics, so that their port
# budgets count from the routed tree's mean clock arrival
CHANNEL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHANNEL_SPEF := $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL)/handoff/epe_channel_$(corner).spef)
CHANNEL_HANDOFF := $(CHANNEL)/final/epe_channel.odb $(CHANNEL)/final/epe_channel.def $(CHANNEL)/final/epe_channel.v \
    $(CHANNEL)/handoff/epe_channel.v $(CHANNEL)/handoff/epe_channel.func.sdc $(CHANNEL)/handoff/epe_channel.shift.sdc \
    $(CHANNEL_SPEF)
spef_scale = $(if $(findstring slow,$(1)),1.12,$(if $(findstring fast,$(1)),0.88,1.0))

# the routed and filled layout, which a metal-only ECO replaces
CHANNEL_ROUTED ?= $(CHANNEL)/14_fill/14_fill.odb

$(CHANNEL)/final/key: flow/channel/final.tcl flow/channel/handoff_sdc.tcl scripts/extract_spef.tcl scripts/scale_spef.py \
    $(CHANNEL_SETTINGS) \
    constraints/epe_channel.shift.sdc $(CHANNEL_ROUTED) FORCE
	$(call write_key)

$(CHANNEL_HANDOFF) &: $(CHANNEL)/final/key
	STAGE_DIR=$(@D) HANDOFF_DIR=$(CHANNEL)/handoff STAGE_IN=$(CHANNEL_ROUTED) \
	    $(call layout,flow/channel/final.tcl,$(@D)/final.log)
	DEF=$(@D)/epe_channel.def EXTRA_LEFS= SPEF=$(@D)/epe_channel.spef \
	    $(OPENROAD) -no_init -exit scripts/extract_spef.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	$(foreach corner,$(CHANNEL_CORNERS),python3 scripts/scale_spef.py $(call spef_scale,$(corner)) \
	    $(@D)/epe_channel.spef $(CHANNEL)/handoff/epe_channel_$(corner).spef;)
	STAGE_IN=$(@D)/epe_channel.odb HANDOFF_DIR=$(CHANNEL)/handoff SPEF=$(CHANNEL)/handoff/epe_channel_slow_1p08V_125C.spef \
	    $(call layout,flow/channel/handoff_sdc.tcl,$(@D)/handoff_sdc.log)
	grep -ho -- '-reference_pin [^]]*]' $(CHANNEL)/handoff/epe_channel.func.sdc $(CHANNEL)/handoff/epe_channel.shift.sdc | sort | uniq -c

# the GDS, streamed from the DEF's own folder with the cells' and SRAMs' layouts, and
# then given its Activ and GatPoly fill, which the database has no layers for
CHANNEL_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(foreach macro,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
CHANNEL_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs]' | tclsh)
STREAM_OPTIONS = -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# $(call stream,FOLDER,DEF,GDS,LEFS,CELLS)
stream = cd $(1) && klayout -zz -r $(abspath scripts/def_to_gds.py) -rd def_file=$(2) -rd gds=$(3) $(STREAM_OPTIONS) \
    -rd lefs="$(4)" -rd cells="$(5)" > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# $(call device_fill,FOLDER,DEF,GDS IN,GDS OUT,MORE OPTIONS)
device_fill = cd $(1) && klayout -zz -r $(abspath scripts/device_fill.py) -rd gds_in=$(3) -rd def_file=$(2) -rd gds_out=$(4) \
    -rd report=$(4).fill.rpt $(5) > $(4).fill.log 2>&1 || { cat $(4).fill.log; exit 1; }; cat $(4).fill.rpt

$(CHANNEL)/final/gds.key: $(CHANNEL)/final/epe_channel.def scripts/def_to_gds.py scripts/device_fill.py \
    $(CHANNEL_GDS_CELLS) FORCE
	$(call write_key)

$(CHANNEL)/final/epe_channel.gds: $(CHANNEL)/final/gds.key
	$(call stream,$(@D),epe_channel.def,epe_channel.routed.gds,$(CHANNEL_LEFS),$(CHANNEL_GDS_CELLS))
	$(call device_fill,$(@D),epe_channel.def,epe_channel.routed.gds,epe_channel.gds)

# the Activ budget on the placed partition, with filler cells in its rows and the fill
# that the GDS will get. made again for revision D, whose shorter outline holds fewer rows
# of filler cells beside the same SRAM halos and fill (35.72% and 35.74% placed at 140
# and 160 MHz in the working build; revision C's budget was 35.2% for 35.27%)
CHANNEL_ACTIV_BUDGET ?= 35.7

.PHONY: channel-activ-budget
channel-activ-budget: $(CHANNEL)/9_detail_place/9_detail_place.odb scripts/placed_fill.tcl scripts/device_fill.py
	mkdir -p $(CHANNEL)/activ_budget
	LEVEL=channel STAGE_IN=$< DEF=$(CHANNEL)/activ_budget/epe_channel.def \
	    $(call layout,scripts/placed_fill.tcl,$(CHANNEL)/activ_budget/placed_fill.log)
	$(call stream,$(CHANNEL)/activ_budget,epe_channel.def,epe_channel.placed.gds,$(CHANNEL_LEFS),$(CHANNEL_GDS_CELLS))
	$(call device_fill,$(CHANNEL)/activ_budget,epe_channel.def,epe_channel.placed.gds,epe_channel.gds,-rd activ_min=$(CHANNEL_ACTIV_BUDGET))

# timing at placement and on the final layout, one session for each mode and corner
CHANNEL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHANNEL)/timing_place/$(mode)_$(corner).summary.rpt))
CHANNEL_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHANNEL)/timing_final/$(mode)_$(corner).summary.rpt))

$(CHANNEL)/timing_place/key: flow/channel/timing.tcl $(CHANNEL_SETTINGS) constraints/epe_channel.shift.sdc \
    $(CHANNEL)/9_detail_place/9_detail_place.odb FORCE
	$(call write_key)

$(CHANNEL_TIMING) &: $(CHANNEL)/timing_place/key
	for mode in func shift; do \
	    for corner in slow fast; do \
	        STAGE_DIR=$(@D) STAGE_IN=$(CHANNEL)/9_detail_place/9_detail_place.odb MODE=$$mode CORNER=$$corner \
	            $(call layout,flow/channel/timing.tcl,$(@D)/$${mode}_$${corner}.log); \
	    done; \
	done
	head -n 4 $(CHANNEL_TIMING)

$(CHANNEL)/timing_final/key: flow/channel/timing.tcl $(CHANNEL_SETTINGS) constraints/epe_channel.shift.sdc \
    $(CHANNEL_HANDOFF) FORCE
	$(call write_key)

$(CHANNEL_FINAL_TIMING) &: $(CHANNEL)/timing_final/key
	for mode in func shift; do \
	    for corner in slow fast; do \
	        STAGE_DIR=$(@D) STAGE_IN=$(CHANNEL)/final/epe_channel.odb MODE=$$mode CORNER=$$corner \
	            TIMING_SPEF=$(CHANNEL)/handoff/epe_channel_CORNER.spef \
	            $(call layout,flow/channel/timing.tcl,$(@D)/$${mode}_$${corner}.log); \
	    done; \
	done
	head -n 4 $(CHANNEL_FINAL_TIMING)

# equivalence of a stage's netlist with the RTL
# $(call channel_equivalence,STAGE)
define channel_equivalence
$(CHANNEL)/equiv_$(1)/key: $(CHANNEL)/$(1)/$(1).v $(CHANNEL)/1_synth/epe_channel.v $(CHANNEL_RTL) \
    tools/equiv.sh tools/equiv_job.yaml FORCE
	$$(call write_key,$(CHANNEL_RTL))

$(CHANNEL)/equiv_$(1)/passed: $(CHANNEL)/equiv_$(1)/key
	RTL_FILES="$(CHANNEL_RTL)" $$(call equivalence,epe_channel,$(CHANNEL)/$(1)/$(1).v,$(CHANNEL)/1_synth,$(CHANNEL)/equiv_$(1))
endef

$(eval $(call channel_equivalence,8_scan_chains))
$(eval $(call channel_equivalence,9_detail_place))

$(CHANNEL)/equiv_final/key: $(CHANNEL)/final/epe_channel.v $(CHANNEL)/1_synth/epe_channel.v $(CHANNEL_RTL) \
    tools/equiv.sh tools/equiv_job.yaml FORCE
	$(call write_key,$(CHANNEL_RTL))

$(CHANNEL)/equiv_final/passed: $(CHANNEL)/equiv_final/key
	RTL_FILES="$(CHANNEL_RTL)" $(call equivalence,epe_channel,$(CHANNEL)/final/epe_channel.v,$(CHANNEL)/1_synth,$(CHANNEL)/equiv_final)

# partition views for the top: LEF abstract and a timing view for each corner,
# each corner in a session of its own
CHANNEL_VIEWS := $(CHANNEL)/abstract/epe_channel.lef \
    $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL)/abstract/epe_channel_$(corner).lib)

$(CHANNEL)/abstract/key: flow/channel/abstract.tcl $(CHANNEL_SETTINGS) $(CHANNEL)/final/epe_channel.odb \
    $(CHANNEL_SPEF) FORCE
	$(call write_key)

$(CHANNEL_VIEWS) &: $(CHANNEL)/abstract/key
	for corner in lef slow typ fast; do \
	    STAGE_DIR=$(@D) STAGE_IN=$(CHANNEL)/final/epe_channel.odb HANDOFF_DIR=$(CHANNEL)/handoff CORNER=$$corner \
	        $(call layout,flow/channel/abstract.tcl,$(@D)/$$corner.log); \
	done

# own checks of the final layout: clock transition at every pin of the tree in each
# mode and corner, each SRAM's clock against its capture registers, the trunk nets'
# layers and widths, and a picture
CHANNEL_CHECKS := $(CHANNEL)/checks

.PHONY: channel-signoff-scripts
channel-signoff-scripts: $(CHANNEL_HANDOFF)
	mkdir -p $(CHANNEL_CHECKS)
	status=0; \
	for mode in func shift; do \
	    for corner in $(CHANNEL_CORNERS); do \
	        short=$${corner%%_*}; \
	        CHECK_DB=$(CHANNEL)/final/epe_channel.odb CHECK_SPEF=$(CHANNEL)/handoff/epe_channel_$$corner.spef \
	            MODE=$$mode CORNER=$$short REPORT=$(CHANNEL_CHECKS)/clock_slew_$${mode}_$$short.rpt \
	            $(call layout,scripts/check_clock_slew.tcl,$(CHANNEL_CHECKS)/clock_slew_$${mode}_$$short.log) || status=1; \
	        tail -n 1 $(CHANNEL_CHECKS)/clock_slew_$${mode}_$$short.rpt; \
	    done; \
	done; \
	for corner in $(CHANNEL_CORNERS); do \
	    short=$${corner%%_*}; \
	    CHECK_DB=$(CHANNEL)/final/epe_channel.odb CHECK_SPEF=$(CHANNEL)/handoff/epe_channel_$$corner.spef \
	        CORNER=$$short REPORT=$(CHANNEL_CHECKS)/sram_clock_$$short.rpt \
	        $(call layout,scripts/sram_clock_report.tcl,$(CHANNEL_CHECKS)/sram_clock_$$short.log) || status=1; \
	done; \
	CHECK_DB=$(CHANNEL)/final/epe_channel.odb REPORT=$(CHANNEL_CHECKS)/clock_trunk.rpt \
	    $(call layout,scripts/check_clock_trunk.tcl,$(CHANNEL_CHECKS)/clock_trunk.log) || status=1; \
	tail -n 1 $(CHANNEL_CHECKS)/clock_trunk.rpt; \
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CHANNEL)/final/epe_channel.def IMAGE_WIDTH=800 \
	    IMAGE_PNG=$(CHANNEL_CHECKS)/epe_channel.png $(OPENROAD) -no_init -exit scripts/layout_image.tcl \
	    > $(CHANNEL_CHECKS)/image.log 2>&1 || { tail -20 $(CHANNEL_CHECKS)/image.log; status=1; }; \
	test -s $(CHANNEL_CHECKS)/epe_channel.png || status=1; \
	exit $$status

# targets
.PHONY: channel-synth channel-place channel-timing channel-route channel-final channel-abstract \
    channel-signoff ci-channel check-floorplan

channel-synth: $(CHANNEL)/1_synth/epe_channel.v

ci-channel: $(CHANNEL)/8_scan_chains/8_scan_chains.odb $(CHANNEL)/equiv_8_scan_chains/passed

channel-place: $(CHANNEL)/9_detail_place/9_detail_place.odb $(CHANNEL_TIMING) $(CHANNEL)/equiv_9_detail_place/passed

channel-timing: $(CHANNEL_TIMING) $(CHANNEL_FINAL_TIMING)

channel-route: $(CHANNEL)/13_eco/13_eco.odb

channel-final: $(CHANNEL_HANDOFF) $(CHANNEL)/final/epe_channel.gds $(CHANNEL_FINAL_TIMING) \
    $(CHANNEL)/equiv_final/passed

channel-abstract: $(CHANNEL_VIEWS)

# the whole sign-off of the partition, after the views and the own checks
channel-signoff: channel-final channel-abstract channel-signoff-scripts
	signoff run -j $(THREADS) signoff/epe_channel$(CONFIG_SUFFIX).toml --out $(BUILD)/signoff/epe_channel $(SIGNOFF_ARGS)

FLOORPLAN_STAGE ?= 8_scan_chains
OPEN_ITEMS ?= scripts/open_items.txt
check-floorplan: $(CHANNEL)/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).odb
	OPEN_ITEMS=$(OPEN_ITEMS) FLOORPLAN_DB=$< $(call layout,scripts/check_floorplan.tcl,$(CHANNEL)/check_floorplan.log)
	grep '^info: utilization\|utilization ' $(CHANNEL)/check_floorplan.log
	tail -n 20 $(CHANNEL)/check_floorplan.log
