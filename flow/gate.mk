# Gate-level checks of the final netlists: scan shift, reset from X, memory BIST

include tools/gate_sims.mk

BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

GATE := $(BUILD)/gate
GATE_DECODER_NETLIST ?= $(BUILD)/fec_decoder/final/final.v
GATE_TOP_NETLIST ?= $(BUILD)/cinclodes_fec/final/final.v

# Kit cell models, with copies for LVT and SLVT
GATE_CELLS := $(foreach vt,R L SL,$(GATE)/cells/cells_$(vt).v)

$(GATE_CELLS) &: scripts/gate_cells.sh
	scripts/gate_cells.sh $(PLATFORM_DIR) $(GATE)/cells

GATE_DECODER_MODELS := rtl/macros/fakeregfile_128x64.v $(GATE_CELLS)
GATE_TOP_MODELS := rtl/macros/fakeregfile_64x64.v $(GATE_DECODER_MODELS)
GATE_DECODER_FILES := $(GATE_DECODER_NETLIST) $(GATE_DECODER_MODELS)
GATE_TOP_FILES := $(GATE_TOP_NETLIST) $(GATE_DECODER_NETLIST) $(GATE_TOP_MODELS)

# One check: $(1) name, $(2) bench module, $(3) source files, $(4) plusargs.
# It passes only when the simulation ends well and the bench prints its PASS line.
gate_check = mkdir -p $(GATE) && start=$$(date +%s) && \
	if $(call gate_sim,$(2),$(3),$(4),$(GATE)/$(1).log) && grep -q ': PASS' $(GATE)/$(1).log; then \
	  echo "$(1): $$(grep -h ': PASS' $(GATE)/$(1).log) ($$(( $$(date +%s) - start )) s)"; \
	else \
	  grep -v '^ *Time:' $(GATE)/$(1).log | tail -30; \
	  echo "$(1): FAILED, see $(GATE)/$(1).log"; exit 1; \
	fi

# The same check on a bad input, which must end in the bench's FAIL line
gate_check_bad = mkdir -p $(GATE)/bad && \
	if $(call gate_sim,$(2),$(3),$(4),$(GATE)/bad/$(1).log); then \
	  grep -v '^ *Time:' $(GATE)/bad/$(1).log | tail -30; \
	  echo "$(1): passed on a bad input"; exit 1; \
	elif grep -q ': FAIL' $(GATE)/bad/$(1).log; then \
	  grep -v '^ *Time:' $(GATE)/bad/$(1).log | grep -v 'mismatches, 0 unknown' | tail -8; \
	  echo "$(1): failed on a bad input, as it must"; \
	else \
	  tail -30 $(GATE)/bad/$(1).log; echo "$(1): did not run"; exit 1; \
	fi

.PHONY: gate gate-decoder gate-top gate-bad
gate: gate-decoder gate-top

gate-decoder: gate-scan-decoder gate-reset-decoder gate-bist-decoder

gate-top: gate-scan-top gate-reset-top gate-bist-top

# Scan shift
# Chain lengths must add up to the flops of the netlist, blocks included,
# less the synchronizer stages, so a plain flop left off the chains fails.
$(GATE)/fec_decoder.scan_flops: $(GATE_DECODER_NETLIST) scripts/gate_scan_flops.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_scan_flops.py fec_decoder $< > $@.new && mv -f $@.new $@

$(GATE)/cinclodes_fec.scan_flops: $(GATE_TOP_NETLIST) $(GATE_DECODER_NETLIST) scripts/gate_scan_flops.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_scan_flops.py cinclodes_fec $(GATE_TOP_NETLIST) $(GATE_DECODER_NETLIST) > $@.new \
		&& mv -f $@.new $@

GATE_SCAN_DECODER := tests/gate/decoder_scan_shift_tb.v tests/gate/scan_shift_driver.v
GATE_SCAN_TOP := tests/gate/scan_shift_tb.v tests/gate/scan_shift_driver.v

.PHONY: gate-scan-decoder gate-scan-top
gate-scan-decoder: $(GATE_SCAN_DECODER) $(GATE_DECODER_FILES) $(GATE)/fec_decoder.scan_flops
	@$(call gate_check,scan_decoder,decoder_scan_shift_tb,$(GATE_SCAN_DECODER) $(GATE_DECODER_FILES), \
		+scan_flops=$$(cat $(GATE)/fec_decoder.scan_flops))

gate-scan-top: $(GATE_SCAN_TOP) $(GATE_TOP_FILES) $(GATE)/cinclodes_fec.scan_flops
	@$(call gate_check,scan_top,scan_shift_tb,$(GATE_SCAN_TOP) $(GATE_TOP_FILES), \
		+scan_flops=$$(cat $(GATE)/cinclodes_fec.scan_flops))

# Reset from X
.PHONY: gate-reset-decoder gate-reset-top
gate-reset-decoder: tests/gate/decoder_reset_x_tb.v $(GATE_DECODER_FILES)
	@$(call gate_check,reset_decoder,decoder_reset_x_tb,$< $(GATE_DECODER_FILES),)

