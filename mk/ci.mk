# landing checks: sources, bench and mutants in signoff, the flow through global placement,
# the early constraint check on the placed database and the floorplan rules
CI_OUT = build/ci
SIGNOFF_JOBS ?= 8
CI_STEPS = model-test unit ci-signoff ci-flow ci-early

.PHONY: ci unit ci-signoff ci-early $(addprefix ci-step-,$(CI_STEPS))

unit: unit-decoder unit-reorder unit-ring

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff -j $(SIGNOFF_JOBS)

ci-early: $(BUILD_DIR)/gplace.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/gplace.odb --out $(CI_OUT)/early -j $(SIGNOFF_JOBS)

# every step runs, and the last line counts them
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "ci: failed:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
