# The project's own checks on the ECO tops
# Each ECO target runs the release-1.0 rule again on the ECO level's layout,
# netlist and sign-off run, and writes into folders of its own under the
# release's check folder. The partition is the release-1.0 one. This file
# reads the variables of flow/flow.mk, flow/gate.mk and eco/eco.mk, so it is
# included after them.

SUBMAKE := $(MAKE) --no-print-directory

# Release 1.1 against the 1.0 top, release 1.2 against the 1.1 top
ECO_CHECKS := $(BUILD)/eco_checks
ECO_BASE_NAME := 1.0
ECO_BASE_FINAL := $(TOP_LAYOUT)/final

ECO2_CHECKS := $(BUILD)/eco2_checks
ECO2_BASE_NAME := 1.1
ECO2_BASE_FINAL := $(ECO_LAYOUT)/final

# Rules of one release: $(1) variable prefix (ECO), $(2) target suffix (eco),
# $(3) target that writes its patched sources.
define eco_checks
$(1)_SETUP := flow/$$($(1)_LEVEL)/setup.tcl

# Each target below that starts a make names the layouts and netlists that
# it reads, so they are built here, and gives it a gate folder of its own,
# since such makes run side by side in CI.
$(1)_GATE := $$($(1)_CHECKS)/gate
$(1)_GATE_INPUTS := $$($(1)_FINAL_NETLIST) $$(GATE_DECODER_NETLIST)
$(1)_BASE_GATE := $$($(1)_CHECKS)/gate_$$($(1)_BASE_NAME)
$(1)_CHAINS_GATE := $$($(1)_CHECKS)/gate_chains

.PHONY: flat-timing-$(2) gate-top-$(2) gate-bad-$(2) power-ratios-$(2) slack-check-$(2) vt-share-$(2) \
	check-final-$(2) check-layout-$(2) early-$(2) scan-shift-$(2) scan-chains-$(2) scan-chains-$(2)-bad \
	scan-plain-flop-bad-$(2)

# Flat timing on the ECO's sign-off run and the partition's
flat-timing-$(2):
	@$$(SUBMAKE) flat-timing FLAT=$$($(1)_CHECKS)/flat FLAT_TOP_DIR=$$($(1)_SIGNOFF_DIR)

# Scan shift, reset from X and memory BIST on the ECO netlist
gate-top-$(2): $$($(1)_GATE_INPUTS)
	@$$(SUBMAKE) gate-top GATE=$$($(1)_GATE) GATE_TOP_NETLIST=$$($(1)_FINAL_NETLIST)

gate-bad-$(2): $$($(1)_GATE_INPUTS) $$($(1)_FILE)
	@$$(SUBMAKE) gate-bad scan-plain-flop-bad-gate GATE=$$($(1)_CHECKS)/gate_bad \
		GATE_TOP_NETLIST=$$($(1)_FINAL_NETLIST) \
		PLAIN_FLOP_ECO_FILE=$$($(1)_FILE)

# Power ratios of the ECO netlist and its own parasitics, on the patched bench
power-ratios-$(2): $(3)
	@$$(SUBMAKE) power-ratios POWER_DIR=$$($(1)_CHECKS)/power POWER_TOP_LAYOUT=$$($(1)_LAYOUT) \
		POWER_BENCH=$$($(1)_SRC)/tb

# Slack and layout figures of the ECO level's last stage, with the partition's
slack-check-$(2): $$(DECODER_LAYOUT)/final/final.def $$($(1)_FINAL_DEF)
	$$(PYTHON) scripts/check_slack.py --pending signoff/pending \
		fec_decoder=$$(DECODER_LAYOUT)/reports/$$(DECODER_LAST_STAGE)/checks.txt \
		$$($(1)_LEVEL)=$$($(1)_LAYOUT)/reports/final/checks.txt

vt-share-$(2): $$(DECODER_LAYOUT)/final/final.def $$($(1)_FINAL_DEF)
	@mkdir -p $$($(1)_CHECKS)
	@$$(SUBMAKE) vt-share VT_SHARE_TOP_DEF=$$($(1)_FINAL_DEF) VT_SHARE_FIGURES=$$($(1)_CHECKS)/fec_decoder_vt_share.txt

check-final-$(2): $$($(1)_FINAL_DEF)
	@$$(SUBMAKE) check-final CHECK_FINAL_DEF=$$($(1)_FINAL_DEF) CHECK_FINAL_SETUP=$$($(1)_SETUP)

# Floorplan, scan and SLVT targets on the ECO stage's layout, before filler
check-layout-$(2): $$($(1)_LAYOUT)/eco.odb
	CHECK_LEVEL=cinclodes_fec CHECK_SETUP=$$($(1)_SETUP) CHECK_DEF=$$($(1)_LAYOUT)/eco.def \
		$$(CHECK_VIEWER) flow/checks/floorplan.tcl
	CHECK_LEVEL=cinclodes_fec CHECK_DEF=$$($(1)_LAYOUT)/eco.def $$(CHECK_VIEWER) flow/checks/vt_share.tcl

# The configuration reads the patched sources and the frozen table.
early-$(2): $$($(1)_LAYOUT)/eco.odb $(3) $$($(1)_FROZEN)
	$$(SIGNOFF) run $$($(1)_SIGNOFF_CONFIG) --early $$($(1)_LAYOUT)/eco.def -j $$(SIGNOFF_JOBS) \
		--out $$($(1)_SIGNOFF_DIR).early

