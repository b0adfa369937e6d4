# sequential equivalence of the partition's RTL with release 1.3 at its ports, from reset

EQUIV_BUILD := build/equiv
EQUIV_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/epe_channel.json'))['files']))")
EQUIV_RTL := $(patsubst %/,%,$(dir $(firstword $(EQUIV_FILES))))
EQUIV_DEFECT := $(EQUIV_BUILD)/defect_rtl

.PHONY: equiv test-equiv

equiv:
	equiv/check.sh $(EQUIV_RTL) $(EQUIV_BUILD)/revision

# the same check on a copy whose merge takes tap lanes 0 and 1 of edge 0 swapped
# must end with a counterexample
test-equiv:
	rm -rf $(EQUIV_DEFECT)
	mkdir -p $(EQUIV_DEFECT)
	cp $(EQUIV_FILES) $(wildcard $(EQUIV_RTL)/*.vh) $(EQUIV_DEFECT)/
	sed -i -e '/^ *input .*shape_taps0,/!s/\<shape_taps0\>/swapped_taps0/g' \
	    -e '/^);$$/a\  wire [63:0] swapped_taps0 = {shape_taps0[63:16], shape_taps0[7:0], shape_taps0[15:8]};' \
	    $(EQUIV_DEFECT)/epe_scatter_merge.v
	@if [ "$$(grep -c swapped_taps0 $(EQUIV_DEFECT)/epe_scatter_merge.v)" -lt 2 ]; then \
	    echo "test-equiv: the swap did not apply to epe_scatter_merge.v"; exit 1; fi
	diff $(EQUIV_RTL)/epe_scatter_merge.v $(EQUIV_DEFECT)/epe_scatter_merge.v || true
	@status=0; equiv/check.sh $(EQUIV_DEFECT) $(EQUIV_BUILD)/defect || status=$$?; \
	if [ $$status -ne 1 ] || [ ! -s $(EQUIV_BUILD)/defect/channel/engine_0/trace.vcd ]; then \
	    echo "test-equiv: the check did not fail with a counterexample on the swapped taps (exit $$status)"; exit 1; fi; \
	echo "test-equiv: the swapped taps fail the check, as they must"
