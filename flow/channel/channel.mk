CHANNEL ?= build/epe_channel
CHANNEL_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_channel.json'))['files']))")
CHANNEL_SETTINGS := flow/common/kit.tcl flow/common/stage.tcl flow/common/checks.tcl \
    flow/channel/config.tcl constraints/epe_channel.func.sdc constraints/eol_derate.tcl

# synthesis
$(CHANNEL)/1_synth/key: $(CHANNEL_RTL) rtl/epe_config.vh designs/epe_channel.json $(SYNTH_SCRIPT) \
    tools/tools.mk constraints/epe_channel.func.sdc constraints/eol_derate.tcl flow/common/kit.tcl FORCE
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
$(eval $(call channel_stage,8_detail_place,$(CHANNEL)/7_global_place/7_global_place.odb))

# timing at placement, one session for each mode and corner
CHANNEL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHANNEL)/9_timing/$(mode)_$(corner).summary.rpt))

$(CHANNEL)/9_timing/key: flow/channel/9_timing.tcl $(CHANNEL_SETTINGS) constraints/epe_channel.shift.sdc \
    $(CHANNEL)/8_detail_place/8_detail_place.odb FORCE
	$(call write_key)

$(CHANNEL_TIMING) &: $(CHANNEL)/9_timing/key
	for mode in func shift; do \
	    for corner in slow fast; do \
	        STAGE_DIR=$(@D) STAGE_IN=$(CHANNEL)/8_detail_place/8_detail_place.odb MODE=$$mode CORNER=$$corner \
	            $(call layout,flow/channel/9_timing.tcl,$(@D)/$${mode}_$${corner}.log); \
	    done; \
	done
	head -n 4 $(CHANNEL_TIMING)

# equivalence of a stage's netlist with the RTL
# $(call channel_equivalence,STAGE)
define channel_equivalence
$(CHANNEL)/equiv_$(1)/key: $(CHANNEL)/$(1)/$(1).v $(CHANNEL)/1_synth/epe_channel.v $(CHANNEL_RTL) \
    tools/equiv.sh tools/equiv_job.yaml FORCE
	$$(call write_key,$(CHANNEL_RTL))

$(CHANNEL)/equiv_$(1)/passed: $(CHANNEL)/equiv_$(1)/key
	RTL_FILES="$(CHANNEL_RTL)" $$(call equivalence,epe_channel,$(CHANNEL)/$(1)/$(1).v,$(CHANNEL)/1_synth,$(CHANNEL)/equiv_$(1))
endef

$(eval $(call channel_equivalence,7_global_place))
$(eval $(call channel_equivalence,8_detail_place))

# partition views for the top: LEF abstract and a timing view for each corner,
# each corner in a session of its own
CHANNEL_VIEWS := $(CHANNEL)/abstract/epe_channel.lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(CHANNEL)/abstract/epe_channel_$(corner).lib)

$(CHANNEL)/abstract/key: flow/channel/abstract.tcl $(CHANNEL_SETTINGS) $(CHANNEL)/8_detail_place/8_detail_place.odb FORCE
	$(call write_key)

$(CHANNEL_VIEWS) &: $(CHANNEL)/abstract/key
	for corner in lef slow typ fast; do \
	    STAGE_DIR=$(@D) STAGE_IN=$(CHANNEL)/8_detail_place/8_detail_place.odb CORNER=$$corner \
	        $(call layout,flow/channel/abstract.tcl,$(@D)/$$corner.log); \
	done

# targets
.PHONY: channel-synth channel-place channel-timing channel-abstract ci-channel check-floorplan

channel-synth: $(CHANNEL)/1_synth/epe_channel.v

ci-channel: $(CHANNEL)/7_global_place/7_global_place.odb $(CHANNEL)/equiv_7_global_place/passed

channel-place: $(CHANNEL)/8_detail_place/8_detail_place.odb $(CHANNEL_TIMING) $(CHANNEL)/equiv_8_detail_place/passed

channel-timing: $(CHANNEL_TIMING)

channel-abstract: $(CHANNEL_VIEWS)

FLOORPLAN_STAGE ?= 7_global_place
check-floorplan: $(CHANNEL)/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).odb
	FLOORPLAN_DB=$< $(call layout,scripts/check_floorplan.tcl,$(CHANNEL)/check_floorplan.log)
	tail -n 20 $(CHANNEL)/check_floorplan.log
