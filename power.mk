# sign-off power by class, unit and register
POWER_TABLE := $(BUILD)/signoff/power_table.txt
POWER_LEVELS := epe_channel epe_top

.PHONY: power-table test-power-table power-window

power-table:
	rm -f $(POWER_TABLE) $(POWER_TABLE).new
	$(foreach level,$(POWER_LEVELS),python3 scripts/power_table.py $(BUILD)/signoff/$(level)/power/instances.tsv \
	    --title "$(level)$(CONFIG_SUFFIX), sign-off workload" >> $(POWER_TABLE).new;)
	mv $(POWER_TABLE).new $(POWER_TABLE)
	grep -h '^check\|^own cells' $(POWER_TABLE)

# a table with one line cut short and a missing table must fail, and the intact copy pass
POWER_TEST := $(BUILD)/power/test

test-power-table:
	rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)/good/power $(POWER_TEST)/broken/power
	for case in good broken; do cp $(BUILD)/signoff/epe_channel/report.json $(POWER_TEST)/$$case/; done
	cp $(BUILD)/signoff/epe_channel/power/instances.tsv $(POWER_TEST)/good/power/
	awk -F '\t' -v OFS='\t' 'NR == 100 { NF = 5 } { print }' $(BUILD)/signoff/epe_channel/power/instances.tsv \
	    > $(POWER_TEST)/broken/power/instances.tsv
	python3 scripts/power_table.py $(POWER_TEST)/good/power/instances.tsv > $(POWER_TEST)/good.txt
	status=0; python3 scripts/power_table.py $(POWER_TEST)/broken/power/instances.tsv \
	    > $(POWER_TEST)/broken.txt 2>&1 || status=$$?; \
	cat $(POWER_TEST)/broken.txt; \
	test $$status -eq 1 || { echo "test-power-table: the broken table gave exit $$status"; exit 1; }; \
	grep -q '^power_table: .*/broken/power/instances.tsv:100: cannot parse' $(POWER_TEST)/broken.txt
	status=0; python3 scripts/power_table.py $(POWER_TEST)/missing/power/instances.tsv \
	    > $(POWER_TEST)/missing.txt 2>&1 || status=$$?; \
	cat $(POWER_TEST)/missing.txt; \
	test $$status -eq 1 || { echo "test-power-table: the missing table gave exit $$status"; exit 1; }
	@echo "test-power-table: the broken and the missing table fail, the intact copy passes"

# power of the run words alone, where the level's sh_run is high, beside the whole workload
POWER_OUT ?= $(BUILD)/power
POWER_LAYOUTS ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_LAYOUTS)/signoff
POWER_ROOT ?= .
POWER_DESIGN_SUFFIX ?= $(CONFIG_SUFFIX)
POWER_KIT = $(shell echo 'source flow/common/kit.tcl; puts [kit_$(1)]' | tclsh)

power_netlists_epe_channel = $(POWER_LAYOUTS)/epe_channel/final/epe_channel.v
power_netlists_epe_top = $(power_netlists_epe_channel) $(POWER_LAYOUTS)/epe_top/final/epe_top.v
power_dumps_epe_channel := dut.u_ch0 dut.u_ch1 dut.u_ch2 dut.u_ch3
power_dumps_epe_top := dut
power_lef_epe_channel = $(call POWER_KIT,lefs)
power_lef_epe_top = $(call POWER_KIT,lefs) $(POWER_LAYOUTS)/epe_channel/abstract/epe_channel.lef
power_macros_epe_channel = $(wordlist 2,9,$(call POWER_KIT,libs typ))
power_macros_epe_top = $(power_macros_epe_channel) $(POWER_LAYOUTS)/epe_channel/abstract/epe_channel_typ_1p20V_25C.lib
power_spef_epe_channel = $(POWER_LAYOUTS)/epe_channel/handoff/epe_channel_typ_1p20V_25C.spef
power_spef_epe_top = $(POWER_LAYOUTS)/epe_top/final/epe_top_typ_1p20V_25C.spef
power_sdc_epe_channel = $(POWER_ROOT)/$(CHANNEL_SDC_FUNC)
power_sdc_epe_top = $(POWER_ROOT)/$(TOP_SDC_FUNC)

# $(call power_run,LEVEL,SPAN)
power_run = LEF="$(power_lef_$(1))" LIBERTY="$(firstword $(call POWER_KIT,libs typ))" \
    MACRO_LIBERTY="$(power_macros_$(1))" WORK=$(POWER_OUT)/$(2)/$(1)/power DEF=$(POWER_LAYOUTS)/$(1)/final/$(1).def \
    SPEF=$(power_spef_$(1)) SDC=$(power_sdc_$(1)) SAIF=$(POWER_OUT)/activity/$(1)/$(2).saif SCOPE=$(1) \
    TSV=$(POWER_OUT)/$(2)/$(1)/power/instances.tsv SUMMARY=$(POWER_OUT)/$(2)/$(1)/report.new \
    $(OPENROAD) -no_splash -no_init -exit scripts/power_instances.tcl > $(POWER_OUT)/$(2)/$(1)/power/power.log 2>&1 \
    || { tail -20 $(POWER_OUT)/$(2)/$(1)/power/power.log; exit 1; }

