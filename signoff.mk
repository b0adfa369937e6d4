# the whole sign-off: every level from its sources to GDS, the sign-off command
# on each, and the own checks that it does not make

# SIGNOFF_ARGS=--record renews each configuration's rows of runs/signoff.csv
SIGNOFF_ARGS ?=
export SIGNOFF_ARGS

# the steps of one grade, run for release 1.0 and then, as GRADE:STEP, for each further
# grade
GRADES := g160
GRADE_STEPS := check-floorplan test-open-items test-utilization-placed \
    channel-activ-budget channel-signoff top-activ-budget top-final top-signoff top-signoff-scripts \
    power-table power-window \
    spare-check port-registers eol-report density-report fill-timing top-antenna-strict abstract-antenna \
    scan-shift-channel scan-shift-top xprop-netlist
SIGNOFF_STEPS := $(GRADE_STEPS) abstract-antenna-bad test-port-registers test-trunk-check test-spare-check \
    test-density-checks test-power-table test-power-rerun xprop-rtl equiv test-equiv \
    $(foreach grade,$(GRADES),$(addprefix $(grade):,$(GRADE_STEPS)))

.PHONY: top-signoff
top-signoff: top-final
	signoff run -j $(THREADS) signoff/epe_top$(CONFIG_SUFFIX).toml --out $(BUILD)/signoff/epe_top $(SIGNOFF_ARGS)

