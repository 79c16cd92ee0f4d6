# CI over the steps of CI_STEPS, as one make
# The steps share their prerequisites, so each patched source tree and each
# layout is built once, and independent steps run side by side. A step that
# passes leaves a marker. One whose own recipe or one of whose prerequisites
# failed leaves none and counts as failed, while make -k goes on with the rest.

CI := $(BUILD)/ci
CI_THREADS ?= 8
CI_MARKERS := $(addprefix $(CI)/passed/,$(CI_STEPS))

# Step of each recipe line, for the step times: a prerequisite that several
# steps share counts with the first of them that make takes up. A make
# started by a recipe keeps the step of that recipe.
$(foreach step,$(CI_STEPS),$(eval $(step): export CI_STEP ?= $(step)))

$(CI_MARKERS): $(CI)/passed/%: %
	@mkdir -p $(@D)
	@date +%s.%N > $@
	@echo "=== $* passed"

# Every recipe line runs through scripts/ci_shell, which logs its time.
ifdef CI_LINES
SHELL := $(CURDIR)/scripts/ci_shell
.SHELLFLAGS = --target=$@ -c
export CI_LINES
endif

# Commands that run on several threads take them from the job server through
# JOB_THREADS, so the threads of everything that runs at a time stay within
# CI_THREADS. Detailed routing takes eight, which CI_THREADS must allow.
# The layout steps go first: a bench holds half the threads for a quarter of
# an hour, and each routing stage would wait for it to end. .WAIT only orders
# the steps, so after a failed layout make -k still runs the others.
CI_FIRST := $(filter layout-%,$(CI_STEPS))

.PHONY: ci ci-steps test
ci-steps: $(addprefix $(CI)/passed/,$(CI_FIRST)) .WAIT $(addprefix $(CI)/passed/,$(filter-out $(CI_FIRST),$(CI_STEPS)))

ci:
	@if [ "$(CI_THREADS)" -lt 8 ]; then echo "CI_THREADS is $(CI_THREADS); detailed routing needs 8"; exit 1; fi
	@rm -rf $(CI) && mkdir -p $(CI)
	@date +%s.%N > $(CI)/start
	+@$(MAKE) --no-print-directory -k -j $(CI_THREADS) --jobserver-style=fifo --output-sync=target \
		CI_LINES=$(abspath $(CI))/lines.tsv ci-steps; \
	$(PYTHON) scripts/ci_steps.py $(CI) $(CI_STEPS)

test: ci