# each step reruns on a key of its inputs' content, never on file dates, and reads the
# final layouts without making them: they are hashed in the key's recipe, not named as
# make prerequisites, so that a call whose layouts lie in another build (POWER_LAYOUTS)
# never remakes them, and a missing one stops the step
# the key holds the inputs' hashes in a fixed order, without their paths, so that a copy
# of the layouts and outputs elsewhere, dates kept, reruns nothing
# $(call power_key,FILES,EXTRA WORDS)
define power_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo "$(2)"; } > $@.new \
	    || { rm -f $@.new; echo "power: an input of $@ is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: $@ changed"; fi
endef

# the bench's sources: the design description's bench files and the testbench and model
power_bench_files = $(POWER_ROOT)/designs/$(1)$(POWER_DESIGN_SUFFIX).json \
    $(addprefix $(POWER_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" \
        $(POWER_ROOT)/designs/$(1)$(POWER_DESIGN_SUFFIX).json)) \
    $(sort $(wildcard $(POWER_ROOT)/tb/* $(POWER_ROOT)/model/*))
power_run_files = $(power_lef_$(1)) $(firstword $(call POWER_KIT,libs typ)) $(power_macros_$(1)) \
    $(POWER_LAYOUTS)/$(1)/final/$(1).def $(power_spef_$(1)) $(power_sdc_$(1))

# the dump is removed once counted, since it takes up to half a gigabyte and the run
# takes seconds
# $(call power_level,LEVEL)
define power_level
$(POWER_OUT)/activity/$(1)/key: scripts/power_bench.py scripts/power_activity.py tools/tools.mk FORCE
	$$(call power_key,$$(filter-out FORCE,$$^) $(TEST_MODELS) $(call power_bench_files,$(1)) $(power_netlists_$(1)),$(power_dumps_$(1)))

$(POWER_OUT)/activity/$(1)/summary.txt: $(POWER_OUT)/activity/$(1)/key
	rm -rf $$(@D)/run && mkdir -p $$(@D)/run
	python3 scripts/power_bench.py --design $(POWER_ROOT)/designs/$(1)$(POWER_DESIGN_SUFFIX).json \
	    --root $(POWER_ROOT) --models $(TEST_MODELS) $(addprefix --netlist ,$(power_netlists_$(1))) \
	    $(addprefix --dump ,$(power_dumps_$(1))) --out $$(@D)/run
	$$(call simulate,$$(@D)/run/files.f,power_bench,1,,$$(@D)/run/sim.log) || { tail -20 $$(@D)/run/sim.log; exit 1; }
	grep -q '^BENCH PASS$$$$' $$(@D)/run/sim.log || { tail -20 $$(@D)/run/sim.log; exit 1; }
	python3 scripts/power_activity.py --vcd $$(@D)/run/run.vcd $(addprefix --scope power_bench.bench.,$(power_dumps_$(1))) \
	    --run sh_run --log $$(@D)/run/sim.log --period-ns $$$$(cat $$(@D)/run/period_ns) --design $(1) \
	    --whole $$(@D)/whole.saif --window $$(@D)/window.saif --summary $$(@D)/summary.new
	rm $$(@D)/run/run.vcd
	mv $$(@D)/summary.new $$@

$(POWER_OUT)/runs/$(1)/key: $(POWER_OUT)/activity/$(1)/summary.txt scripts/power_instances.tcl tools/tools.mk FORCE
	$$(call power_key,$$(filter-out FORCE,$$^) $(call power_run_files,$(1)),)

$(POWER_OUT)/whole/$(1)/report.json $(POWER_OUT)/window/$(1)/report.json &: $(POWER_OUT)/runs/$(1)/key
	mkdir -p $(POWER_OUT)/whole/$(1)/power $(POWER_OUT)/window/$(1)/power
	$$(call power_run,$(1),whole)
	$$(call power_run,$(1),window)
	mv $(POWER_OUT)/whole/$(1)/report.new $(POWER_OUT)/whole/$(1)/report.json
	mv $(POWER_OUT)/window/$(1)/report.new $(POWER_OUT)/window/$(1)/report.json
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_level,$(level))))

$(POWER_OUT)/key: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/window/$(level)/report.json \
    $(POWER_OUT)/whole/$(level)/report.json) scripts/power_table.py scripts/power_summary.py FORCE
	$(call power_key,$(filter-out FORCE,$^) \
	    $(foreach level,$(POWER_LEVELS),$(POWER_SIGNOFF)/$(level)/report.json $(POWER_SIGNOFF)/$(level)/power/instances.tsv \
	        $(POWER_SIGNOFF)/$(level)/power/clocks.log),)