.PHONY: signoff
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  grade=; target=$$step; \
	  case $$step in *:*) grade=$${step%%:*}; target=$${step#*:};; esac; \
	  if $(MAKE) --no-print-directory GRADE=$$grade $$target; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the spare cells of both levels' final layouts: their ties and loads, complete clusters
# within reach of every cell, fixed and dont_touch, and none on a scan chain. the reports
# are removed first so that a stale one never passes
# $(call spare_check,DB,LEVEL,REPORT,LOG,LIST): LIST, where given, takes the hand-off list
spare_check = $(TOP_ENV) CHECK_DB=$(1) LEVEL=$(2) REPORT=$(3) $(if $(5),LIST=$(5)) \
    $(call layout,scripts/check_spares.tcl,$(4))

.PHONY: spare-check
spare-check: $(CHANNEL)/final/epe_channel.odb $(TOP)/final/epe_top.odb
	mkdir -p $(CHANNEL_CHECKS) $(TOP_CHECKS)
	rm -f $(CHANNEL_CHECKS)/spares.rpt $(TOP_CHECKS)/spares.rpt
	status=0; \
	( $(call spare_check,$(CHANNEL)/final/epe_channel.odb,epe_channel,$(CHANNEL_CHECKS)/spares.rpt,$(CHANNEL_CHECKS)/spares.log) ) \
	    || status=1; \
	( $(call spare_check,$(TOP)/final/epe_top.odb,epe_top,$(TOP_CHECKS)/spares.rpt,$(TOP_CHECKS)/spares.log) ) || status=1; \
	grep -h '^spares:' $(CHANNEL_CHECKS)/spares.log $(TOP_CHECKS)/spares.log || status=1; \
	exit $$status

# the end-of-life timing of both levels as the sign-off read it
.PHONY: eol-report
eol-report:
	python3 scripts/eol_report.py $(BUILD)/signoff/epe_channel $(BUILD)/signoff/epe_top --flat $(TOP_CHECKS) \
	    | tee $(BUILD)/signoff/eol_report.txt

# the kit's antenna deck on the top's merged layout, read strictly: a diode protects a
# gate only from the metal level at which it joins the net, so that a driver joined only
# on a higher metal (as across the partition's edge) protects nothing below. the deck is
# read from the kit and changed into build/ at run time. it marks every net from half the
# limit of 200, so that the worst ratios are seen; up to 220 may stand
ANTENNA_STRICT := $(BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT ?= 220
ANTENNA_MARKED_FROM ?= 100

.PHONY: top-antenna-strict
top-antenna-strict: $(TOP)/final/epe_top.gds
	rm -rf $(ANTENNA_STRICT) && mkdir -p $(ANTENNA_STRICT)
	cp $(TOP)/final/epe_top.gds $(ANTENNA_STRICT)/
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    -e "s|^ant_b_ratio = .*|ant_b_ratio = $(ANTENNA_MARKED_FROM)|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_STRICT)/strict.drc | grep -c '^>') -eq 5
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT))/epe_top.gds -rd topcell=epe_top \
	    -rd report=$(abspath $(ANTENNA_STRICT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_STRICT)/antenna.log 2>&1 || { tail -20 $(ANTENNA_STRICT)/antenna.log; exit 1; }
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/antenna.lyrdb $(ANTENNA_MARKED_FROM) $(ANTENNA_LIMIT) 10 \
	    | tee $(ANTENNA_STRICT)/antenna.rpt

# the fill's capacitance, which the sign-off's extraction passes over: each level is
# extracted again with its fill as grounded wires, and timed alone, at the top on the
# partition's views, and flat against the same extraction without fill
FILL_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_CHANNEL := $(CHANNEL)/fill_timing
FILL_TOP := $(TOP)/fill_timing

# $(call fill_spef,DEF,EXTRA LEFS,FOLDER,LEVEL)
fill_spef = DEF=$(1) EXTRA_LEFS="$(2)" SPEF=$(3)/$(4).spef $(OPENROAD) -no_init -exit scripts/fill_parasitics.tcl \
    > $(3)/extract.log 2>&1 || { tail -20 $(3)/extract.log; exit 1; }; \
    $(foreach corner,$(FILL_TIMING_CORNERS),python3 scripts/scale_spef.py $(call spef_scale,$(corner)) \
        $(3)/$(4).spef $(3)/$(4)_$(corner).spef;)

# $(call flat_timing,KIND,CORNER,TOP SPEF,PARTITION SPEF)
flat_timing = ( CORNER=$${corner%%_*} THREADS=$(TOP_THREADS) REPORT=$(FILL_TOP)/flat_$(1)_$(2).rpt \
    TOP_NETLIST=$(TOP)/final/epe_top.v TOP_SPEF=$(3) PARTITION_NETLIST=$(CHANNEL)/final/epe_channel.v \
    PARTITION_SPEF=$(4) $(call layout,scripts/top_flat_timing.tcl,$(FILL_TOP)/flat_$(1)_$(2).log) )

.PHONY: fill-timing
fill-timing: $(CHANNEL_HANDOFF) $(CHANNEL_FINAL_TIMING) $(TOP_FINAL)
	rm -rf $(FILL_CHANNEL) $(FILL_TOP) && mkdir -p $(FILL_CHANNEL) $(FILL_TOP)
	$(call fill_spef,$(CHANNEL)/final/epe_channel.def,,$(FILL_CHANNEL),epe_channel)
	$(call fill_spef,$(TOP)/final/epe_top.def,$(TOP_PARTITION_VIEWS)/epe_channel.lef,$(FILL_TOP),epe_top)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        STAGE_DIR=$(FILL_CHANNEL) STAGE_IN=$(CHANNEL)/final/epe_channel.odb MODE=$$mode CORNER=$$corner \
	            TIMING_SPEF=$(FILL_CHANNEL)/epe_channel_CORNER.spef \
	            $(call layout,flow/channel/timing.tcl,$(FILL_CHANNEL)/$${mode}_$${corner}.log); \
	    done; \
	done
	for corner in slow fast; do \
	    $(TOP_ENV) STAGE_DIR=$(FILL_TOP) STAGE_IN=$(TOP)/final/epe_top.odb CORNER=$$corner \
	        $(call layout,flow/top/final.tcl,$(FILL_TOP)/final_$$corner.log); \
	done
	status=0; \
	for corner in $(FILL_TIMING_CORNERS); do \
	    $(call flat_timing,nofill,$$corner,$(TOP)/final/epe_top_$$corner.spef,$(CHANNEL)/handoff/epe_channel_$$corner.spef) \
	        || status=1; \
	    $(call flat_timing,fill,$$corner,$(FILL_TOP)/epe_top_$$corner.spef,$(FILL_CHANNEL)/epe_channel_$$corner.spef) \
	        || status=1; \
	done; \
	python3 scripts/fill_timing_report.py $(CHANNEL) $(TOP) | tee $(FILL_TOP)/fill_timing.rpt || status=1; \
	exit $$status

# each layer's density in both levels' GDS. the partition holds no TopMetal2, which
# belongs to the top, and the top's figures are those that its sign-off judges
.PHONY: density-report
density-report: $(CHANNEL)/final/epe_channel.gds $(TOP)/final/epe_top.gds
	mkdir -p $(CHANNEL_CHECKS) $(TOP_CHECKS)
	klayout -zz -r scripts/density_report.py -rd gds=$(CHANNEL)/final/epe_channel.gds \
	    -rd report=$(CHANNEL_CHECKS)/density.rpt -rd not_judged=TopMetal2
	klayout -zz -r scripts/density_report.py -rd gds=$(TOP)/final/epe_top.gds -rd report=$(TOP_CHECKS)/density.rpt

# the density report on the partition's placed layout, which has no metal fill yet, and
# the top's Activ budget with the partition's layout before its Activ fill. both must fail
DENSITY_BAD := $(TESTS_OUT)/density_bad

.PHONY: test-density-checks
test-density-checks: channel-activ-budget $(CHANNEL)/final/epe_channel.gds
	rm -rf $(DENSITY_BAD) && mkdir -p $(DENSITY_BAD)
	status=0; \
	klayout -zz -r scripts/density_report.py -rd gds=$(CHANNEL)/activ_budget/epe_channel.placed.gds \
	    -rd report=$(DENSITY_BAD)/density.rpt -rd not_judged=TopMetal2 > $(DENSITY_BAD)/density.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "test-density-checks: the density report passed a layout without metal fill"; exit 1; }; \
	grep -E '^Metal2 .* FAIL$$' $(DENSITY_BAD)/density.rpt \
	    || { echo "test-density-checks: no Metal2 failure in the report"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory top-activ-budget TOP_ACTIV_DIR=$(DENSITY_BAD)/top \
	    TOP_PARTITION_GDS=$(CHANNEL)/final/epe_channel.routed.gds > $(DENSITY_BAD)/activ_budget.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "test-density-checks: the Activ budget passed a partition without Activ fill"; exit 1; }; \
	grep -E '^FAIL: Activ [0-9.]+% against a budget of ' $(DENSITY_BAD)/top/epe_top.gds.fill.rpt \
	    || { echo "test-density-checks: no Activ budget failure in the report"; exit 1; }
