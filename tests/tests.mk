# scan shift and four-state checks of the RTL and the stitched netlists

TESTS_OUT ?= $(BUILD)/tests

# the latest stitched netlist of each level, unless given
SCAN_CHANNEL_STAGES := 8_scan_chains/8_scan_chains 9_detail_place/9_detail_place 10_clock_tree/10_clock_tree \
    11_global_route/11_global_route 12_detail_route/12_detail_route 13_eco/13_eco 14_fill/14_fill final/epe_channel
SCAN_TOP_STAGES := 5_global_place/5_global_place 6_detail_place/6_detail_place 7_clock_tree/7_clock_tree \
    8_global_route/8_global_route 9_detail_route/9_detail_route 10_fill/10_fill final/epe_top
SCAN_CHANNEL_NETLIST ?= $(lastword $(wildcard $(SCAN_CHANNEL_STAGES:%=$(CHANNEL)/%.v)))
SCAN_TOP_NETLIST ?= $(lastword $(wildcard $(SCAN_TOP_STAGES:%=$(TOP)/%.v)))
SCAN_LIMIT ?= 1000

# cell and SRAM views: typical Liberty for pin directions and functions, the kit's models
TEST_LIBERTY = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs typ]' | tclsh)
TEST_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
TEST_TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_top.json'))['files']))")

# $(call need_netlist,VARIABLE): a missing netlist fails the target
need_netlist = test -n "$($(1))" -a -f "$($(1))" || { echo "$(1) names no netlist: '$($(1))'"; exit 1; }

# $(call expect_pass,LOG,LINE): the testbench's pass line must be in the log
expect_pass = { tail -n 30 $(1); grep -q '^$(2)$$' $(1); }

.PHONY: scan-shift-channel scan-shift-top xprop-rtl xprop-netlist

scan-shift-channel:
	@$(call need_netlist,SCAN_CHANNEL_NETLIST)
	mkdir -p $(TESTS_OUT)/scan_channel
	python3 tests/scan/scan_chains.py --netlist $(SCAN_CHANNEL_NETLIST) --top epe_channel --limit $(SCAN_LIMIT) \
	    $(addprefix --liberty ,$(TEST_LIBERTY)) \
	    --report $(TESTS_OUT)/scan_channel/chains.rpt --include $(TESTS_OUT)/scan_channel/chains.svh
	printf '%s\n' $(TEST_MODELS) $(SCAN_CHANNEL_NETLIST) tests/scan/scan_shift_tb.sv > $(TESTS_OUT)/scan_channel/files.f
	status=0; \
	$(call simulate,$(TESTS_OUT)/scan_channel/files.f,scan_shift_tb,1,-I $(TESTS_OUT)/scan_channel +seed=1,$(TESTS_OUT)/scan_channel/shift.log) \
	    || status=1; \
	$(call expect_pass,$(TESTS_OUT)/scan_channel/shift.log,SCAN SHIFT PASS) || status=1; \
	exit $$status

# the whole chip's chains, with the partition's netlist in each of the four instances
scan-shift-top:
	@$(call need_netlist,SCAN_TOP_NETLIST)
	@$(call need_netlist,SCAN_CHANNEL_NETLIST)
	mkdir -p $(TESTS_OUT)/scan_top
	python3 tests/scan/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --top epe_top --limit $(SCAN_LIMIT) \
	    --partition-netlist $(SCAN_CHANNEL_NETLIST) $(addprefix --liberty ,$(TEST_LIBERTY)) \
	    --report $(TESTS_OUT)/scan_top/chains.rpt --include $(TESTS_OUT)/scan_top/chains.svh
	printf '%s\n' $(TEST_MODELS) $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_shift_tb.sv \
	    > $(TESTS_OUT)/scan_top/files.f
	status=0; \
	$(call simulate,$(TESTS_OUT)/scan_top/files.f,scan_shift_tb,1,-I $(TESTS_OUT)/scan_top -D SCAN_TOP +seed=1,$(TESTS_OUT)/scan_top/shift.log) \
	    || status=1; \
	$(call expect_pass,$(TESTS_OUT)/scan_top/shift.log,SCAN SHIFT PASS) || status=1; \
	exit $$status

XPROP_PLUSARGS ?=

# two runs from unknown state: random words of every type during reset, and sample words alone
# $(call xprop_runs,FOLDER,FILES,MORE OPTIONS)
define xprop_runs
	mkdir -p $(1)
	printf '%s\n' $(TEST_MODELS) $(2) tests/xprop/xprop_tb.sv > $(1)/files.f
	status=0; \
	for run in mixed sample; do \
	    extra=; test $$run = mixed || extra=+reset_samples; \
	    echo "xprop: reset with $$run words"; \
	    $(call simulate,$(1)/files.f,xprop_tb,1,$(3) +seed=1 $$extra $(XPROP_PLUSARGS),$(1)/$$run.log) || status=1; \
	    $(call expect_pass,$(1)/$$run.log,XPROP PASS) || status=1; \
	done; \
	exit $$status