# Scan chains of the ECO top against the top that it changed
# Both tops are shifted, and every chain must have grown by exactly the ECO
# flops that the netlist walk puts on it, less those the ECO removed.
$(1)_SCAN_CHAINS := SCAN_BASE_NAME=$$($(1)_BASE_NAME) SCAN_BASE_NETLIST=$$($(1)_BASE_FINAL)/final.v \
	SCAN_BASE_GATE=$$($(1)_BASE_GATE) SCAN_ECO_NETLIST=$$($(1)_FINAL_NETLIST) SCAN_ECO_GATE=$$($(1)_CHAINS_GATE) \
	SCAN_ECO_FILE=$$($(1)_FILE) SCAN_CHECKS=$$($(1)_CHECKS)

scan-shift-$(2): $$($(1)_BASE_FINAL)/final.v $$($(1)_GATE_INPUTS)
	@$$(SUBMAKE) scan-shift-both $$($(1)_SCAN_CHAINS)

scan-chains-$(2): scan-shift-$(2) $$($(1)_FILE)
	@$$(SUBMAKE) scan-chains $$($(1)_SCAN_CHAINS)

scan-chains-$(2)-bad: scan-shift-$(2) $$($(1)_FILE)
	@$$(SUBMAKE) scan-chains-bad $$($(1)_SCAN_CHAINS)

scan-plain-flop-bad-$(2): $$($(1)_GATE_INPUTS) $$($(1)_FINAL_DEF) $$($(1)_FILE)
	@$$(SUBMAKE) scan-plain-flop-bad GATE=$$($(1)_CHECKS)/gate_plain_flop GATE_TOP_NETLIST=$$($(1)_FINAL_NETLIST) \
		CHECK_FINAL_DEF=$$($(1)_FINAL_DEF) CHECK_FINAL_SETUP=$$($(1)_SETUP) \
		PLAIN_FLOP_LAYOUT=$$($(1)_CHECKS)/plain_flop PLAIN_FLOP_ECO_FILE=$$($(1)_FILE)

# Steps for the whole sign-off and for CI
$(1)_SIGNOFF_CHECKS := flat-timing-$(2) gate-decoder gate-top-$(2) power-ratios-$(2) power-ratios-bad \
	scan-chains-$(2) slack-check-$(2) vt-share-$(2) check-final-$(2)
$(1)_CI_STEPS := check-layout-$(2) early-$(2) scan-plain-flop-bad-$(2) gate-bad-$(2) scan-chains-$(2) \
	scan-chains-$(2)-bad
endef

$(eval $(call eco_checks,ECO,eco,eco-sources))
$(eval $(call eco_checks,ECO2,eco2,eco2-sources))

# Scan chain growth
# SCAN_BASE_NETLIST and SCAN_BASE_GATE are the final netlist and shift folder
# of the top that the ECO changed (release SCAN_BASE_NAME), SCAN_ECO_* those of
# the ECO top and its ECO file.
SCAN_GROWTH = $(PYTHON) scripts/scan_chain_growth.py --base-name $(SCAN_BASE_NAME) \
	--base-netlist $(SCAN_BASE_NETLIST) --eco-netlist $(SCAN_ECO_NETLIST)

.PHONY: scan-shift-both scan-chains scan-chains-bad
scan-shift-both:
	@$(SUBMAKE) gate-scan-top GATE=$(SCAN_BASE_GATE) GATE_TOP_NETLIST=$(SCAN_BASE_NETLIST)
	@$(SUBMAKE) gate-scan-top GATE=$(SCAN_ECO_GATE) GATE_TOP_NETLIST=$(SCAN_ECO_NETLIST)

# Both checks read the logs that scan-shift-eco or scan-shift-eco2 wrote first.
scan-chains: $(SCAN_ECO_FILE) scripts/scan_chain_growth.py
	@$(SCAN_GROWTH) --base-log $(SCAN_BASE_GATE)/scan_top.log --eco-log $(SCAN_ECO_GATE)/scan_top.log \
		--eco-file $(SCAN_ECO_FILE) > $(SCAN_CHECKS)/scan_chains.txt; result=$$?; \
	cat $(SCAN_CHECKS)/scan_chains.txt; exit $$result

# The growth check must fail on an ECO file with one new flop too many, on a
# base log whose last chain is one flop shorter, and on a missing log.
SCAN_GROWTH_BAD = $(SCAN_CHECKS)/bad/scan_chains

scan-chains-bad: $(SCAN_ECO_FILE) scripts/scan_chain_growth.py
	@mkdir -p $(SCAN_GROWTH_BAD)
	@{ cat $(SCAN_ECO_FILE); echo "# new flop eco_unplaced_flop clock core_clk"; } > $(SCAN_GROWTH_BAD)/extra_flop.eco
	@awk '$$1 == "chain" && $$2 == "20:" { $$3 = $$3 - 1 } { print }' $(SCAN_BASE_GATE)/scan_top.log \
		> $(SCAN_GROWTH_BAD)/short_chain.log
	@for case in extra_flop short_chain absent_log; do \
	  base=$(SCAN_BASE_GATE)/scan_top.log; eco=$(SCAN_ECO_FILE); \
	  case $$case in \
	    extra_flop) eco=$(SCAN_GROWTH_BAD)/extra_flop.eco ;; \
	    short_chain) base=$(SCAN_GROWTH_BAD)/short_chain.log ;; \
	    absent_log) base=$(SCAN_GROWTH_BAD)/absent.log ;; \
	  esac; \
	  if $(SCAN_GROWTH) --base-log $$base --eco-log $(SCAN_ECO_GATE)/scan_top.log --eco-file $$eco \
	      > $(SCAN_GROWTH_BAD)/$$case.out 2>&1; then \
	    cat $(SCAN_GROWTH_BAD)/$$case.out; echo "scan chains: passed $$case"; exit 1; \
	  else \
	    grep FAIL $(SCAN_GROWTH_BAD)/$$case.out; echo "scan chains: failed on $$case, as it must"; \
	  fi; \
	done
