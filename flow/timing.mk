# Flat timing of the top with its partitions

include tools/flat_timing.mk

BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# The netlists and parasitics of the sign-off runs of both levels
FLAT ?= $(BUILD)/flat
FLAT_TOP_DIR ?= $(BUILD)/signoff/cinclodes_fec_slack
FLAT_PARTITION_DIR ?= $(BUILD)/signoff/fec_decoder_slack
FLAT_SDC ?= constraints/cinclodes_fec.sdc
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast typical

# Sequential views
# The clock gates' GCLK arcs lose their condition on ENA and SE. With either
# held at 1 by case analysis, the timer passes no rising edge through the gate
# and leaves the registers behind it untimed.
FLAT_LIBERTY := $(BUILD)/flat/liberty
FLAT_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach tag,SS TT FF,$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

$(FLAT_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# One mode and corner: $(1) mode, $(2) corner, $(3) output folder, $(4) SDC,
# $(5) partition folder. The log is $(3)/flat.log.
flat_run = mkdir -p $(3) && rm -f $(3)/figures.txt && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT_DIR=$(3) \
	FLAT_SDC=$(4) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION_DIR=$(5) FLAT_SEQ_LIB_DIR=$(FLAT_LIBERTY) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_TIMER) flow/flat_timing.tcl > $(3)/flat.log 2>&1

# Each run records its result in run.txt and never stops make, so that every
# mode and corner is timed. flat-timing fails afterwards if one failed.
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)/$(corner)/run.txt))

.PHONY: flat-again
flat-again:

$(FLAT)/%/run.txt: flow/flat_timing.tcl $(FLAT_SDC) $(FLAT_SEQ_LIBS) flat-again
	@start=$$(date +%s); \
	if $(call flat_run,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$(@D),$(FLAT_SDC),$(FLAT_PARTITION_DIR)); \
	then result=passed; else result=failed; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $@; \
	echo "flat timing $*: $$result"; \
	grep -h 'FLAT FAIL\|^\[ERROR\|^Error' $(@D)/flat.log || true

FLAT_COLUMNS := mode corner setup_ps hold_ps top_setup_ps top_hold_ps partition_setup_ps partition_hold_ps \
	boundary_setup_ps boundary_hold_ps top_port_latency_ps partition_port_latency_ps port_skew_ps

# The runs take minutes each on one thread, so they run side by side.
FLAT_JOBS ?= 5

.PHONY: flat-timing
flat-timing:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_RUNS)
	@{ echo "$(FLAT_COLUMNS) result seconds"; \
	  for run in $(FLAT_RUNS:/run.txt=); do \
	    for column in $(FLAT_COLUMNS); do \
	      value=$$(awk -v key=$$column '$$1 == key { print $$2 }' $$run/figures.txt 2>/dev/null); \
	      printf '%s ' "$${value:--}"; \
	    done; \
	    cat $$run/run.txt; \
	  done; } | column -t > $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt
	@! grep -q failed $(FLAT_RUNS)

# The check must fail on each bad input: an SDC that no path meets, a corner
# without parasitics, the top's parasitics given as the partition's, a
# partition SPEF that lacks one loaded net, and a partition netlist with a cell
# that no library holds.
FLAT_BAD := $(BUILD)/flat/bad

FLAT_BAD_CASES := missing_corner wrong_level unannotated unlinked

$(addprefix $(FLAT_BAD)/,$(FLAT_BAD_CASES)) &: $(FLAT_PARTITION_DIR)/parasitics/SS.spef \
		$(FLAT_PARTITION_DIR)/layout/final.v
	@rm -rf $(addprefix $(FLAT_BAD)/,$(FLAT_BAD_CASES))
	@mkdir -p $(FLAT_BAD)/missing_corner/parasitics $(FLAT_BAD)/wrong_level $(FLAT_BAD)/unannotated/parasitics \
		$(FLAT_BAD)/unlinked/layout
	ln -s $(abspath $(FLAT_PARTITION_DIR))/layout $(FLAT_BAD)/missing_corner/layout
	ln -s $(abspath $(FLAT_PARTITION_DIR))/parasitics/FF.spef $(FLAT_BAD)/missing_corner/parasitics/FF.spef
	ln -s $(abspath $(FLAT_PARTITION_DIR))/layout $(FLAT_BAD)/wrong_level/layout
	ln -s $(abspath $(FLAT_TOP_DIR))/parasitics $(FLAT_BAD)/wrong_level/parasitics
	ln -s $(abspath $(FLAT_PARTITION_DIR))/layout $(FLAT_BAD)/unannotated/layout
	awk '/^\*D_NET/ { inside = 1; block = ""; ports = 0; loads = 0 } \
	     !inside { print; next } \
	     { block = block $$0 "\n" } \
	     $$1 == "*P" { ports++ } \
	     $$1 == "*I" { loads++ } \
	     $$1 == "*END" { inside = 0; if (!dropped && !ports && loads > 2) dropped = 1; else printf "%s", block }' \
	     $(FLAT_PARTITION_DIR)/parasitics/SS.spef > $(FLAT_BAD)/unannotated/parasitics/SS.spef
	ln -s $(abspath $(FLAT_PARTITION_DIR))/parasitics $(FLAT_BAD)/unlinked/parasitics
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_MISSING /' $(FLAT_PARTITION_DIR)/layout/final.v \
		> $(FLAT_BAD)/unlinked/layout/final.v

.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT_SEQ_LIBS) $(FLAT_BAD)/missing_corner
	@failed=0; \
	for case in tight_sdc $(FLAT_BAD_CASES); do \
	  sdc=$(FLAT_SDC); partition=$(FLAT_PARTITION_DIR); \
	  if [ $$case = tight_sdc ]; then sdc=tests/cases/flat_tight.sdc; else partition=$(FLAT_BAD)/$$case; fi; \
	  out=$(FLAT_BAD)/runs/$$case; \
	  if $(call flat_run,func,slow,$$out,$$sdc,$$partition); then \
	    echo "flat timing: passed $$case"; failed=1; \
	  else \
	    grep -h 'FLAT FAIL\|^\[ERROR\|^Error' $$out/flat.log | cut -c1-200; \
	    echo "flat timing: failed on $$case, as it must"; \
	  fi; \
	done; \
	exit $$failed
