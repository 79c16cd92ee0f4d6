# Plain flops in the scan checks
# The scan checks of flow/gate.mk and the floorplan check count scan cells, so
# each must also be seen to fail on a flop left off the chains.

# A copy of the top with one flop taken out of its chain and swapped for the
# plain flop of the same drive and Vt. Its chains still hold every scan flop,
# so only the plain-flop rule of each check can fail it. With an ECO file in
# PLAIN_FLOP_ECO_FILE the flop is one of the ECO's own.
PLAIN_FLOP_BAD := $(GATE)/bad
PLAIN_FLOP_LAYOUT ?= $(BUILD)/plain_flop
PLAIN_FLOP_ECO_FILE ?=

$(PLAIN_FLOP_BAD)/top_plain_flop.v: $(GATE_TOP_NETLIST) $(PLAIN_FLOP_ECO_FILE) scripts/gate_break_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_break_netlist.py $< $@ --plain-flop $(if $(PLAIN_FLOP_ECO_FILE),--eco-file $(PLAIN_FLOP_ECO_FILE))

$(PLAIN_FLOP_BAD)/top_plain_flop.scan_flops: $(PLAIN_FLOP_BAD)/top_plain_flop.v $(GATE_DECODER_NETLIST) \
		scripts/gate_scan_flops.py
	$(PYTHON) scripts/gate_scan_flops.py cinclodes_fec $< $(GATE_DECODER_NETLIST) > $@.new && mv -f $@.new $@

PLAIN_FLOP_SCRIPTS := scripts/layout_plain_flop.tcl flow/lib.tcl

$(PLAIN_FLOP_LAYOUT)/scripts.sha256: $(PLAIN_FLOP_SCRIPTS) FORCE
	$(call update_stamp,$(PLAIN_FLOP_SCRIPTS),)

$(PLAIN_FLOP_LAYOUT)/top_plain_flop.def: $(CHECK_FINAL_DEF) $(PLAIN_FLOP_ECO_FILE) $(PLAIN_FLOP_LAYOUT)/scripts.sha256
	@mkdir -p $(@D)
	BREAK_DEF=$< BREAK_OUT=$@ BREAK_ECO_FILE=$(PLAIN_FLOP_ECO_FILE) $(CHECK_VIEWER) scripts/layout_plain_flop.tcl \
		> $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

.PHONY: scan-plain-flop-bad scan-plain-flop-bad-gate scan-plain-flop-bad-layout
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
