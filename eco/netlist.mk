# ECO file of the top from a routed netlist and the synthesis of the changed RTL

ECO_SCRIPT := scripts/eco_netlist.py
ECO_LIBERTY := $(EQUIV_LIBS) $(DECODER_ABSTRACT)/fec_decoder_slow.lib

# Functional mode holds scan_en and test_mode low; the scan outputs belong to
# the chains, which the layout restitches, so they are not compared.
ECO_MODE := --hold-low scan_en test_mode --ignore-port 'scan_out*'

# Rules of one release's ECO file: $(1) target that writes it, $(2) the file,
# $(3) routed netlist of the top that the ECO changes, $(4) synthesis folder
# of the changed RTL, $(5) the release's own options, such as cones copied by
# name (--target), which the make files hold. The patched netlist beside the ECO file is for checks
# before the layout change.
define eco_netlist_file
$(2): $(3) $(4)/synth.v $$(ECO_SCRIPT) $$(DECODER_ABSTRACT)/fec_decoder_slow.lib eco/netlist.mk eco/eco.mk
	@mkdir -p $$(@D)
	$$(PYTHON) $$(ECO_SCRIPT) --base $(3) --new $(4)/synth.v \
		$$(addprefix --liberty ,$$(ECO_LIBERTY)) $$(ECO_MODE) $(5) --netlist $$(@:.eco=.v) -o $$@ \
		> $$(@:.eco=.log) 2>&1 || { cat $$(@:.eco=.log); exit 1; }
	@cat $$(@:.eco=.log)

.PHONY: $(1)
$(1): $(2)
endef

.PHONY: eco-netlist-test eco-netlist-bad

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
