SPARE_CHECK_BAD = $(TESTS_OUT)/spare_check_bad
SPARE_CASES := input output cluster
# the partition's alone: a unit cluster moved away from its unit's registers
SPARE_CHANNEL_CASES := unit

.PHONY: test-spare-check

# a copy of each level's final layout for each fault, on which the spare check must fail
# with the fault's own line. only in the cluster case may reach faults stand beside it,
# since at the top every cluster is needed for the reach. the hand-off list check must
# then pass a list written anew and fail one that lacks a spare. the reports are removed
# first so that a stale one never passes
test-spare-check: $(CHANNEL)/final/epe_channel.odb $(TOP)/final/epe_top.odb
	mkdir -p $(SPARE_CHECK_BAD)
	rm -rf $(SPARE_CHECK_BAD)/*
	for level in epe_channel epe_top; do \
	    db=$$(test $$level = epe_top && echo $(TOP)/final/epe_top.odb || echo $(CHANNEL)/final/epe_channel.odb); \
	    for case in $(SPARE_CASES) $$(test $$level = epe_channel && echo $(SPARE_CHANNEL_CASES)); do \
	        name=$${level}_$$case; \
	        ( SOURCE_DB=$$db CASE=$$case BAD_DB=$(SPARE_CHECK_BAD)/$$name.odb EXPECTED=$(SPARE_CHECK_BAD)/$$name.expected \
	            $(call layout,tests/cases/spare_check_bad.tcl,$(SPARE_CHECK_BAD)/$${name}_bad.log) ) || exit 1; \
	        status=0; \
	        ( $(call spare_check,$(SPARE_CHECK_BAD)/$$name.odb,$$level,$(SPARE_CHECK_BAD)/$$name.rpt,$(SPARE_CHECK_BAD)/$$name.log) ) \
	            || status=$$?; \
	        test $$status -ne 0 || { echo "test-spare-check: the check passed $$name"; exit 1; }; \
	        grep -Fx -f $(SPARE_CHECK_BAD)/$$name.expected $(SPARE_CHECK_BAD)/$$name.rpt \
	            || { echo "test-spare-check: $$name lacks the line $$(cat $(SPARE_CHECK_BAD)/$$name.expected)"; exit 1; }; \
	        others=$$(grep '^FAIL' $(SPARE_CHECK_BAD)/$$name.rpt | grep -vxF -f $(SPARE_CHECK_BAD)/$$name.expected || true); \
	        if test $$case = cluster; then \
	            others=$$(echo "$$others" | grep -v ' from the nearest complete cluster ' || true); \
	        fi; \
	        test -z "$$others" || { echo "test-spare-check: $$name fails for more than its fault:"; echo "$$others"; exit 1; }; \
	    done; \
	done

	folder=$(SPARE_CHECK_BAD)/list; mkdir -p $$folder; \
	( $(call spare_check,$(CHANNEL)/final/epe_channel.odb,epe_channel,$$folder/right.rpt,$$folder/right.log,$$folder/right.txt) ); \
	sed '$$d' $$folder/right.txt > $$folder/short.txt; \
	( $(call spare_list_check,$$folder/right.txt,$(CHANNEL)/final/epe_channel.odb,epe_channel,$$folder/right) ) \
	    || { echo "test-spare-check: the list check failed a right list"; exit 1; }; \
	if ( $(call spare_list_check,$$folder/short.txt,$(CHANNEL)/final/epe_channel.odb,epe_channel,$$folder/short) ); then \
	    echo "test-spare-check: the list check passed a list without $$(tail -n 1 $$folder/right.txt | cut -d ' ' -f 1)"; exit 1; \
	fi
	@echo "test-spare-check: the check fails each fault for its own reason, and the list check a short list"
