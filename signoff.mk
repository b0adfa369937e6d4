# the whole sign-off: every level from its sources to GDS, the sign-off command
# on each, and the own checks that it does not make

SIGNOFF_STEPS := channel-signoff top-final top-signoff top-signoff-scripts eol-report \
    scan-shift-channel scan-shift-top xprop-rtl xprop-netlist

.PHONY: top-signoff
top-signoff: top-final
	signoff run -j $(THREADS) signoff/epe_top.toml --out build/signoff/epe_top

.PHONY: signoff
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the end-of-life timing of both levels as the sign-off read it
.PHONY: eol-report
eol-report:
	python3 scripts/eol_report.py build/signoff/epe_channel build/signoff/epe_top | tee build/signoff/eol_report.txt