endef

xprop-rtl:
	$(call xprop_runs,$(TESTS_OUT)/xprop_rtl,$(TEST_TOP_RTL),-I rtl)

xprop-netlist:
	@$(call need_netlist,SCAN_TOP_NETLIST)
	@$(call need_netlist,SCAN_CHANNEL_NETLIST)
	$(call xprop_runs,$(TESTS_OUT)/xprop_netlist,$(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST))

# antenna areas of the partition's abstract against its own layout
ABSTRACT_DB ?= $(CHANNEL)/final/epe_channel.odb
ABSTRACT_LEF ?= $(CHANNEL)/abstract/epe_channel.lef

# $(call antenna_check,LEF,FOLDER)
antenna_check = CHECK_DB=$(ABSTRACT_DB) CHECK_LEF=$(1) REPORT=$(2)/antenna.rpt \
    $(call layout,scripts/check_abstract_antenna.tcl,$(2)/antenna.log)

.PHONY: abstract-antenna abstract-antenna-bad

abstract-antenna:
	@for file in $(ABSTRACT_DB) $(ABSTRACT_LEF); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	mkdir -p $(TESTS_OUT)/abstract_antenna
	$(call antenna_check,$(ABSTRACT_LEF),$(TESTS_OUT)/abstract_antenna)
	tail -n 1 $(TESTS_OUT)/abstract_antenna/antenna.rpt

# scan_en's gate area halved and the section of tw_data[16] left out. the check must fail
# on these two pins and on nothing else. it runs in a subshell because the layout macro
# exits on a failure
abstract-antenna-bad:
	@for file in $(ABSTRACT_DB) $(ABSTRACT_LEF); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	mkdir -p $(TESTS_OUT)/abstract_antenna_bad
	python3 tests/cases/abstract_antenna_bad.py --lef $(ABSTRACT_LEF) --halve scan_en --remove 'tw_data[16]' \
	    --out $(TESTS_OUT)/abstract_antenna_bad/epe_channel.lef
	status=0; \
	( $(call antenna_check,$(TESTS_OUT)/abstract_antenna_bad/epe_channel.lef,$(TESTS_OUT)/abstract_antenna_bad) ) \
	    || status=$$?; \
	test $$status -ne 0 || { echo "abstract-antenna-bad: the check passed the corrupted LEF"; exit 1; }; \
	report=$(TESTS_OUT)/abstract_antenna_bad/antenna.rpt; \
	grep -E '^scan_en +INPUT .* FAIL gate area [0-9.]+ um2 against [0-9.]+ um2 in the layout$$' $$report; \
	grep -E '^tw_data\[16\] +INPUT .* FAIL missing from the LEF$$' $$report; \
	tail -n 1 $$report | grep -E '^FAIL: [0-9]+ pins, [0-9]+ compared, 2 failed, 1 missing from the LEF, 0 missing from the layout, 0 unparsed lines$$'

# the floorplan check with no open list must fail on the partition's utilization, and
# with a list that names no item of the own checks must stop
OPEN_ITEMS_TEST := $(TESTS_OUT)/open_items

.PHONY: test-open-items
test-open-items: $(CHANNEL)/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).odb
	rm -rf $(OPEN_ITEMS_TEST) && mkdir -p $(OPEN_ITEMS_TEST)
	printf 'chains a reason\n' > $(OPEN_ITEMS_TEST)/unknown.txt
	status=0; \
	( OPEN_ITEMS= FLOORPLAN_DB=$< $(call layout,scripts/check_floorplan.tcl,$(OPEN_ITEMS_TEST)/none.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-open-items: the check passed without its open list"; exit 1; }; \
	grep '^FAIL: utilization ' $(OPEN_ITEMS_TEST)/none.log \
	    || { echo "test-open-items: no utilization failure without the open list"; exit 1; }
	status=0; \
	( OPEN_ITEMS=$(OPEN_ITEMS_TEST)/unknown.txt FLOORPLAN_DB=$< \
	    $(call layout,scripts/check_floorplan.tcl,$(OPEN_ITEMS_TEST)/unknown.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-open-items: the check took a list naming no item"; exit 1; }; \
	grep 'chains in .* is no item of the own checks' $(OPEN_ITEMS_TEST)/unknown.log \
	    || { echo "test-open-items: the unknown name is not reported"; exit 1; }
	@echo "test-open-items: the check fails without its open list and stops on an unknown name"
