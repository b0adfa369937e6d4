# the whole sign-off: every level from its sources to GDS, the sign-off command
# on each, and the own checks that it does not make

# the steps of one grade, run for release 1.0 and then, as GRADE:STEP, for each further grade
GRADES := g160
GRADE_STEPS := channel-signoff top-final top-signoff top-signoff-scripts spare-check port-registers eol-report \
    top-antenna-strict abstract-antenna scan-shift-channel scan-shift-top xprop-netlist
SIGNOFF_STEPS := $(GRADE_STEPS) abstract-antenna-bad test-port-registers test-trunk-check test-spare-check xprop-rtl \
    $(foreach grade,$(GRADES),$(addprefix $(grade):,$(GRADE_STEPS)))

.PHONY: top-signoff
top-signoff: top-final
	signoff run -j $(THREADS) signoff/epe_top$(GRADE_SUFFIX).toml --out $(BUILD)/signoff/epe_top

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
# within reach of every cell, fixed and dont_touch, and none on a scan chain. the
# reports are removed first so that a stale one never passes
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

# the kit's density rules on the top's merged layout, which the sign-off's configuration
# leaves out: a copy of it with them on, run on a snapshot of the layout that a rebuild
# does not change under the run
DRC_DENSITY := build/drc_density

.PHONY: top-drc-density
top-drc-density: top-final
	rm -rf $(DRC_DENSITY) && mkdir -p $(DRC_DENSITY)/top $(DRC_DENSITY)/channel
	cp $(TOP)/final/epe_top.gds $(TOP)/final/epe_top.def $(DRC_DENSITY)/top/
	cp build/epe_channel/final/epe_channel.gds $(DRC_DENSITY)/channel/
	sed -e 's|^extra_rules = true|&\ndensity = true|' \
	    -e 's|build/epe_top/final/|$(DRC_DENSITY)/top/|' \
	    -e 's|build/epe_channel/final/epe_channel.gds|$(DRC_DENSITY)/channel/epe_channel.gds|' \
	    signoff/epe_top.toml > $(DRC_DENSITY)/epe_top.toml
	grep -q '^density = true' $(DRC_DENSITY)/epe_top.toml
	signoff run -j $(TOP_THREADS) $(DRC_DENSITY)/epe_top.toml --only drc --out $(DRC_DENSITY)/out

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
