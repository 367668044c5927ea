# Murphi models of the miss handling and the tag pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/model/murphi)

MODELS := vaf_messages vaf_tag_pipeline

# mutant name, model, value of MUTATION
MUTANTS := \
	invalidate-drain:vaf_messages:1 \
	error-retry:vaf_messages:2 \
	pending-merge:vaf_messages:3 \
	victim-pending:vaf_messages:4 \
	probe-error:vaf_messages:5 \
	error-wait:vaf_messages:6 \
	match-any:vaf_messages:7 \
	forwarding:vaf_tag_pipeline:1 \
	retire-at-read:vaf_tag_pipeline:2 \
	held-number:vaf_tag_pipeline:3 \
	probe-drain:vaf_tag_pipeline:4 \
	match-priority:vaf_tag_pipeline:5 \
	state-at-read:vaf_tag_pipeline:6

mutant_model = $(word 2,$(subst :, ,$(filter $(1):%,$(MUTANTS))))
mutant_value = $(word 3,$(subst :, ,$(filter $(1):%,$(MUTANTS))))
MUTANT_NAMES := $(foreach m,$(MUTANTS),$(firstword $(subst :, ,$(m))))

.PHONY: all model $(MODELS) mutants $(MUTANT_NAMES:%=mutant-%) tools clean

all model: $(MODELS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

# A run passes only when the verifier exits cleanly and reports a finished
# exploration with no error.
$(MODELS): tools
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log | grep -E '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' || { echo "$@: exploration not finished"; exit 1; }
	@echo "$@: PASS"

# A mutant sets MUTATION in a copy under the build folder and must fail.
$(MUTANT_NAMES:%=mutant-%): mutant-%: tools
	mkdir -p $(BUILD)
	sed 's/^  MUTATION: 0;$$/  MUTATION: $(call mutant_value,$*);/' $(call mutant_model,$*).m > $(BUILD)/mutant-$*.m
	grep -q '^  MUTATION: $(call mutant_value,$*);$$' $(BUILD)/mutant-$*.m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/mutant-$*.c $(BUILD)/mutant-$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/mutant-$* $(BUILD)/mutant-$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/mutant-$* > $(BUILD)/mutant-$*.log 2>&1; \
	status=$$?; \
	grep -m1 -A2 'error trace for the error' $(BUILD)/mutant-$*.log | tail -1; \
	grep -c '^Rule ' $(BUILD)/mutant-$*.log | sed 's/^/rules in the trace: /'; \
	exit $$status

# Every mutant must stop with an error trace, so this target passes only
# when all of them fail.
mutants:
	@for name in $(MUTANT_NAMES); do \
	  if $(MAKE) --no-print-directory mutant-$$name > /dev/null 2>&1; then \
	    echo "mutant-$$name: not detected"; exit 1; \
	  fi; \
	  grep -q 'error(s) found' $(BUILD)/mutant-$$name.log || { echo "mutant-$$name: no error trace"; exit 1; }; \
	  echo "mutant-$$name: detected, $$(grep -m1 -A2 'error trace for the error' $(BUILD)/mutant-$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
