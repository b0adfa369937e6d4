# packets closed by words that act on their own

PACKET_OUT := $(TESTS_OUT)/packet_close
PACKET_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_top.json'))['files']))")
PACKET_SECONDS ?= 120

# $(call packet_files,FOLDER,SOURCE PREFIX)
packet_files = mkdir -p $(1) && printf '%s\n' $(TEST_MODELS) $(2)model/epe_model.sv $(addprefix $(2),$(PACKET_RTL)) \
    tests/packet/packet_close_tb.sv > $(1)/files.f

# $(call packet_run,FOLDER,SOURCE PREFIX): the simulator's exit status, or 124 on a time-out
packet_run = timeout $(PACKET_SECONDS) $(call simulate,$(1)/files.f,packet_close_tb,1,-I $(2)rtl +seed=1,$(1)/sim.log)

.PHONY: packet-close test-packet-close

packet-close:
	$(call packet_files,$(PACKET_OUT)/rtl,)
	status=0; \
	$(call packet_run,$(PACKET_OUT)/rtl,) || status=1; \
	$(call expect_pass,$(PACKET_OUT)/rtl/sim.log,PACKET CLOSE PASS) || status=1; \
	exit $$status

# the decoder no longer flags a shape packet closed with an incomplete group. the bench must
# run to its end and fail
PACKET_BAD := $(PACKET_OUT)/bad

test-packet-close:
	rm -rf $(PACKET_BAD) && mkdir -p $(PACKET_BAD)
	cp -r rtl model $(PACKET_BAD)/
	sed -i 's/ | group_broken;$$/;/' $(PACKET_BAD)/rtl/epe_cfg_decode.v
	test "$$(diff rtl/epe_cfg_decode.v $(PACKET_BAD)/rtl/epe_cfg_decode.v | grep -c '^[<>]')" = 2 \
	    -a -z "$$(grep 'packet_error = .*group_broken' $(PACKET_BAD)/rtl/epe_cfg_decode.v)" \
	    || { echo "test-packet-close: the decoder change did not apply"; exit 1; }
	$(call packet_files,$(PACKET_BAD),$(PACKET_BAD)/)
	status=0; \
	$(call packet_run,$(PACKET_BAD),$(PACKET_BAD)/) || status=$$?; \
	tail -n 15 $(PACKET_BAD)/sim.log; \
	test $$status -eq 0 || { echo "test-packet-close: the simulation ended with status $$status"; exit 1; }; \
	grep -Eq '^PACKET CLOSE FAIL: [1-9][0-9]* failed checks$$' $(PACKET_BAD)/sim.log \
	    || { echo "test-packet-close: the bench did not fail on the changed decoder"; exit 1; }; \
	echo "test-packet-close: the bench fails on the changed decoder, as it must"
