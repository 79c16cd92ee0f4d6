# The project's own checks on the ECO top
# Each ECO target runs the release-1.0 rule again on the ECO level's layout,
# netlist and sign-off run, and writes into folders of its own under
# ECO_CHECKS. The partition is the release-1.0 one. This file reads the
# variables of flow/flow.mk and flow/gate.mk, so it is included after them.

ECO_LAYOUT ?= $(BUILD)/cinclodes_fec_eco
ECO_STAGE ?= eco
ECO_SETUP ?= flow/cinclodes_fec_eco/setup.tcl
ECO_FILE ?= eco/cinclodes_fec.eco
ECO_SIGNOFF_CONFIG ?= signoff/cinclodes_fec_eco.toml
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/cinclodes_fec_eco
ECO_SOURCES ?= eco-sources
ECO_FROZEN ?= $(BUILD)/eco/frozen.toml
ECO_BENCH ?= $(BUILD)/eco/src/tb
ECO_CHECKS ?= $(BUILD)/eco_checks

ECO_NETLIST := $(ECO_LAYOUT)/final/final.v
ECO_DEF := $(ECO_LAYOUT)/final/final.def
SUBMAKE := $(MAKE) --no-print-directory

# Each target below that starts a make names the layouts and netlists that
# it reads, so they are built here, and gives it a gate folder of its own,
# since such makes run side by side in CI.
ECO_GATE := $(ECO_CHECKS)/gate
ECO_GATE_INPUTS := $(ECO_NETLIST) $(GATE_DECODER_NETLIST)

.PHONY: flat-timing-eco gate-top-eco gate-bad-eco power-ratios-eco slack-check-eco vt-share-eco \
	check-final-eco check-layout-eco early-eco scan-chains-eco scan-chains-eco-bad \
	scan-plain-flop-bad scan-plain-flop-bad-eco

# Flat timing on the ECO's sign-off run and the partition's
flat-timing-eco:
	@$(SUBMAKE) flat-timing FLAT=$(ECO_CHECKS)/flat FLAT_TOP_DIR=$(ECO_SIGNOFF_DIR)

# Scan shift, reset from X and memory BIST on the ECO netlist
gate-top-eco: $(ECO_GATE_INPUTS)
	@$(SUBMAKE) gate-top GATE=$(ECO_GATE) GATE_TOP_NETLIST=$(ECO_NETLIST)

gate-bad-eco: $(ECO_GATE_INPUTS) $(ECO_FILE)
	@$(SUBMAKE) gate-bad scan-plain-flop-bad-gate GATE=$(ECO_CHECKS)/gate_bad GATE_TOP_NETLIST=$(ECO_NETLIST) \
		PLAIN_FLOP_ECO_FILE=$(ECO_FILE)

# Power ratios of the ECO netlist and its own parasitics, on the patched bench
power-ratios-eco: $(ECO_SOURCES)
	@$(SUBMAKE) power-ratios POWER_DIR=$(ECO_CHECKS)/power POWER_TOP_LAYOUT=$(ECO_LAYOUT) POWER_BENCH=$(ECO_BENCH)

# Slack and layout figures of the ECO level's last stage, with the partition's
slack-check-eco: $(DECODER_LAYOUT)/final/final.def $(ECO_DEF)
	$(PYTHON) scripts/check_slack.py --pending signoff/pending \
		fec_decoder=$(DECODER_LAYOUT)/reports/$(DECODER_LAST_STAGE)/checks.txt \
		cinclodes_fec_eco=$(ECO_LAYOUT)/reports/final/checks.txt

vt-share-eco: $(DECODER_LAYOUT)/final/final.def $(ECO_DEF)
	@mkdir -p $(ECO_CHECKS)
	@$(SUBMAKE) vt-share VT_SHARE_TOP_DEF=$(ECO_DEF) VT_SHARE_FIGURES=$(ECO_CHECKS)/fec_decoder_vt_share.txt

check-final-eco: $(ECO_DEF)
	@$(SUBMAKE) check-final CHECK_FINAL_DEF=$(ECO_DEF) CHECK_FINAL_SETUP=$(ECO_SETUP)