$(POWER_OUT)/power_window.txt: $(POWER_OUT)/key
	{ for level in $(POWER_LEVELS); do \
	    cat $(POWER_OUT)/activity/$$level/summary.txt; echo; \
	    python3 scripts/power_summary.py --level $$level --signoff $(POWER_SIGNOFF)/$$level/power/instances.tsv \
	        --whole $(POWER_OUT)/whole/$$level/power/instances.tsv \
	        --window $(POWER_OUT)/window/$$level/power/instances.tsv || exit 1; echo; \
	  done; } > $@.new
	for span in whole window; do for level in $(POWER_LEVELS); do \
	    python3 scripts/power_table.py $(POWER_OUT)/$$span/$$level/power/instances.tsv \
	        --clocks $(POWER_SIGNOFF)/$$level/power/clocks.log --title "$$level$(CONFIG_SUFFIX), $$span" \
	        > $(POWER_OUT)/$$span/$$level/table.txt || exit 1; \
	done; done
	mv $@.new $@

power-window: $(POWER_OUT)/power_window.txt
	cat $<

# the power window's steps rerun on content, not on dates: a copy of its outputs and of
# the layout files that it reads, dates kept, must rerun nothing; with every input touched
# it must still rerun nothing; with two lines of the sign-off's instance report of the
# partition swapped, the same figures in other bytes, it must rerun the comparison and
# nothing before it
POWER_RERUN := $(BUILD)/tests/power_rerun
POWER_RERUN_FILES = $(patsubst $(BUILD)/%,%,$(filter $(BUILD)/%,$(sort $(foreach level,$(POWER_LEVELS), \
    $(power_netlists_$(level)) $(call power_run_files,$(level)) \
    $(BUILD)/signoff/$(level)/report.json $(BUILD)/signoff/$(level)/power/instances.tsv \
    $(BUILD)/signoff/$(level)/power/clocks.log))))
# $(call power_rerun_make,LOG)
power_rerun_make = $(MAKE) --no-print-directory POWER_OUT=$(POWER_RERUN)/power POWER_LAYOUTS=$(POWER_RERUN)/layouts \
    $(POWER_RERUN)/power/power_window.txt > $(POWER_RERUN)/$(1) 2>&1 || { tail -20 $(POWER_RERUN)/$(1); exit 1; }
# the outputs' dates, one line each
power_rerun_dates = for file in $(foreach level,$(POWER_LEVELS),activity/$(level)/summary.txt whole/$(level)/report.json \
    window/$(level)/report.json) power_window.txt; do echo "$$file $$(stat -c %Y $(POWER_RERUN)/power/$$file)"; done

.PHONY: test-power-rerun
test-power-rerun: $(POWER_OUT)/power_window.txt
	rm -rf $(POWER_RERUN) && mkdir -p $(POWER_RERUN)/layouts
	cd $(BUILD) && cp -a --parents $(POWER_RERUN_FILES) $(abspath $(POWER_RERUN))/layouts/
	cp -a $(POWER_OUT) $(POWER_RERUN)/power
	$(power_rerun_dates) > $(POWER_RERUN)/dates_copied.txt
	$(call power_rerun_make,copied.log)
	$(power_rerun_dates) > $(POWER_RERUN)/dates_after_copy.txt
	cmp $(POWER_RERUN)/dates_copied.txt $(POWER_RERUN)/dates_after_copy.txt \
	    || { echo "test-power-rerun: the copy reran a step"; exit 1; }
	sleep 1; find $(POWER_RERUN)/layouts -type f -exec touch {} +; \
	touch scripts/power_bench.py scripts/power_activity.py scripts/power_instances.tcl scripts/power_table.py \
	    scripts/power_summary.py
	$(call power_rerun_make,touched.log)
	$(power_rerun_dates) > $(POWER_RERUN)/dates_after_touch.txt
	cmp $(POWER_RERUN)/dates_copied.txt $(POWER_RERUN)/dates_after_touch.txt \
	    || { echo "test-power-rerun: touching the inputs reran a step"; exit 1; }
	sleep 1; awk 'NR == 2 { held = $$0; next } { print } NR == 3 { print held }' \
	    $(POWER_RERUN)/layouts/signoff/epe_channel/power/instances.tsv > $(POWER_RERUN)/instances.tsv; \
	mv $(POWER_RERUN)/instances.tsv $(POWER_RERUN)/layouts/signoff/epe_channel/power/instances.tsv
	$(call power_rerun_make,changed.log)
	$(power_rerun_dates) > $(POWER_RERUN)/dates_after_change.txt
	diff $(POWER_RERUN)/dates_copied.txt $(POWER_RERUN)/dates_after_change.txt | grep '^[<>]' \
	    > $(POWER_RERUN)/changed.txt || true
	cat $(POWER_RERUN)/changed.txt
	test "$$(grep -c '^>' $(POWER_RERUN)/changed.txt)" -eq 1 && grep -q '^> power_window.txt ' $(POWER_RERUN)/changed.txt \
	    || { echo "test-power-rerun: the changed report did not rerun the comparison alone"; exit 1; }
	@echo "test-power-rerun: a copy and touched inputs rerun nothing; a changed report reruns the comparison alone"
