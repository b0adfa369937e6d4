MASK_RECORD ?= runs/release_1_2_masks.csv
MASK_LIST_TEST = $(TESTS_OUT)/mask_list

# $(call mask_list,GDS,REPORT,LOG): the layers of a GDS against the record rows of its
# level and of the grade being built
mask_list = klayout -zz -r scripts/mask_list.py -rd mode=compare -rd gds=$(1) -rd grade=$(GRADE) \
    -rd record=$(MASK_RECORD) -rd report=$(2) > $(3) 2>&1

# $(call mask_box,GDS IN,GDS OUT,LAYER/DATATYPE)
mask_box = klayout -zz -r tests/cases/mask_list_box.py -rd gds_in=$(1) -rd gds_out=$(2) -rd layer=$(3) \
    > $(2).log 2>&1 || { cat $(2).log; exit 1; }

.PHONY: mask-list test-mask-list

# which masks the layout of both levels touches against release 1.2. any change below
# Metal1 fails. the reports are removed first so that a stale one never passes
mask-list: $(CHANNEL)/final/epe_channel.gds $(TOP)/final/epe_top.gds
	mkdir -p $(CHANNEL_CHECKS) $(TOP_CHECKS)
	rm -f $(CHANNEL_CHECKS)/masks.rpt $(TOP_CHECKS)/masks.rpt
	status=0; \
	$(call mask_list,$(CHANNEL)/final/epe_channel.gds,$(CHANNEL_CHECKS)/masks.rpt,$(CHANNEL_CHECKS)/masks.log) || status=1; \
	$(call mask_list,$(TOP)/final/epe_top.gds,$(TOP_CHECKS)/masks.rpt,$(TOP_CHECKS)/masks.log) || status=1; \
	for log in $(CHANNEL_CHECKS)/masks.log $(TOP_CHECKS)/masks.log; do \
	    grep '^mask list: ' $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# the released layouts must read the same on every layer. a square of Activ in the
# partition must fail on Activ alone, and a square of Metal3 pass with Metal3 changed
test-mask-list: $(CHANNEL)/final/epe_channel.gds $(TOP)/final/epe_top.gds
	rm -rf $(MASK_LIST_TEST) && mkdir -p $(MASK_LIST_TEST)
	for level in epe_channel epe_top; do \
	    gds=$$(test $$level = epe_top && echo $(TOP)/final/epe_top.gds || echo $(CHANNEL)/final/epe_channel.gds); \
	    $(call mask_list,$$gds,$(MASK_LIST_TEST)/$$level.rpt,$(MASK_LIST_TEST)/$$level.log) \
	        || { tail -5 $(MASK_LIST_TEST)/$$level.log; echo "test-mask-list: $$level differs from its record"; exit 1; }; \
	    grep -Ex 'mask list: [1-9][0-9]* layers, 0 changed, 0 failures' $(MASK_LIST_TEST)/$$level.rpt \
	        || { echo "test-mask-list: $$level does not read the same on every layer"; exit 1; }; \
	done

	$(call mask_box,$(CHANNEL)/final/epe_channel.gds,$(MASK_LIST_TEST)/activ.gds,1/0)
	status=0; \
	$(call mask_list,$(MASK_LIST_TEST)/activ.gds,$(MASK_LIST_TEST)/activ.rpt,$(MASK_LIST_TEST)/activ.log) || status=$$?; \
	test $$status -ne 0 || { echo "test-mask-list: the list passed a square of Activ"; exit 1; }; \
	grep -E '^Activ\.drawing +1/0 +base .* changed +FAIL$$' $(MASK_LIST_TEST)/activ.rpt \
	    || { echo "test-mask-list: no Activ failure in the report"; exit 1; }; \
	grep -Ex 'mask list: [0-9]+ layers, 1 changed, 1 failures: Activ\.drawing 1/0 changed' $(MASK_LIST_TEST)/activ.rpt \
	    || { echo "test-mask-list: the report shows more than the Activ failure"; exit 1; }

	$(call mask_box,$(CHANNEL)/final/epe_channel.gds,$(MASK_LIST_TEST)/metal3.gds,30/0)
	$(call mask_list,$(MASK_LIST_TEST)/metal3.gds,$(MASK_LIST_TEST)/metal3.rpt,$(MASK_LIST_TEST)/metal3.log) \
	    || { tail -5 $(MASK_LIST_TEST)/metal3.log; echo "test-mask-list: the list failed a square of Metal3"; exit 1; }
	grep -E '^Metal3\.drawing +30/0 +interconnect .* changed +pass$$' $(MASK_LIST_TEST)/metal3.rpt \
	    || { echo "test-mask-list: Metal3 is not listed as changed"; exit 1; }
	grep -Ex 'mask list: [0-9]+ layers, 1 changed, 0 failures' $(MASK_LIST_TEST)/metal3.rpt \
	    || { echo "test-mask-list: the report shows other changes than Metal3"; exit 1; }
	@echo "test-mask-list: the released layouts read the same, Activ fails and Metal3 passes as changed"
