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

# trigger_meet must fail on a copy of the RTL in which the load wins: the event that starts in the load's
# cycle takes the loaded number and the event after it the loaded number plus one.
BENCH_LOAD_WINS_DIR := $(BENCH_DIR)/load_wins
LOAD_WINS_MESSAGE := outside 4 to 5

.PHONY: bench-load-wins

bench-load-wins: $(BENCH_FILES) $(wildcard tests/cases/trigger_meet/*)
	rm -rf $(BENCH_LOAD_WINS_DIR)
	@mkdir -p $(BENCH_LOAD_WINS_DIR)
	perl -p -e '$$edits += s/(trigger_next <= trigger_value);/$$1 + 16'\''(new_event);/;' \
	  -e '$$edits += s/(queue_trigger\[queue_write\] <= )trigger_next;/$${1}trigger_load ? trigger_value : trigger_next;/;' \
	  -e 'END { exit($$edits == 2 ? 0 : 1) }' rtl/event_builder.sv > $(BENCH_LOAD_WINS_DIR)/event_builder.sv \
	  || { echo "the load-wins edit no longer matches rtl/event_builder.sv"; exit 1; }
	sed 's|^rtl/event_builder.sv$$|$(BENCH_LOAD_WINS_DIR)/event_builder.sv|' tb/bench.f > $(BENCH_LOAD_WINS_DIR)/bench.f
	grep -qx '$(BENCH_LOAD_WINS_DIR)/event_builder.sv' $(BENCH_LOAD_WINS_DIR)/bench.f \
	  || { echo "tb/bench.f does not list rtl/event_builder.sv"; exit 1; }
	$(call simulate,concentrator_tb,-f $(BENCH_LOAD_WINS_DIR)/bench.f,,$(BENCH_LOAD_WINS_DIR)/trigger_meet.log,+test=trigger_meet) \
	  < /dev/null; true
	@verdict=$$($(call bench_verdict,$(BENCH_LOAD_WINS_DIR)/trigger_meet.log)); \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "load_wins: the bench did not fail ($$verdict)"; exit 1;; esac
	@grep -qF '$(LOAD_WINS_MESSAGE)' $(BENCH_LOAD_WINS_DIR)/trigger_meet.log \
	  || { echo "load_wins: no '$(LOAD_WINS_MESSAGE)'"; grep 'ERROR' $(BENCH_LOAD_WINS_DIR)/trigger_meet.log | head -5; exit 1; }
	@grep 'ERROR\|met the start\|^BENCH' $(BENCH_LOAD_WINS_DIR)/trigger_meet.log

# Every hand-made mutant of the OVERFLOW logic must end its runs in BENCH FAIL, except those listed with the
# reason why no run can reach them, which must still pass.
BENCH_FLAG_MUTANTS_DIR := $(BENCH_DIR)/flag_mutants

.PHONY: bench-flag-mutants

bench-flag-mutants: $(BENCH_FILES) tests/bench/flag_mutants.py $(wildcard tests/cases/overflow/*)
	rm -rf $(BENCH_FLAG_MUTANTS_DIR)
	python3 tests/bench/flag_mutants.py $(BENCH_FLAG_MUTANTS_DIR)
	@caught=0; while IFS='|' read -r name runs survivor assertion; do \
	  log=$(BENCH_FLAG_MUTANTS_DIR)/$$name/run.log; \
	  $(call simulate,concentrator_tb,-f $(BENCH_FLAG_MUTANTS_DIR)/$$name/bench.f,,$$log,+test=$$runs) < /dev/null; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  if [ -n "$$assertion" ]; then \
	    grep -q "ProcAssertFail" $$log && grep -q "Scope: .*\.$$assertion$$" $$log \
	      || { echo "$$name: the assertion $$assertion did not fire ($$verdict)"; exit 1; }; \
	    echo "$$name ($$runs): $$assertion fired, $$(grep -c "Scope: .*\.$$assertion$$" $$log) times"; \
	    caught=$$((caught + 1)); continue; \
	  fi; \
	  if [ -n "$$survivor" ]; then \
	    [ "$$verdict" = "BENCH PASS" ] || { echo "$$name: listed as a survivor but ended in '$$verdict'"; exit 1; }; \
	    echo "$$name ($$runs): survives, $$survivor"; continue; \
	  fi; \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "$$name: the bench did not fail ($$verdict)"; exit 1;; esac; \
	  echo "$$name ($$runs): $$(grep -m1 ' ERROR ' $$log)"; caught=$$((caught + 1)); \
	done < $(BENCH_FLAG_MUTANTS_DIR)/mutants.txt; \
	echo "bench-flag-mutants: $$caught mutants failed as they should"

# Each fault run must end in BENCH FAIL, with the message of the check it targets, on the RTL of the last
# commit before its fault was mended: 69e388e for the runs of release 1.4, f1f4d74 for enable_clear.
BENCH_FAULTS_DIR := $(BENCH_DIR)/faults
BENCH_FAULTS_COMMIT := 69e388e57cc55b0fd92585df2f26fed0255cb654
BENCH_CLEAR_COMMIT := f1f4d74fec02a4a962ed95390b5b825739dee1f7
BENCH_FAULTS := '$(BENCH_FAULTS_COMMIT)|enable_meet|is in the mask with a missing status' \
  '$(BENCH_FAULTS_COMMIT)|stale_drain|expected inactive and drained' \
  '$(BENCH_FAULTS_COMMIT)|absent_rejoin|missing from event Y' \
  '$(BENCH_FAULTS_COMMIT)|reset_access|over a command reset, with' \
  '$(BENCH_CLEAR_COMMIT)|enable_clear|was not sent whole'

.PHONY: bench-faults

bench-faults: $(BENCH_FILES)
	rm -rf $(BENCH_FAULTS_DIR)
	@printf '%s\n' $(BENCH_FAULTS) | while IFS='|' read -r commit run message; do \
	  dir=$(BENCH_FAULTS_DIR)/$$commit; \
	  if [ ! -d $$dir ]; then \
	    mkdir -p $$dir && git archive $$commit rtl | tar -x -C $$dir \
	      && sed "s|^rtl/|$$dir/rtl/|" tb/bench.f > $$dir/bench.f || exit 1; \
	  fi; \
	  log=$$dir/$$run.log; \
	  $(call simulate,concentrator_tb,-f $$dir/bench.f,,$$log,+test=$$run) < /dev/null; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) echo "$$run: the bench did not fail ($$verdict)"; exit 1;; esac; \
	  grep -qF "$$message" $$log || { echo "$$run: no '$$message'"; grep 'ERROR' $$log | head -5; exit 1; }; \
	  echo "$$run: $$(grep -m1 -F "$$message" $$log)"; \
	done
