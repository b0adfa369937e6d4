TOP := $(BUILD)/epe_top
TOP_THREADS ?= 4
TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_top.json'))['files']))")
TOP_PARTITION_VIEWS ?= $(BUILD)/epe_channel/abstract
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/epe_channel.lef \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(TOP_PARTITION_VIEWS)/epe_channel_$(corner).lib)
TOP_SETTINGS := flow/common/kit.tcl flow/common/stage.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/spares.tcl \
    flow/top/config.tcl flow/top/views.tcl $(TOP_SDC_FUNC) constraints/epe_top.shift.sdc \
    constraints/eol_derate.tcl flow/common/clock_nets.tcl $(LAYOUT_HOOKS) \
    $(TOP_VIEWS)
TOP_ENV = THREADS=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) ANTENNA_NETS=$(TOP)/9_detail_route/antenna_nets.txt

# synthesis, with the partitions as black boxes
TOP_NETLIST := $(TOP)/1_synth/epe_top.v

$(TOP)/1_synth/key: $(TOP_RTL) rtl/epe_config.vh designs/epe_top$(GRADE_SUFFIX).json $(SYNTH_SCRIPT) tools/tools.mk \
    $(TOP_SDC_FUNC) constraints/eol_derate.tcl flow/common/kit.tcl FORCE
	$(call write_key,$(TOP_RTL))

$(TOP_NETLIST): $(TOP)/1_synth/key
	THREADS=$(TOP_THREADS) $(call synthesize,epe_top,$(@D),$(@D)/synth.log)
	cat $(@D)/cells.txt

# layout stages, each from what the stage before saved, and a check of its log where given
# $(call top_stage,STAGE,INPUT,MORE SCRIPTS,CHECK)
define top_stage
$(TOP)/$(1)/key: flow/top/$(1).tcl $(3) $(TOP_SETTINGS) $(2) FORCE
	$$(call write_key)

$(TOP)/$(1)/$(1).odb $(TOP)/$(1)/$(1).def $(TOP)/$(1)/$(1).v &: $(TOP)/$(1)/key
	$(TOP_ENV) STAGE_DIR=$(TOP)/$(1) STAGE_IN=$(2) $$(call layout,flow/top/$(1).tcl,$(TOP)/$(1)/$(1).log)
	$(4)
endef

# the last congestion table of a global route must show no overflow
# $(call no_overflow,LOG)
no_overflow = awk '/^Total +[0-9]/ {last = $$$$NF} END {print "global route overflow: " last; exit (last != "0")}' $(1)

$(eval $(call top_stage,2_floorplan,$(TOP_NETLIST),flow/top/pins.tcl))
$(eval $(call top_stage,3_scan,$(TOP)/2_floorplan/2_floorplan.odb))
$(eval $(call top_stage,4_grid,$(TOP)/3_scan/3_scan.odb))
$(eval $(call top_stage,5_global_place,$(TOP)/4_grid/4_grid.odb,flow/top/stitch.tcl))
$(eval $(call top_stage,6_detail_place,$(TOP)/5_global_place/5_global_place.odb))
$(eval $(call top_stage,7_clock_tree,$(TOP)/6_detail_place/6_detail_place.odb))
$(eval $(call top_stage,8_global_route,$(TOP)/7_clock_tree/7_clock_tree.odb,,$(call no_overflow,$(TOP)/8_global_route/8_global_route.log)))
$(eval $(call top_stage,9_detail_route,$(TOP)/8_global_route/8_global_route.odb))

# nets of the routed top that break an antenna rule as OpenROAD's check, which the
# sign-off runs, reads them, for diodes in the fill stage
$(TOP)/9_detail_route/antenna_nets.key: $(TOP)/9_detail_route/9_detail_route.def scripts/antenna_nets.tcl \
    $(TOP_PARTITION_VIEWS)/epe_channel.lef FORCE
	$(call write_key)

$(TOP)/9_detail_route/antenna_nets.txt: $(TOP)/9_detail_route/antenna_nets.key
	DEF=$(TOP)/9_detail_route/9_detail_route.def EXTRA_LEFS=$(TOP_PARTITION_VIEWS)/epe_channel.lef REPORT=$(@D)/antenna_signoff.rpt NETS=$@ \
	    $(OPENROAD) -no_init -exit scripts/antenna_nets.tcl > $(@D)/antenna_nets.log 2>&1 \
	    || { tail -20 $(@D)/antenna_nets.log; exit 1; }
	tail -1 $(@D)/antenna_nets.log

