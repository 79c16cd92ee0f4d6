# ECO file of the top from the 1.0 routed netlist and the synthesis of the changed RTL

ECO_SCRIPT := scripts/eco_netlist.py
ECO_BASE_NETLIST ?= $(TOP_LAYOUT)/route.v
ECO_TOP_SYNTH ?= $(BUILD)/eco/cinclodes_fec/synth
ECO_TOP_FILE ?= $(BUILD)/eco/cinclodes_fec.eco
ECO_LIBERTY := $(EQUIV_LIBS) $(DECODER_ABSTRACT)/fec_decoder_slow.lib

# The map's vote and member registers and the crossbar's blame lie past the
# generator's exact-comparison budget, and random patterns never show that
# the release 1.1 change reaches them, so their cones are copied by name. The
# first ECO file left 17 of them with the 1.0 logic (runs/eco_layout_1.rst).
ECO_TARGETS := --target 'u_map.late_count*/D' --target 'u_map.members*/D' --target 'u_map.open*/D' \
	--target 'u_map.voted*/D' --target 'u_crossbar.blame*/D'

# Functional mode holds scan_en and test_mode low; the scan outputs belong to
# the chains, which the layout restitches, so they are not compared.
ECO_MODE := --hold-low scan_en test_mode --ignore-port 'scan_out*' $(ECO_TARGETS)

# The patched netlist beside the ECO file is for checks before the layout change.
$(ECO_TOP_FILE): $(ECO_BASE_NETLIST) $(ECO_TOP_SYNTH)/synth.v $(ECO_SCRIPT) $(DECODER_ABSTRACT)/fec_decoder_slow.lib
	@mkdir -p $(@D)
	$(PYTHON) $(ECO_SCRIPT) --base $(ECO_BASE_NETLIST) --new $(ECO_TOP_SYNTH)/synth.v \
		$(addprefix --liberty ,$(ECO_LIBERTY)) $(ECO_MODE) --netlist $(@:.eco=.v) -o $@ \
		> $(@:.eco=.log) 2>&1 || { cat $(@:.eco=.log); exit 1; }
	@cat $(@:.eco=.log)

.PHONY: eco-netlist eco-netlist-test eco-netlist-bad
eco-netlist: $(ECO_TOP_FILE)

# Small cases in tests/cases/eco_netlist: each good case must give its
# expected.eco exactly, and each bad_* case must fail with the text in its
# expect file and leave no ECO file.
ECO_CASES := tests/cases/eco_netlist
ECO_CASE_LIBERTY := $(foreach file,SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	SEQ_RVT_SS_nldm_220123.lib AO_RVT_SS_nldm_211120.lib.gz,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(file))
eco_case = $(PYTHON) $(ECO_SCRIPT) --base $(ECO_CASES)/base.v --new $(ECO_CASES)/$(1)/new.v \
	$(addprefix --liberty ,$(ECO_CASE_LIBERTY)) --hold-low scan_en --ignore-port scan_out \
	$$(cat $(ECO_CASES)/$(1)/options 2>/dev/null) -o $(BUILD)/eco_netlist/$(1).eco \
	> $(BUILD)/eco_netlist/$(1).log 2>&1

ECO_CASE_NAMES := $(notdir $(patsubst %/,%,$(dir $(wildcard $(ECO_CASES)/*/new.v $(ECO_CASES)/*/expect))))
ECO_GOOD_CASES := $(sort $(filter-out bad_%,$(ECO_CASE_NAMES)))
ECO_BAD_CASES := $(sort $(filter bad_%,$(ECO_CASE_NAMES)))

eco-netlist-test:
	@mkdir -p $(BUILD)/eco_netlist
	@if [ -z "$(ECO_GOOD_CASES)" ]; then echo "eco netlist: no good case in $(ECO_CASES)"; exit 1; fi
	@for case in $(ECO_GOOD_CASES); do \
	  $(call eco_case,$$case) || { cat $(BUILD)/eco_netlist/$$case.log; echo "eco netlist: $$case failed"; exit 1; }; \
	  diff -u $(ECO_CASES)/$$case/expected.eco $(BUILD)/eco_netlist/$$case.eco \
	    || { echo "eco netlist: $$case differs from its expected ECO file"; exit 1; }; \
	  echo "eco netlist: $$case gave its expected ECO file"; \
	done

eco-netlist-bad:
	@mkdir -p $(BUILD)/eco_netlist
	@if [ -z "$(ECO_BAD_CASES)" ]; then echo "eco netlist: no bad case in $(ECO_CASES)"; exit 1; fi
	@for case in $(ECO_BAD_CASES); do \
	  folder=$(ECO_CASES)/$$case; rm -f $(BUILD)/eco_netlist/$$case.eco; \
	  if $(call eco_case,$$case); then \
	    cat $(BUILD)/eco_netlist/$$case.log; echo "eco netlist: passed $$case"; exit 1; \
	  fi; \
	  grep FAIL $(BUILD)/eco_netlist/$$case.log; \
	  grep -qF "$$(cat $$folder/expect)" $(BUILD)/eco_netlist/$$case.log \
	    || { echo "eco netlist: $$case failed for another reason than '$$(cat $$folder/expect)'"; exit 1; }; \
	  if [ -e $(BUILD)/eco_netlist/$$case.eco ]; then echo "eco netlist: $$case left an ECO file"; exit 1; fi; \
	  echo "eco netlist: failed on $$case, as it must"; \
	done
