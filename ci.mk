# checks run on every landing, in order; each step is counted, none stops the rest
CI_OUT = $(BUILD)/ci
CI_STEPS = pytest unit-retry-buffer unit-retry-choice unit-link unit-top bench lock signoff-link signoff-top flow early-link early-top floorplan pins

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "   passed"; tail -3 $(CI_OUT)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); echo "   FAILED"; tail -40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	TB_OUT=$(CI_OUT)/tb bash tb/run.sh

ci-pytest:
	python3 -m pytest -q tests/model tests/checks tests/scripts

ci-unit-retry-buffer:
	bash tests/retry_buffer/run.sh

ci-unit-retry-choice:
	TEST_OUT=$(CI_OUT)/retry_choice bash tests/retry_choice/run.sh

ci-unit-link:
	bash tests/link_unit/run.sh

ci-unit-top:
	bash tests/top_unit/run.sh

ci-lock:
	signoff lock

ci-signoff-link:
	signoff run signoff/d2d_link.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/signoff-d2d_link

ci-signoff-top:
	signoff run signoff/d2d_top.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/signoff-d2d_top

ci-early-link: d2d_link-place
	signoff run signoff/d2d_link.toml -D build=$(BUILD) --early $(BUILD)/d2d_link/3_place/d2d_link.def -j $(NUM_THREADS) --out $(CI_OUT)/early-d2d_link

# the top is judged on its synthesized netlist, so CI needs no routed partition
ci-early-top: d2d_top-synth
	signoff run signoff/d2d_top.toml -D build=$(BUILD) --early $(BUILD)/d2d_top/1_synth/d2d_top.v -j $(NUM_THREADS) --out $(CI_OUT)/early-d2d_top

ci-floorplan: d2d_link-place
	python3 scripts/check_floorplan.py

.PHONY: ci $(addprefix ci-,$(filter-out flow,$(CI_STEPS)))
