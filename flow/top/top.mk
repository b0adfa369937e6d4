TOP := build/epe_top
TOP_THREADS ?= 4
TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_top.json'))['files']))")
TOP_PARTITION_VIEWS ?= build/epe_channel/abstract
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/epe_channel.lef \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(TOP_PARTITION_VIEWS)/epe_channel_$(corner).lib)
TOP_SETTINGS := flow/common/kit.tcl flow/common/stage.tcl flow/common/checks.tcl \
    flow/top/config.tcl flow/top/views.tcl constraints/epe_top.func.sdc constraints/eol_derate.tcl \
    $(TOP_VIEWS)
TOP_ENV = THREADS=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

# synthesis, with the partitions as black boxes
TOP_NETLIST := $(TOP)/1_synth/epe_top.v

$(TOP)/1_synth/key: $(TOP_RTL) rtl/epe_config.vh designs/epe_top.json $(SYNTH_SCRIPT) tools/tools.mk \
    constraints/epe_top.func.sdc constraints/eol_derate.tcl flow/common/kit.tcl FORCE
	$(call write_key,$(TOP_RTL))

$(TOP_NETLIST): $(TOP)/1_synth/key
	THREADS=$(TOP_THREADS) $(call synthesize,epe_top,$(@D),$(@D)/synth.log)
	cat $(@D)/cells.txt

# layout stages, each from what the stage before saved
# $(call top_stage,STAGE,INPUT,MORE SCRIPTS)
define top_stage
$(TOP)/$(1)/key: flow/top/$(1).tcl $(3) $(TOP_SETTINGS) $(2) FORCE
	$$(call write_key)

$(TOP)/$(1)/$(1).odb $(TOP)/$(1)/$(1).def $(TOP)/$(1)/$(1).v &: $(TOP)/$(1)/key
	$(TOP_ENV) STAGE_DIR=$(TOP)/$(1) STAGE_IN=$(2) $$(call layout,flow/top/$(1).tcl,$(TOP)/$(1)/$(1).log)
endef

$(eval $(call top_stage,2_floorplan,$(TOP_NETLIST),flow/top/pins.tcl))
$(eval $(call top_stage,3_scan,$(TOP)/2_floorplan/2_floorplan.odb))
$(eval $(call top_stage,4_grid,$(TOP)/3_scan/3_scan.odb))
$(eval $(call top_stage,5_global_place,$(TOP)/4_grid/4_grid.odb,flow/top/stitch.tcl))
$(eval $(call top_stage,6_detail_place,$(TOP)/5_global_place/5_global_place.odb))

# picture of the placed top, drawn from the DEF and scaled to 800 pixels
$(TOP)/picture/key: flow/top/picture.tcl flow/common/kit.tcl $(TOP_PARTITION_VIEWS)/epe_channel.lef \
    $(TOP)/6_detail_place/6_detail_place.def FORCE
	$(call write_key)

$(TOP)/epe_top.png: $(TOP)/picture/key
	QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) STAGE_DIR=$(TOP)/picture \
	    STAGE_IN=$(TOP)/6_detail_place/6_detail_place.def \
	    $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/picture/picture.log 2>&1 \
	    || { tail -20 $(TOP)/picture/picture.log; exit 1; }
	convert $(TOP)/picture/epe_top_large.png -resize 800x $@

# targets
.PHONY: top-synth top-floorplan top-place top-picture top-early

top-synth: $(TOP_NETLIST)

top-floorplan: $(TOP)/4_grid/4_grid.odb

top-place: $(TOP)/6_detail_place/6_detail_place.odb
	cat $(TOP)/6_detail_place/slack.rpt $(TOP)/6_detail_place/tns.rpt $(TOP)/6_detail_place/hold.rpt

top-picture: $(TOP)/epe_top.png

# constraints on the placed top, in a folder of its own beside the netlist's early run
top-early: $(TOP)/6_detail_place/6_detail_place.def
	signoff run -j $(TOP_THREADS) signoff/epe_top.toml --early $< --out $(TOP)/early_place
