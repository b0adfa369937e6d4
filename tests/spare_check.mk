SPARE_CHECK_BAD = $(TESTS_OUT)/spare_check_bad
SPARE_CASES := input output cluster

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
	    for case in $(SPARE_CASES); do \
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

SPARE_ECO = $(TESTS_OUT)/spare_eco

.PHONY: test-spare-eco
test-spare-check: test-spare-eco

# an ECO-like copy of the partition, with the first cluster's nand0 off its tie net on two
# logic nets and an output that drives nothing. the check must pass it with the right
# change list, and fail it without a list, with a list that omits the nand and with one
# that names a spare still tied, each for its own spare alone
test-spare-eco: $(CHANNEL)/final/epe_channel.odb
	rm -rf $(SPARE_ECO) && mkdir -p $(SPARE_ECO)
	SOURCE_DB=$(CHANNEL)/final/epe_channel.odb ECO_DB=$(SPARE_ECO)/eco.odb FOLDER=$(SPARE_ECO) \
	    $(call layout,tests/cases/spare_eco.tcl,$(SPARE_ECO)/eco_case.log)
	( CHANGE_LIST=$(SPARE_ECO)/right.txt \
	    $(call spare_check,$(SPARE_ECO)/eco.odb,epe_channel,$(SPARE_ECO)/right.rpt,$(SPARE_ECO)/right.log) ) \
	    || { echo "test-spare-eco: the check failed the right change list"; exit 1; }
	grep -E '^spares: .*; change list: 1 spares used in 1 clusters, 3 nets; 0 failures$$' $(SPARE_ECO)/right.rpt \
	    || { echo "test-spare-eco: the right change list is not reported as one spare used"; exit 1; }

	for case in none short stale; do \
	    list=$$(test $$case = none || echo $(SPARE_ECO)/$$case.txt); \
	    status=0; \
	    ( CHANGE_LIST=$$list \
	        $(call spare_check,$(SPARE_ECO)/eco.odb,epe_channel,$(SPARE_ECO)/$$case.rpt,$(SPARE_ECO)/$$case.log) ) \
	        || status=$$?; \
	    test $$status -ne 0 || { echo "test-spare-eco: the check passed the case $$case"; exit 1; }; \
	    grep -Fx -f $(SPARE_ECO)/$$case.expected $(SPARE_ECO)/$$case.rpt \
	        || { echo "test-spare-eco: $$case lacks the line $$(cat $(SPARE_ECO)/$$case.expected)"; exit 1; }; \
	    spare=$$(cut -d ' ' -f 2 $(SPARE_ECO)/$$case.expected | cut -d / -f 1); \
	    others=$$(grep '^FAIL' $(SPARE_ECO)/$$case.rpt | grep -v " $$spare[ /]" || true); \
	    test -z "$$others" || { echo "test-spare-eco: $$case fails for more than $$spare:"; echo "$$others"; exit 1; }; \
	done
	@echo "test-spare-eco: the check passes the right change list and fails each wrong one for its own spare"