# Floorplan, scan and SLVT targets on the ECO stage's layout, before filler
check-layout-eco: $(ECO_LAYOUT)/$(ECO_STAGE).odb
	CHECK_LEVEL=cinclodes_fec CHECK_SETUP=$(ECO_SETUP) CHECK_DEF=$(ECO_LAYOUT)/$(ECO_STAGE).def \
		$(CHECK_VIEWER) flow/checks/floorplan.tcl
	CHECK_LEVEL=cinclodes_fec CHECK_DEF=$(ECO_LAYOUT)/$(ECO_STAGE).def $(CHECK_VIEWER) flow/checks/vt_share.tcl

# The configuration reads the patched sources and the frozen table.
early-eco: $(ECO_LAYOUT)/$(ECO_STAGE).odb $(ECO_SOURCES) $(ECO_FROZEN)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(ECO_LAYOUT)/$(ECO_STAGE).def -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/cinclodes_fec_eco.early

# Scan chains of the ECO top against the release-1.0 top
# Both tops are shifted, and every chain must have grown by exactly the ECO
# flops that the netlist walk puts on it, less those the ECO removed.
ECO_BASE_GATE := $(ECO_CHECKS)/gate_1.0
ECO_CHAINS_GATE := $(ECO_CHECKS)/gate_chains
SCAN_GROWTH = $(PYTHON) scripts/scan_chain_growth.py --base-netlist $(TOP_LAYOUT)/final/final.v \
	--eco-netlist $(ECO_NETLIST)

.PHONY: scan-shift-eco
scan-shift-eco: $(TOP_LAYOUT)/final/final.v $(ECO_GATE_INPUTS)
	@$(SUBMAKE) gate-scan-top GATE=$(ECO_BASE_GATE) GATE_TOP_NETLIST=$(TOP_LAYOUT)/final/final.v
	@$(SUBMAKE) gate-scan-top GATE=$(ECO_CHAINS_GATE) GATE_TOP_NETLIST=$(ECO_NETLIST)

scan-chains-eco: scan-shift-eco $(ECO_FILE) scripts/scan_chain_growth.py
	@$(SCAN_GROWTH) --base-log $(ECO_BASE_GATE)/scan_top.log --eco-log $(ECO_CHAINS_GATE)/scan_top.log \
		--eco-file $(ECO_FILE) > $(ECO_CHECKS)/scan_chains.txt; result=$$?; \
	cat $(ECO_CHECKS)/scan_chains.txt; exit $$result

# The growth check must fail on an ECO file with one new flop too many, on a
# 1.0 log whose last chain is one flop shorter, and on a missing log.
SCAN_GROWTH_BAD := $(ECO_CHECKS)/bad/scan_chains

scan-chains-eco-bad: scan-shift-eco $(ECO_FILE) scripts/scan_chain_growth.py
	@mkdir -p $(SCAN_GROWTH_BAD)
	@{ cat $(ECO_FILE); echo "# new flop eco_unplaced_flop clock core_clk"; } > $(SCAN_GROWTH_BAD)/extra_flop.eco
	@awk '$$1 == "chain" && $$2 == "20:" { $$3 = $$3 - 1 } { print }' $(ECO_BASE_GATE)/scan_top.log \
		> $(SCAN_GROWTH_BAD)/short_chain.log
	@for case in extra_flop short_chain absent_log; do \
	  base=$(ECO_BASE_GATE)/scan_top.log; eco=$(ECO_FILE); \
	  case $$case in \
	    extra_flop) eco=$(SCAN_GROWTH_BAD)/extra_flop.eco ;; \
	    short_chain) base=$(SCAN_GROWTH_BAD)/short_chain.log ;; \
	    absent_log) base=$(SCAN_GROWTH_BAD)/absent.log ;; \
	  esac; \
	  if $(SCAN_GROWTH) --base-log $$base --eco-log $(ECO_CHAINS_GATE)/scan_top.log --eco-file $$eco \
	      > $(SCAN_GROWTH_BAD)/$$case.out 2>&1; then \
	    cat $(SCAN_GROWTH_BAD)/$$case.out; echo "scan chains: passed $$case"; exit 1; \
	  else \
	    grep FAIL $(SCAN_GROWTH_BAD)/$$case.out; echo "scan chains: failed on $$case, as it must"; \
	  fi; \
	done

