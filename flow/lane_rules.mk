# Lane-rule scenarios of the Murphi models, on the RTL
# A separate bench, so that the sign-off bench keeps its twelve runs. Runs that
# fail are listed in signoff/pending under cinclodes_fec/lane_rules/RUN.

LANE_RULES := $(BUILD)/lane_rules
LANE_RULES_RUNS := workload three_lanes line_rate retire skew
LANE_RULES_FILES := tb/cinclodes_fec_tb_code.sv tb/cinclodes_fec_lane_rules_tb.sv \
	$(sort $(wildcard rtl/common/*.v rtl/macros/*.v rtl/partition/*.v rtl/top/*.v tb/models/*.v))

$(LANE_RULES)/obj/bench: $(LANE_RULES_FILES)
	@mkdir -p $(LANE_RULES)
	verilator --binary --timing -Wno-fatal -j 4 --top-module cinclodes_fec_lane_rules_tb \
		-Mdir $(LANE_RULES)/obj -o bench $(LANE_RULES_FILES) > $(LANE_RULES)/build.log 2>&1 \
		|| { tail -30 $(LANE_RULES)/build.log; exit 1; }

# Each run passes on its BENCH PASS line, or when signoff/pending lists it.
.PHONY: lane-rules
lane-rules: $(LANE_RULES)/obj/bench
	@failed=0; \
	for run in $(LANE_RULES_RUNS); do \
	  timeout 300 $(LANE_RULES)/obj/bench +test=$$run +period_ns=0.709 > $(LANE_RULES)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(LANE_RULES)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "lane rules: $$run passed"; \
	  elif grep -q "^cinclodes_fec/lane_rules/$$run[[:space:]]" signoff/pending; then \
	    echo "lane rules: $$run failed, listed in signoff/pending"; \
	    grep -m 3 -i "error\|fail" $(LANE_RULES)/$$run.log; \
	  else \
	    echo "lane rules: $$run failed"; tail -5 $(LANE_RULES)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