$(eval $(call top_stage,10_fill,$(TOP)/9_detail_route/9_detail_route.odb,flow/top/fill.json $(TOP)/9_detail_route/antenna_nets.txt))

# final layout and netlist, the parasitics of each corner, extracted from the DEF by
# OpenROAD's extractor (tools/README.rst gives the reason) and scaled as the sign-off
# scales them, and the timing of each corner in a session of its own
TOP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_FINAL := $(TOP)/final/epe_top.odb $(TOP)/final/epe_top.def $(TOP)/final/epe_top.v \
    $(foreach corner,$(TOP_CORNERS),$(TOP)/final/epe_top_$(corner).spef)

# the routed and filled layout, which an ECO of the partition takes unchanged
TOP_ROUTED ?= $(TOP)/10_fill/10_fill.odb

$(TOP)/final/key: flow/top/final.tcl scripts/extract_spef.tcl scripts/scale_spef.py $(TOP_SETTINGS) \
    $(TOP_PARTITION_VIEWS)/epe_channel_typ_1p20V_25C.lib $(TOP_ROUTED) FORCE
	$(call write_key)

$(TOP_FINAL) &: $(TOP)/final/key
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_IN=$(TOP_ROUTED) CORNER=layout \
	    $(call layout,flow/top/final.tcl,$(@D)/final_layout.log)
	DEF=$(@D)/epe_top.def EXTRA_LEFS=$(TOP_PARTITION_VIEWS)/epe_channel.lef SPEF=$(@D)/epe_top.spef \
	    $(OPENROAD) -no_init -exit scripts/extract_spef.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	$(foreach corner,$(TOP_CORNERS),python3 scripts/scale_spef.py $(call spef_scale,$(corner)) \
	    $(@D)/epe_top.spef $(@D)/epe_top_$(corner).spef;)
	for corner in slow typ fast; do \
	    $(TOP_ENV) STAGE_DIR=$(@D) STAGE_IN=$(@D)/epe_top.odb CORNER=$$corner \
	        $(call layout,flow/top/final.tcl,$(@D)/final_$$corner.log); \
	done
	cat $(TOP)/final/*_slack.rpt

# the GDS, streamed from the DEF's own folder, with the layouts of the cells, the SRAMs
# and the partition
TOP_PARTITION_GDS ?= $(BUILD)/epe_channel/final/epe_channel.gds
TOP_GDS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(foreach macro,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
    $(abspath $(TOP_PARTITION_GDS))
TOP_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs]' | tclsh) $(abspath $(TOP_PARTITION_VIEWS)/epe_channel.lef)

# the stream is redone when the content of what it reads changes, not its date
$(TOP)/final/gds.key: $(TOP)/final/epe_top.def $(TOP_PARTITION_GDS) scripts/def_to_gds.py scripts/device_fill.py \
    $(TOP_GDS_CELLS) FORCE
	$(call write_key)

$(TOP)/final/epe_top.gds: $(TOP)/final/gds.key
	$(call stream,$(@D),epe_top.def,epe_top.routed.gds,$(TOP_LEFS),$(TOP_GDS_CELLS))
	$(call device_fill,$(@D),epe_top.def,epe_top.routed.gds,epe_top.gds)
	rm $(@D)/epe_top.routed.gds

# the Activ budget of the merged die on the placed top, with filler cells in its rows,
# the fill that its GDS will get, and the partition's final layout
TOP_ACTIV_BUDGET ?= 35.5
TOP_ACTIV_DIR ?= $(TOP)/activ_budget

.PHONY: top-activ-budget
top-activ-budget: $(TOP)/6_detail_place/6_detail_place.odb $(TOP_PARTITION_GDS) scripts/placed_fill.tcl \
    scripts/device_fill.py
	mkdir -p $(TOP_ACTIV_DIR)
	$(TOP_ENV) LEVEL=top STAGE_IN=$< DEF=$(TOP_ACTIV_DIR)/epe_top.def \
	    $(call layout,scripts/placed_fill.tcl,$(TOP_ACTIV_DIR)/placed_fill.log)
	$(call stream,$(TOP_ACTIV_DIR),epe_top.def,epe_top.placed.gds,$(TOP_LEFS),$(TOP_GDS_CELLS))
	$(call device_fill,$(TOP_ACTIV_DIR),epe_top.def,epe_top.placed.gds,epe_top.gds,-rd activ_min=$(TOP_ACTIV_BUDGET))

# picture of the routed top, drawn from the DEF and scaled to 800 pixels
$(TOP)/picture/key: flow/top/picture.tcl flow/common/kit.tcl $(TOP_PARTITION_VIEWS)/epe_channel.lef \
    $(TOP)/final/epe_top.def FORCE
	$(call write_key)

$(TOP)/epe_top.png: $(TOP)/picture/key
	QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) STAGE_DIR=$(TOP)/picture \
	    STAGE_IN=$(TOP)/final/epe_top.def \
	    $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/picture/picture.log 2>&1 \
	    || { tail -20 $(TOP)/picture/picture.log; exit 1; }
	convert $(TOP)/picture/epe_top_large.png -resize 800x $@

# the top's own sign-off scripts, after a whole sign-off of each level: flat timing
# across both levels from the netlists and parasitics of those runs, channels and
# partition utilization, clock slew at every corner, the trunk nets' layers and
# widths, and the split of the static drop between the levels
TOP_SIGNOFF ?= $(BUILD)/signoff/epe_top
PARTITION_SIGNOFF ?= $(BUILD)/signoff/epe_channel
PARTITION_PLACED ?= $(BUILD)/epe_channel/9_detail_place/9_detail_place.odb
TOP_CHECKS := $(TOP)/checks

.PHONY: top-signoff-scripts
top-signoff-scripts: $(TOP_FINAL)
	@mkdir -p $(TOP_CHECKS)
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    ( CORNER=$${corner%%_*} THREADS=$(TOP_THREADS) REPORT=$(TOP_CHECKS)/flat_$$corner.rpt \
	        TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	        PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v \
	        PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$corner.spef \
	        $(call layout,scripts/top_flat_timing.tcl,$(TOP_CHECKS)/flat_$$corner.log) ) || status=1; \
	    grep -h '^flat timing' $(TOP_CHECKS)/flat_$$corner.log || true; \
	done; \
	( CHECK=channels DB=$(TOP)/final/epe_top.odb \
	    $(call layout,scripts/top_floorplan_checks.tcl,$(TOP_CHECKS)/channels.log) ) || status=1; \
	( CHECK=utilization OPEN_ITEMS=$(OPEN_ITEMS) DB=$(PARTITION_PLACED) \
	    $(call layout,scripts/top_floorplan_checks.tcl,$(TOP_CHECKS)/utilization.log) ) || status=1; \
	grep -h '^pass\|^FAIL\|^OPEN\|^info' $(TOP_CHECKS)/channels.log $(TOP_CHECKS)/utilization.log || true; \
	for corner in $(TOP_CORNERS); do \
	    ( $(TOP_ENV) CORNER=$${corner%%_*} SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	        STAGE_IN=$(TOP)/final/epe_top.odb REPORT=$(TOP_CHECKS)/clock_slew_$$corner.rpt \
	        $(call layout,scripts/top_clock_slew.tcl,$(TOP_CHECKS)/clock_slew_$$corner.log) ) || status=1; \
	    grep -h '^clock slew' $(TOP_CHECKS)/clock_slew_$$corner.log || true; \
	done; \
	( DB=$(TOP)/final/epe_top.odb REPORT=$(TOP_CHECKS)/trunk.rpt \
	    $(call layout,scripts/top_trunk_report.tcl,$(TOP_CHECKS)/trunk.log) ) || status=1; \
	tail -1 $(TOP_CHECKS)/trunk.rpt; \
	EPE_CHANNEL_REPORT=$(PARTITION_SIGNOFF)/report.json EPE_TOP_REPORT=$(TOP_SIGNOFF)/report.json \
	    tclsh scripts/top_ir_split.tcl || status=1; \
	exit $$status

# targets
.PHONY: top-synth top-floorplan top-place top-picture top-early top-route top-final

top-synth: $(TOP_NETLIST)

top-floorplan: $(TOP)/4_grid/4_grid.odb

top-place: $(TOP)/6_detail_place/6_detail_place.odb
	cat $(TOP)/6_detail_place/slack.rpt $(TOP)/6_detail_place/tns.rpt $(TOP)/6_detail_place/hold.rpt

top-route: $(TOP)/10_fill/10_fill.odb

top-final: $(TOP_FINAL) $(TOP)/final/epe_top.gds

top-picture: $(TOP)/epe_top.png

# constraints on the placed top, in a folder of its own beside the netlist's early run
top-early: $(TOP)/6_detail_place/6_detail_place.def
	signoff run -j $(TOP_THREADS) signoff/epe_top$(GRADE_SUFFIX).toml --early $< --out $(TOP)/early_place
