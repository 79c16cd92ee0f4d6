# Idle and two-lane power against full load, from the final netlists

# The simulation builds with Verilator, or with a command that takes its options.
VERILATE ?= verilator
POWER_JOBS ?= 4
POWER_DIR := $(BUILD)/power
POWER_SCRIPTS := scripts/power_ratios.py scripts/power_report.tcl scripts/power_harness.cpp \
	scripts/power_sequential_cells.v

# Top layout folder and testbench folder of the measurement
POWER_TOP_LAYOUT ?= $(TOP_LAYOUT)
POWER_BENCH ?= tb

.PHONY: power-ratios power-ratios-bad
power-ratios: $(DECODER_LAYOUT)/final/final.def $(POWER_TOP_LAYOUT)/final/final.def $(DECODER_VIEWS) \
		$(POWER_SCRIPTS)
	$(PYTHON) scripts/power_ratios.py --out $(POWER_DIR) --jobs $(POWER_JOBS) --verilate '$(VERILATE)' \
		--layout cinclodes_fec=$(POWER_TOP_LAYOUT) --bench $(POWER_BENCH)

# The check must fail on each made-up report set in tests/cases/power_*.
power-ratios-bad:
	@mkdir -p $(POWER_DIR)
	@for case in tests/cases/power_*/; do \
	  if $(PYTHON) scripts/power_ratios.py --check $$case > $(POWER_DIR)/bad.log 2>&1; then \
	    cat $(POWER_DIR)/bad.log; echo "power ratios: passed $$case"; exit 1; \
	  else \
	    grep FAIL $(POWER_DIR)/bad.log; \
	    echo "power ratios: failed on $$case, as it must"; \
	  fi; \
	done