# Plain flops
# A copy of the top with one flop taken out of its chain and swapped for the
# plain flop of the same drive and Vt, as an ECO flop left unstitched would
# be, and on the ECO top one of the ECO's own flops where one lies between two
# scan flops. Its chains still hold every scan flop, so only the plain-flop
# rule of each check can fail it.
PLAIN_FLOP_BAD := $(GATE)/bad
PLAIN_FLOP_LAYOUT ?= $(BUILD)/plain_flop
PLAIN_FLOP_ECO_FILE ?=

$(PLAIN_FLOP_BAD)/top_plain_flop.v: $(GATE_TOP_NETLIST) $(PLAIN_FLOP_ECO_FILE) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --plain-flop $(if $(PLAIN_FLOP_ECO_FILE),--eco-file $(PLAIN_FLOP_ECO_FILE))

$(PLAIN_FLOP_BAD)/top_plain_flop.scan_flops: $(PLAIN_FLOP_BAD)/top_plain_flop.v $(GATE_DECODER_NETLIST) \
		scripts/gate_scan_flops.py
	$(PYTHON) scripts/gate_scan_flops.py cinclodes_fec $< $(GATE_DECODER_NETLIST) > $@.new && mv -f $@.new $@

$(PLAIN_FLOP_LAYOUT)/top_plain_flop.def: $(CHECK_FINAL_DEF) $(PLAIN_FLOP_ECO_FILE) scripts/layout_plain_flop.tcl
	@mkdir -p $(@D)
	BREAK_DEF=$< BREAK_OUT=$@ BREAK_ECO_FILE=$(PLAIN_FLOP_ECO_FILE) $(CHECK_VIEWER) scripts/layout_plain_flop.tcl \
		> $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

.PHONY: scan-plain-flop-bad-gate scan-plain-flop-bad-layout
scan-plain-flop-bad: scan-plain-flop-bad-gate scan-plain-flop-bad-layout

scan-plain-flop-bad-gate: $(GATE_SCAN_TOP) $(GATE_TOP_MODELS) $(PLAIN_FLOP_BAD)/top_plain_flop.scan_flops
	@$(call gate_check_bad,scan_top_plain_flop,scan_shift_tb, \
		$(GATE_SCAN_TOP) $(PLAIN_FLOP_BAD)/top_plain_flop.v $(GATE_DECODER_NETLIST) $(GATE_TOP_MODELS), \
		+scan_flops=$$(cat $(PLAIN_FLOP_BAD)/top_plain_flop.scan_flops))

scan-plain-flop-bad-layout: $(PLAIN_FLOP_LAYOUT)/top_plain_flop.def
	@log=$(PLAIN_FLOP_LAYOUT)/check.log; \
	if CHECK_STAGE=final CHECK_LEVEL=cinclodes_fec CHECK_DEF=$< \
	    $(if $(CHECK_FINAL_SETUP),CHECK_SETUP=$(CHECK_FINAL_SETUP)) $(CHECK_VIEWER) flow/checks/floorplan.tcl \
	    > $$log 2>&1; then \
	  cat $$log; echo "floorplan check: passed a plain flop"; exit 1; \
	fi; \
	grep '^FAIL\|^pass scan:' $$log; \
	grep -q '^FAIL plain flops' $$log || { echo "floorplan check: did not fail on the plain flop"; exit 1; }; \
	echo "floorplan check: failed on the plain flop, as it must"

scan-plain-flop-bad-eco: $(ECO_GATE_INPUTS) $(ECO_DEF) $(ECO_FILE)
	@$(SUBMAKE) scan-plain-flop-bad GATE=$(ECO_CHECKS)/gate_plain_flop GATE_TOP_NETLIST=$(ECO_NETLIST) \
		CHECK_FINAL_DEF=$(ECO_DEF) CHECK_FINAL_SETUP=$(ECO_SETUP) PLAIN_FLOP_LAYOUT=$(ECO_CHECKS)/plain_flop \
		PLAIN_FLOP_ECO_FILE=$(ECO_FILE)

# Steps for the whole sign-off and for CI
ECO_SIGNOFF_STEPS := flat-timing-eco gate-top-eco power-ratios-eco slack-check-eco vt-share-eco check-final-eco \
	scan-chains-eco
ECO_CI_STEPS := check-layout-eco early-eco scan-plain-flop-bad scan-plain-flop-bad-eco gate-bad-eco \
	scan-chains-eco scan-chains-eco-bad