gate-reset-top: tests/gate/reset_x_tb.v $(GATE_TOP_FILES)
	@$(call gate_check,reset_top,reset_x_tb,$< $(GATE_TOP_FILES),)

# Memory BIST, clean and with a stuck bit in every macro model, and on the
# partition also with enable raised together with mbist_en
GATE_BIST_DECODER := tests/gate/decoder_bist_tb.v tests/gate/bist_driver.v
GATE_BIST_TOP := tests/gate/bist_tb.v tests/gate/bist_driver.v

.PHONY: gate-bist-decoder gate-bist-top
gate-bist-decoder: $(GATE_BIST_DECODER) $(GATE_DECODER_FILES)
	@$(call gate_check,bist_decoder,decoder_bist_tb,$(GATE_BIST_DECODER) $(GATE_DECODER_FILES),)
	@$(call gate_check,bist_decoder_fault,decoder_bist_tb,$(GATE_BIST_DECODER) $(GATE_DECODER_FILES), \
		+ram_fault +expect_fail)
	@$(call gate_check,bist_decoder_enable,decoder_bist_tb,$(GATE_BIST_DECODER) $(GATE_DECODER_FILES), \
		+enable_with_bist)

# The macros of one partition alone must reach mbist_fail through that
# partition's own fail flag.
GATE_ONE_PARTITION := +ram_fault=128 +fault_path=u_decoder2

gate-bist-top: $(GATE_BIST_TOP) $(GATE_TOP_FILES)
	@$(call gate_check,bist_top,bist_tb,$(GATE_BIST_TOP) $(GATE_TOP_FILES),)
	@$(call gate_check,bist_top_fault,bist_tb,$(GATE_BIST_TOP) $(GATE_TOP_FILES),+ram_fault +expect_fail)
	@$(call gate_check,bist_top_one_partition,bist_tb,$(GATE_BIST_TOP) $(GATE_TOP_FILES), \
		$(GATE_ONE_PARTITION) +expect_fail)

# Bad inputs
# Each check is run once on a netlist copy with a fault, or on faulty macros,
# and must fail.
$(GATE)/bad/decoder_skip.v: $(GATE_DECODER_NETLIST) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --skip-scan-flop

$(GATE)/bad/decoder_tie.v: $(GATE_DECODER_NETLIST) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --tie-scan-input

$(GATE)/bad/decoder_no_reset.v: $(GATE_DECODER_NETLIST) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --tie-net rst_n=1

$(GATE)/bad/top_no_reset.v: $(GATE_TOP_NETLIST) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --tie-net core_rst_n=1

.PHONY: gate-bad-scan gate-bad-reset gate-bad-bist
gate-bad: gate-bad-scan gate-bad-reset gate-bad-bist

gate-bad-scan: $(GATE_SCAN_DECODER) $(GATE_DECODER_MODELS) $(GATE)/fec_decoder.scan_flops \
		$(GATE)/bad/decoder_skip.v $(GATE)/bad/decoder_tie.v
	@$(call gate_check_bad,scan_decoder_skip,decoder_scan_shift_tb, \
		$(GATE_SCAN_DECODER) $(GATE)/bad/decoder_skip.v $(GATE_DECODER_MODELS), \
		+scan_flops=$$(cat $(GATE)/fec_decoder.scan_flops))
	@$(call gate_check_bad,scan_decoder_tie,decoder_scan_shift_tb, \
		$(GATE_SCAN_DECODER) $(GATE)/bad/decoder_tie.v $(GATE_DECODER_MODELS), \
		+scan_flops=$$(cat $(GATE)/fec_decoder.scan_flops))

gate-bad-reset: tests/gate/decoder_reset_x_tb.v tests/gate/reset_x_tb.v $(GATE_TOP_FILES) \
		$(GATE)/bad/decoder_no_reset.v $(GATE)/bad/top_no_reset.v
	@$(call gate_check_bad,reset_decoder_no_reset,decoder_reset_x_tb, \
		tests/gate/decoder_reset_x_tb.v $(GATE)/bad/decoder_no_reset.v $(GATE_DECODER_MODELS),)
	@$(call gate_check_bad,reset_top_no_reset,reset_x_tb, \
		tests/gate/reset_x_tb.v $(GATE)/bad/top_no_reset.v $(GATE_DECODER_NETLIST) $(GATE_TOP_MODELS),)

gate-bad-bist: $(GATE_BIST_DECODER) $(GATE_BIST_TOP) $(GATE_TOP_FILES)
	@$(call gate_check_bad,bist_decoder_ram_fault,decoder_bist_tb, \
		$(GATE_BIST_DECODER) $(GATE_DECODER_FILES),+ram_fault)
	@$(call gate_check_bad,bist_top_ram_fault,bist_tb,$(GATE_BIST_TOP) $(GATE_TOP_FILES),+ram_fault)
	@$(call gate_check_bad,bist_top_one_partition,bist_tb,$(GATE_BIST_TOP) $(GATE_TOP_FILES), \
		$(GATE_ONE_PARTITION))
