# the patched copies of the RTL, the reference model and the testbench, in the build
# folder. the frozen sources stay as they are
ECO_SOURCES := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
eco_files = $(patsubst %,$(ECO_SOURCES)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))

# the partition's layout comes from the ECO stage and the top's from revision B
CHANNEL_ROUTED := $(BUILD)/epe_channel/15_eco/15_eco.odb
TOP_ROUTED := $(BUILD)/epe_top/start/epe_top.odb

CHANNEL_RTL := $(call eco_files,epe_channel)
TOP_RTL := $(call eco_files,epe_top)
TEST_TOP_RTL := $(TOP_RTL)

build/eco/src.key: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/*.vh) model/epe_model.sv tb/epe_tb.sv FORCE
	$(call write_key)

build/eco/src.done: build/eco/src.key
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_SOURCES)/%: build/eco/src.done ;

.PHONY: eco-sources
eco-sources: build/eco/src.done
