MASK_RECORD ?= runs/revision_e_masks.csv
LAYOUT_RECORD ?= runs/revision_e_layouts.sha256

.PHONY: mask-record

# the per-layer digests and the final DEF hashes of both levels and grades, the start of a
# later metal-only change. the record file must not exist yet
mask-record:
	test ! -e $(MASK_RECORD) || { echo "mask-record: $(MASK_RECORD) exists"; exit 1; }
	test ! -e $(LAYOUT_RECORD) || { echo "mask-record: $(LAYOUT_RECORD) exists"; exit 1; }
	test -n "$(MASK_SOURCE)" || { echo "mask-record: name the run in MASK_SOURCE"; exit 1; }
	echo "# make mask-record (tests/mask_record.mk), final DEFs of $(MASK_SOURCE)" > $(LAYOUT_RECORD)
	for grade in "" $(GRADES); do \
	    folder=build$${grade:+/$$grade}; \
	    for level in epe_channel epe_top; do \
	        $(MAKE) --no-print-directory GRADE=$$grade $$folder/$$level/final/$$level.gds || exit 1; \
	        klayout -zz -r scripts/mask_list.py -rd mode=record -rd gds=$$folder/$$level/final/$$level.gds \
	            -rd grade=$$grade -rd record=$(MASK_RECORD) -rd source="$(MASK_SOURCE)" \
	            > $$folder/$$level/final/masks.log 2>&1 || { tail -5 $$folder/$$level/final/masks.log; exit 1; }; \
	        grep '^mask list: ' $$folder/$$level/final/masks.log; \
	        echo "$$(sha256sum < $$folder/$$level/final/$$level.def | cut -d ' ' -f 1)  $$level$${grade:+-$$grade}" \
	            >> $(LAYOUT_RECORD); \
	    done; \
	done
