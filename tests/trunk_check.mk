TESTS_OUT ?= $(BUILD)/tests
TRUNK_CHECK_BAD = $(TESTS_OUT)/trunk_check_bad
TRUNK_CHANNEL_DB ?= $(CHANNEL)/final/epe_channel.odb
TRUNK_TOP_DB ?= $(TOP)/final/epe_top.odb

# $(call trunk_bad_db,RELEASED DB,MASTER,PIN,NAME,INSTANCES): the first cell of MASTER in
# name order, among INSTANCES where given, has its PIN moved onto the root net, and the
# copy is written as NAME.odb
trunk_bad_db = SOURCE_DB=$(1) MOVE_MASTER='$(2)' MOVE_PIN=$(3) $(if $(5),MOVE_INST='$(5)') \
    BAD_DB=$(TRUNK_CHECK_BAD)/$(4).odb MOVED=$(TRUNK_CHECK_BAD)/$(4)_moved.txt \
    $(call layout,tests/cases/trunk_check_bad.tcl,$(TRUNK_CHECK_BAD)/$(4)_bad.log)

.PHONY: test-trunk-check

# an SRAM clock in the partition and a port register's clock at the top, each moved onto
# the root net. each check must fail on that net and pin alone. the checks run in subshells because the layout macro
# exits on a failure, and the reports are removed first so that a stale one never passes
test-trunk-check:
	@for file in $(TRUNK_CHANNEL_DB) $(TRUNK_TOP_DB); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	mkdir -p $(TRUNK_CHECK_BAD)
	rm -f $(TRUNK_CHECK_BAD)/*.odb $(TRUNK_CHECK_BAD)/*.txt $(TRUNK_CHECK_BAD)/*.rpt $(TRUNK_CHECK_BAD)/*.log
	$(call trunk_bad_db,$(TRUNK_CHANNEL_DB),RM_IHPSG13_1P_*,A_CLK,epe_channel)
	$(call trunk_bad_db,$(TRUNK_TOP_DB),sg13g2_sdfrbpq_*,CLK,epe_top,mk_q*)

	status=0; \
	( CHECK_DB=$(TRUNK_CHECK_BAD)/epe_channel.odb REPORT=$(TRUNK_CHECK_BAD)/clock_trunk.rpt \
	    $(call layout,scripts/check_clock_trunk.tcl,$(TRUNK_CHECK_BAD)/clock_trunk.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-trunk-check: the partition check passed a clock pin on the trunk"; exit 1; }; \
	read -r pin net < $(TRUNK_CHECK_BAD)/epe_channel_moved.txt; \
	awk -v net=$$net -v pin=$$pin '$$1 == net && ($$(NF - 4) " " $$(NF - 3) " " $$(NF - 2) " " $$(NF - 1)) == "FAIL reaches clock pins" \
	    && $$NF == pin {print; found = 1} END {exit !found}' $(TRUNK_CHECK_BAD)/clock_trunk.rpt \
	    || { echo "test-trunk-check: no partition failure for $$pin on $$net alone"; exit 1; }; \
	tail -n 1 $(TRUNK_CHECK_BAD)/clock_trunk.rpt | grep -E '^clock trunk: [0-9]+ nets, 1 failures; ' \
	    || { echo "test-trunk-check: the partition summary shows other than one failure"; exit 1; }

	status=0; \
	( DB=$(TRUNK_CHECK_BAD)/epe_top.odb REPORT=$(TRUNK_CHECK_BAD)/trunk.rpt \
	    $(call layout,scripts/top_trunk_report.tcl,$(TRUNK_CHECK_BAD)/trunk.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-trunk-check: the top check passed a clock pin on the trunk"; exit 1; }; \
	read -r pin net < $(TRUNK_CHECK_BAD)/epe_top_moved.txt; \
	grep -Fx -- "FAIL: $$net reaches clock pins $$pin" $(TRUNK_CHECK_BAD)/trunk.rpt \
	    || { echo "test-trunk-check: no top fault for $$pin on $$net"; exit 1; }; \
	grep -E '^trunk nets: [0-9]+, .*, 1 faults$$' $(TRUNK_CHECK_BAD)/trunk.rpt \
	    || { echo "test-trunk-check: the top summary shows other than one fault"; exit 1; }

# a square of fill beside the root net's longest trunk wire, at half the rule's spacing.
# each check must fail on that net alone
trunk_fill_db = SOURCE_DB=$(1) BAD_DB=$(TRUNK_CHECK_BAD)/$(2)_fill.odb MOVED=$(TRUNK_CHECK_BAD)/$(2)_fill.txt \
    $(call layout,tests/cases/trunk_fill_bad.tcl,$(TRUNK_CHECK_BAD)/$(2)_fill_bad.log)

# the net into the first partition's clk pin, a trunk net, with its rule taken off. the
# top's report must fail on that net's rule alone
.PHONY: test-trunk-rule
test-trunk-check: test-trunk-rule
test-trunk-rule:
	@test -f $(TRUNK_TOP_DB) || { echo "no file $(TRUNK_TOP_DB)"; exit 1; }
	rm -rf $(TRUNK_CHECK_BAD)/rule
	mkdir -p $(TRUNK_CHECK_BAD)/rule
	SOURCE_DB=$(TRUNK_TOP_DB) BAD_DB=$(TRUNK_CHECK_BAD)/rule/epe_top_rule.odb MOVED=$(TRUNK_CHECK_BAD)/rule/epe_top_rule.txt \
	    $(call layout,tests/cases/trunk_rule_bad.tcl,$(TRUNK_CHECK_BAD)/rule/epe_top_rule_bad.log)
	status=0; \
	( DB=$(TRUNK_CHECK_BAD)/rule/epe_top_rule.odb REPORT=$(TRUNK_CHECK_BAD)/rule/trunk_rule.rpt \
	    $(call layout,scripts/top_trunk_report.tcl,$(TRUNK_CHECK_BAD)/rule/trunk_rule.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-trunk-rule: the top check passed a partition's clock net without its rule"; exit 1; }; \
	read -r pin net < $(TRUNK_CHECK_BAD)/rule/epe_top_rule.txt; \
	grep -Fx -- "FAIL: $$net has no non-default rule" $(TRUNK_CHECK_BAD)/rule/trunk_rule.rpt \
	    || { echo "test-trunk-rule: no top fault for the rule of $$net into $$pin"; exit 1; }; \
	grep -E '^trunk nets: [0-9]+, .*, 1 faults$$' $(TRUNK_CHECK_BAD)/rule/trunk_rule.rpt \
	    || { echo "test-trunk-rule: the top summary shows other than one fault"; exit 1; }

.PHONY: test-trunk-fill
test-trunk-check: test-trunk-fill
test-trunk-fill:
	@for file in $(TRUNK_CHANNEL_DB) $(TRUNK_TOP_DB); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	mkdir -p $(TRUNK_CHECK_BAD)
	rm -f $(TRUNK_CHECK_BAD)/*_fill*
	$(call trunk_fill_db,$(TRUNK_CHANNEL_DB),epe_channel)
	$(call trunk_fill_db,$(TRUNK_TOP_DB),epe_top)

	status=0; \
	( CHECK_DB=$(TRUNK_CHECK_BAD)/epe_channel_fill.odb REPORT=$(TRUNK_CHECK_BAD)/clock_trunk_fill.rpt \
	    $(call layout,scripts/check_clock_trunk.tcl,$(TRUNK_CHECK_BAD)/clock_trunk_fill.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-trunk-fill: the partition check passed fill beside a trunk wire"; exit 1; }; \
	read -r net < $(TRUNK_CHECK_BAD)/epe_channel_fill.txt; \
	awk -v net=$$net '$$1 == net && /FAIL fill [0-9.]+ um away/ {print; found = 1} END {exit !found}' \
	    $(TRUNK_CHECK_BAD)/clock_trunk_fill.rpt || { echo "test-trunk-fill: no partition failure on $$net"; exit 1; }; \
	tail -n 1 $(TRUNK_CHECK_BAD)/clock_trunk_fill.rpt | grep -E '^clock trunk: [0-9]+ nets, 1 failures; ' \
	    || { echo "test-trunk-fill: the partition summary shows other than one failure"; exit 1; }

	status=0; \
	( DB=$(TRUNK_CHECK_BAD)/epe_top_fill.odb REPORT=$(TRUNK_CHECK_BAD)/trunk_fill.rpt \
	    $(call layout,scripts/top_trunk_report.tcl,$(TRUNK_CHECK_BAD)/trunk_fill.log) ) || status=$$?; \
	test $$status -ne 0 || { echo "test-trunk-fill: the top check passed fill beside a trunk wire"; exit 1; }; \
	read -r net < $(TRUNK_CHECK_BAD)/epe_top_fill.txt; \
	grep -E -- "^FAIL: $$net is nearer than the rule's spacing to \(fill\) on Metal[45] " $(TRUNK_CHECK_BAD)/trunk_fill.rpt \
	    || { echo "test-trunk-fill: no top fault for fill beside $$net"; exit 1; }; \
	grep -E '^trunk nets: [0-9]+, .*, 1 faults$$' $(TRUNK_CHECK_BAD)/trunk_fill.rpt \
	    || { echo "test-trunk-fill: the top summary shows other than one fault"; exit 1; }
