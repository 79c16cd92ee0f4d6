# Bench cases of the top that stay outside the sign-off runs
# Each case fails here without parking a run of the sign-off bench, and is held
# to its row in signoff/pending. The check reuses the bench that bench-top built
# and fails when any source of the design is newer than that build.
# BENCH_CASES_AFTER= runs it on an existing build.
BENCH_CASES_AFTER ?= bench-top
BENCH_CASES_BENCH ?= $(BUILD)/signoff/cinclodes_fec.bench/bench/obj/bench
BENCH_CASES_LOGS ?= $(BUILD)/bench_cases

.PHONY: bench-cases
bench-cases: $(BENCH_CASES_AFTER)
	$(PYTHON) scripts/bench_cases.py --pending signoff/pending --design designs/cinclodes_fec.json \
		--level cinclodes_fec --bench $(BENCH_CASES_BENCH) --logs $(BENCH_CASES_LOGS) \
		--case return_three_lanes "+test=return_ahead +retired_case=0" \
		--case return_four_lanes "+test=return_ahead +retired_case=1"
