BENCH_DIR := build/bench
BENCH_FILES := tb/bench.f tb/concentrator_tb.sv $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard rtl/*.sv))
BENCH_BROKEN_DIR := $(BENCH_DIR)/broken
BENCH_CASES ?= tests/cases/

.PHONY: bench-saturation bench-broken

# The last verdict line of a bench log, which must be the only one.
bench_verdict = grep '^BENCH' $(1) | tail -1

# saturation in the four-state simulator, since it is too slow for the sign-off list
bench-saturation: $(BENCH_FILES) $(wildcard tests/cases/saturation/*)
	@mkdir -p $(BENCH_DIR)
	$(call simulate,concentrator_tb,-f tb/bench.f,,$(BENCH_DIR)/saturation.log,+test=saturation +cases=$(BENCH_CASES)) \
	  || { tail -20 $(BENCH_DIR)/saturation.log; exit 1; }
	@grep 'saturation:' $(BENCH_DIR)/saturation.log
	@test "$$($(call bench_verdict,$(BENCH_DIR)/saturation.log))" = "BENCH PASS" \
	  || { grep 'ERROR\|^BENCH' $(BENCH_DIR)/saturation.log | tail -20; exit 1; }
	@$(call bench_verdict,$(BENCH_DIR)/saturation.log)

# Every damaged copy of a case must end its run in BENCH FAIL, with the message of the check it targets.
bench-broken: $(BENCH_FILES) tests/bench/damage_cases.py
	rm -rf $(BENCH_BROKEN_DIR)
	python3 tests/bench/damage_cases.py $(BENCH_BROKEN_DIR)
	@while IFS='|' read -r name test message; do \
	  log=$(BENCH_BROKEN_DIR)/$$name.log; \
	  $(call simulate,concentrator_tb,-f tb/bench.f,,$$log,+test=$$test +cases=$(BENCH_BROKEN_DIR)/$$name/) < /dev/null; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "$$name: the bench did not fail ($$verdict)"; exit 1;; esac; \
	  grep -qF "$$message" $$log || { echo "$$name: no '$$message'"; grep 'ERROR' $$log | head -5; exit 1; }; \
	  echo "$$name ($$test): $$(grep -m1 -F "$$message" $$log)"; \
	done < $(BENCH_BROKEN_DIR)/damages.txt
	@echo "bench-broken: $$(wc -l < $(BENCH_BROKEN_DIR)/damages.txt) damaged cases failed as they should"
