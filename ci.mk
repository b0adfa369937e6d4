# continuous integration, as the README gives it

CI_OUT := build/ci
CI_STEPS := tool-check bench-epe_channel bench-epe_top bench-epe_channel_g160 bench-epe_top_g160 \
    ci-channel early \
    check-floorplan test-open-items packet-close test-packet-close

# function checks of each level and grade: lock, design description, bench, coverage and
# mutants
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench-epe_channel bench-epe_top bench-epe_channel_g160 bench-epe_top_g160
bench-epe_channel bench-epe_top bench-epe_channel_g160 bench-epe_top_g160:
	signoff run -j 4 signoff/$(@:bench-%=%).toml --only $(CI_CHECKS) --out $(CI_OUT)/$(@:bench-%=%)

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the design tools come with the machine and cannot be installed by CI
.PHONY: tool-check
tool-check:
	@for tool in signoff $(SYNTH) $(PNR) $(EQUIV) $(SIM) $(OPENROAD) verilator; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done
