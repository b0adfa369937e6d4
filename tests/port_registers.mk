PORT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GRADE_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/epe_channel$(GRADE_SUFFIX).json'))['clocks'][0]['period_ns'])")

# $(call port_registers,LEVEL,SIGNOFF FOLDER,FUNC SDC,SHIFT SDC,PERIOD,VIEWS,FOLDER,MODES,CORNERS):
# one shell command, which fails if any session fails or prints no verdict
port_registers = mkdir -p $(7) && status=0; \
    for mode in $(8); do \
        sdc=$(3); test $$mode = func || sdc=$(4); \
        for corner in $(9); do \
            run=$(7)/$${mode}_$$corner; \
            ( LEVEL=$(1) NETLIST=$(2)/layout/final.v SPEF=$(2)/parasitics/$$corner.spef SDC=$$sdc \
                MODE=$$mode CORNER=$${corner%%_*} PERIOD=$(5) VIEWS=$(6) THREADS=$(THREADS) REPORT=$$run.rpt \
                $(call layout,scripts/check_port_registers.tcl,$$run.log) ) || status=1; \
            grep -h '^port registers: \(pass\|FAIL\) ' $$run.log \
                || { echo "port registers: FAIL $$mode $$corner: no verdict in $$run.log"; status=1; }; \
        done; \
    done; \
    exit $$status

.PHONY: port-registers test-port-registers

# both levels of the grade being built, the top with its partition's views
port-registers:
	status=0; \
	( $(call port_registers,epe_channel,$(BUILD)/signoff/epe_channel,$(CHANNEL_SDC_FUNC),constraints/epe_channel.shift.sdc,$(GRADE_PERIOD),,$(BUILD)/checks/port_registers/epe_channel,func shift,$(PORT_CORNERS)) ) || status=1; \
	( $(call port_registers,epe_top,$(BUILD)/signoff/epe_top,$(TOP_SDC_FUNC),constraints/epe_top.shift.sdc,$(GRADE_PERIOD),$(CHANNEL)/abstract,$(BUILD)/checks/port_registers/epe_top,func shift,$(PORT_CORNERS)) ) || status=1; \
	exit $$status

# the check must fail on a bad input, and for the skew alone: a copy of the release
# partition's slow parasitics in which every resistance of the leaf clock net at the
# register that drives sh_err is 4000 times higher, which puts the registers of that leaf
# far from the port registers' mean in mode func (1.8 ns in revision B; 4.8 ns in
# revision D, whose leaf also clocks the register of sh_run, the worst there). the worst
# register must be one of the slowed leaf's, which the case lists. a SPEF copy keeps every
# driver annotated, where extra clock buffers in a netlist copy would have no wires
PORT_BAD_SIGNOFF ?= build/signoff/epe_channel
PORT_BAD_OUT ?= build/tests/port_registers_bad
PORT_BAD_REGISTER := u_merge.out_error_q$$_SDFF_PP0_
PORT_BAD_FACTOR := 4000

test-port-registers:
	@for file in $(PORT_BAD_SIGNOFF)/layout/final.v $(PORT_BAD_SIGNOFF)/parasitics/slow_1p08V_125C.spef; do \
	    test -f $$file || { echo "no file $$file"; exit 1; }; done
	rm -rf $(PORT_BAD_OUT)
	mkdir -p $(PORT_BAD_OUT)/layout $(PORT_BAD_OUT)/parasitics
	ln -s $(abspath $(PORT_BAD_SIGNOFF)/layout/final.v) $(PORT_BAD_OUT)/layout/final.v
	python3 tests/cases/port_registers_bad.py --spef $(PORT_BAD_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    --register '$(PORT_BAD_REGISTER)' --factor $(PORT_BAD_FACTOR) --out $(PORT_BAD_OUT)/parasitics/slow_1p08V_125C.spef \
	    --sinks $(PORT_BAD_OUT)/slowed_leaf.txt
	status=0; \
	( $(call port_registers,epe_channel,$(PORT_BAD_OUT),constraints/epe_channel.func.sdc,constraints/epe_channel.shift.sdc,7.142,,$(PORT_BAD_OUT)/check,func,slow_1p08V_125C) ) \
	    || status=$$?; \
	test $$status -ne 0 || { echo "test-port-registers: the check passed the slowed clock leaf"; exit 1; }; \
	worst=$$(sed -n 's/^port registers: FAIL func slow_1p08V_125C: [0-9]* port registers, .*; worst \([^ ]*\) at .*/\1/p' \
	    $(PORT_BAD_OUT)/check/func_slow_1p08V_125C.log | head -n 1); \
	test -n "$$worst" && grep -qxF "$$worst" $(PORT_BAD_OUT)/slowed_leaf.txt \
	    || { echo "test-port-registers: the check failed, but not on a register of the leaf at $(PORT_BAD_REGISTER) ($$worst)"; exit 1; }; \
	echo "test-port-registers: pass, the check fails on the slowed clock leaf, worst at $$worst"
