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

# the open list of the own checks, on the floorplan check at scan stitching, in cases that
# need no live miss: with the list empty the check passes and prints its figure; a list
# naming that passing item fails as listed open; a list naming no item of the own checks
# stops the check; and the band moved by one point past the figure fails
OPEN_ITEMS_TEST := $(TESTS_OUT)/open_items
# $(call floorplan_case,NAME,OPEN LIST,TARGET): runs the check, its status in status_NAME
floorplan_case = status=0; ( OPEN_ITEMS=$(2) UTILIZATION_TARGET=$(3) FLOORPLAN_DB=$< \
    $(call layout,scripts/check_floorplan.tcl,$(OPEN_ITEMS_TEST)/$(1).log) ) > /dev/null || status=$$?

.PHONY: test-open-items
test-open-items: $(CHANNEL)/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).odb
	rm -rf $(OPEN_ITEMS_TEST) && mkdir -p $(OPEN_ITEMS_TEST)
	printf 'utilization a reason\n' > $(OPEN_ITEMS_TEST)/listed.txt
	printf 'chains a reason\n' > $(OPEN_ITEMS_TEST)/unknown.txt
	$(call floorplan_case,empty,,); \
	test $$status -eq 0 || { tail -n 5 $(OPEN_ITEMS_TEST)/empty.log; echo "test-open-items: the check failed with an empty list"; exit 1; }
	grep -E '^pass: utilization [0-9.]+% at scan stitching against ' $(OPEN_ITEMS_TEST)/empty.log \
	    || { echo "test-open-items: the check printed no utilization"; exit 1; }
	$(call floorplan_case,listed,$(OPEN_ITEMS_TEST)/listed.txt,); \
	test $$status -ne 0 || { echo "test-open-items: the check took a list naming a passing item"; exit 1; }; \
	grep '^FAIL: utilization .*, but utilization is listed open in ' $(OPEN_ITEMS_TEST)/listed.log \
	    || { echo "test-open-items: the passing item is not reported as listed open"; exit 1; }
	$(call floorplan_case,unknown,$(OPEN_ITEMS_TEST)/unknown.txt,); \
	test $$status -ne 0 || { echo "test-open-items: the check took a list naming no item"; exit 1; }; \
	grep 'chains in .* is no item of the own checks' $(OPEN_ITEMS_TEST)/unknown.log \
	    || { echo "test-open-items: the unknown name is not reported"; exit 1; }
	figure=$$(sed -n 's/^pass: utilization \([0-9.]*\)% at scan stitching against [0-9.]*% +- \([0-9.]*\) .*/\1 \2/p' \
	    $(OPEN_ITEMS_TEST)/empty.log); \
	target=$$(echo $$figure | awk '{ printf "%.2f", $$1 + $$2 + 1.0 }'); \
	echo "test-open-items: figure and tolerance $$figure, band moved to $$target"; \
	$(call floorplan_case,moved,,$$target); \
	test $$status -ne 0 || { echo "test-open-items: the check passed with the band moved"; exit 1; }; \
	grep "^FAIL: utilization .* against $$target% " $(OPEN_ITEMS_TEST)/moved.log \
	    || { echo "test-open-items: no utilization failure with the band moved"; exit 1; }
	@echo "test-open-items: the empty list passes; a listed passing item, an unknown name and the band moved by one point fail"

# the utilization check at placement with spares, with the band moved by one point past the
# partition's figure, must fail
UTILIZATION_TEST := $(TESTS_OUT)/utilization_placed

.PHONY: test-utilization-placed
test-utilization-placed: $(PARTITION_PLACED)
	rm -rf $(UTILIZATION_TEST) && mkdir -p $(UTILIZATION_TEST)
	( CHECK=utilization OPEN_ITEMS= DB=$< \
	    $(call layout,scripts/top_floorplan_checks.tcl,$(UTILIZATION_TEST)/configured.log) )
	figure=$$(sed -n 's/^pass: partition utilization \([0-9.]*\)% at placement with spares against [0-9.]*% +- \([0-9.]*\) .*/\1 \2/p' \
	    $(UTILIZATION_TEST)/configured.log); \
	test -n "$$figure" || { echo "test-utilization-placed: no figure in the passing run"; exit 1; }; \
	target=$$(echo $$figure | awk '{ printf "%.2f", $$1 + $$2 + 1.0 }'); \
	echo "test-utilization-placed: figure and tolerance $$figure, band moved to $$target"; \
	status=0; ( CHECK=utilization OPEN_ITEMS= UTILIZATION_TARGET=$$target DB=$< \
	    $(call layout,scripts/top_floorplan_checks.tcl,$(UTILIZATION_TEST)/moved.log) ) > /dev/null || status=$$?; \
	test $$status -ne 0 || { echo "test-utilization-placed: the check passed with the band moved"; exit 1; }; \
	grep "^FAIL: partition utilization .* against $$target% " $(UTILIZATION_TEST)/moved.log \
	    || { echo "test-utilization-placed: no utilization failure with the band moved"; exit 1; }
	@echo "test-utilization-placed: the band moved by one point past the figure fails"
