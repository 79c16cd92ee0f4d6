# Hand-off views of both levels, from their final layouts, outside CI

include tools/handoff.mk

# Release handed over
# HANDOFF_TOP_LEVEL names the layout folder and settings of the top, and the
# power reports come from the measurement of that top.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP_LEVEL ?= cinclodes_fec
HANDOFF_POWER_TARGET ?= power-ratios
HANDOFF_POWER_DIR ?= $(POWER_DIR)

HANDOFF_LEVELS := fec_decoder cinclodes_fec
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_LIB_DIR=$(HANDOFF_LIBERTY)

# Layout folder of each level handed over
handoff_layout = $(if $(filter cinclodes_fec,$(1)),$(HANDOFF_TOP_LEVEL),$(1))

# Content stamps of each session's inputs
HANDOFF_LAYOUT_fec_decoder := $(DECODER_LAYOUT)/final/final.def flow/fec_decoder/setup.tcl
HANDOFF_LAYOUT_cinclodes_fec := $(BUILD)/$(HANDOFF_TOP_LEVEL)/final/final.def flow/cinclodes_fec/setup.tcl \
	$(DECODER_VIEWS)
HANDOFF_COMMON := flow/lib.tcl flow/handoff/open.tcl tools/handoff.mk
handoff_inputs = $(HANDOFF_LAYOUT_$(1)) $(HANDOFF_COMMON) flow/handoff/$(2).tcl constraints/$(1).sdc \
	$(if $(filter views,$(2)),constraints/$(1)_view.sdc)

$(HANDOFF)/stamps/%.sha256: FORCE
	$(call update_stamp,$(call handoff_inputs,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))),)

# Kit views for timing, with the flat timing check's sequential cells
HANDOFF_LIBERTY := $(HANDOFF)/liberty

$(HANDOFF_LIBERTY)/seq.sha256: $(FLAT_SEQ_LIBS)
	@mkdir -p $(@D)
	ln -sf $(PLATFORM_DIR)/lib/NLDM/* $(@D)/
	ln -sf $(abspath $(FLAT_SEQ_LIBS)) $(@D)/
	sha256sum $(FLAT_SEQ_LIBS) > $@

# Parasitics of each level and corner; the top's timing view of the corner,
# and its abstract from the slow session
define handoff_views
$(HANDOFF)/spef/$(1)_$(2).spef \
$(if $(filter cinclodes_fec,$(1)),$(HANDOFF)/lib/$(1)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF)/lef/$(1).lef)) &: \
		$(HANDOFF)/stamps/$(1).views.sha256
	$$(call run_stage,$(call handoff_layout,$(1)),flow/handoff/views.tcl,handoff_views_$(2),FLOW_CORNER=$(2) $$(HANDOFF_ENV),$$(HANDOFF_TIMER))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(level),$(corner)))))

# Timing of each level, mode and corner
define handoff_timing
$(HANDOFF)/timing/$(1)/$(2)_$(3)/figures.txt: $(HANDOFF)/stamps/$(1).timing.sha256 $(HANDOFF)/spef/$(1)_$(3).spef \
		$(HANDOFF_LIBERTY)/seq.sha256
	$$(call run_stage,$(call handoff_layout,$(1)),flow/handoff/timing.tcl,handoff_timing_$(2)_$(3),SIGNOFF_MODE=$(2) FLOW_CORNER=$(3) $$(HANDOFF_ENV),$$(HANDOFF_REPORTER))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# Constraints of each level and mode
define handoff_constraints
$(HANDOFF)/sdc/$(1)_$(2).sdc: $(HANDOFF)/stamps/$(1).constraints.sha256 \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef) $(HANDOFF_LIBERTY)/seq.sha256
	$$(call run_stage,$(call handoff_layout,$(1)),flow/handoff/constraints.tcl,handoff_constraints_$(2),SIGNOFF_MODE=$(2) $$(HANDOFF_ENV),$$(HANDOFF_TIMER))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Copies of the layout flow's files
# A copy is replaced only when its content differs, so that the manifest
# keeps its date.
handoff_copy = mkdir -p $(@D) && { cmp -s $< $@ || cp $< $@; }

define handoff_layout_copies
$(HANDOFF)/gds/$(1).gds: $(BUILD)/$(call handoff_layout,$(1))/final/final.gds
	$$(handoff_copy)

$(HANDOFF)/netlist/$(1).v: $(BUILD)/$(call handoff_layout,$(1))/final/final.v
	$$(handoff_copy)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout_copies,$(level))))

$(HANDOFF)/lef/fec_decoder.lef: $(DECODER_ABSTRACT)/fec_decoder.lef
	$(handoff_copy)

$(HANDOFF)/lib/fec_decoder_%.lib: $(DECODER_ABSTRACT)/fec_decoder_%.lib
	$(handoff_copy)

# Power reports of idle, two-lane and full load
HANDOFF_POWER_FILES := workload.rpt idle.rpt degraded.rpt summary.txt breakdown.txt

$(HANDOFF)/power/%: $(HANDOFF_POWER_TARGET)
	@mkdir -p $(@D)
	cmp -s $(HANDOFF_POWER_DIR)/$* $@ || cp $(HANDOFF_POWER_DIR)/$* $@

# Every view, and the manifest
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS), \
	$(HANDOFF)/gds/$(level).gds $(HANDOFF)/netlist/$(level).v $(HANDOFF)/lef/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/$(level)/$(mode)_$(corner)/figures.txt)))
HANDOFF_POWER := $(addprefix $(HANDOFF)/power/,$(HANDOFF_POWER_FILES))

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_POWER) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) $(HANDOFF_LEVELS)

.PHONY: handoff handoff-views handoff-bad
handoff: $(HANDOFF)/MANIFEST

# The views alone, which can be built while a sign-off run measures the power
handoff-views: $(HANDOFF_VIEWS)

# The check must fail on each bad copy of the views, with the fault named: a
# top abstract and a fast top view that each lack one port, a partition corner
# without parasitics, the top's parasitics given as the partition's, and an
# empty partition GDS. The power reports play no part here.
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	@failed=0; \
	for case in lef_pin lib_pin missing_spef wrong_spef empty_gds; do \
	  folder=$(HANDOFF_BAD)/$$case; \
	  rm -rf $$folder && mkdir -p $(HANDOFF_BAD) && cp -al $(HANDOFF) $$folder; \
	  case $$case in \
	    lef_pin) sed -i 's/^\(  PIN\|  END\) flit_last$$/\1 flit_lost/' $$folder/lef/cinclodes_fec.lef; \
	      fault='cinclodes_fec.lef: 1 ports without a pin: flit_last';; \
	    lib_pin) sed -i 's/pin("mbist_done")/pin("mbist_gone")/' $$folder/lib/cinclodes_fec_fast.lib; \
	      fault='cinclodes_fec_fast.lib: 1 ports without a pin: mbist_done';; \
	    missing_spef) rm $$folder/spef/fec_decoder_typical.spef; \
	      fault='missing spef/fec_decoder_typical.spef';; \
	    wrong_spef) ln -f $(HANDOFF)/spef/cinclodes_fec_slow.spef $$folder/spef/fec_decoder_slow.spef; \
	      fault='fec_decoder_slow.spef: design cinclodes_fec, not fec_decoder';; \
	    empty_gds) rm $$folder/gds/fec_decoder.gds && touch $$folder/gds/fec_decoder.gds; \
	      fault='empty gds/fec_decoder.gds';; \
	  esac; \
	  if $(PYTHON) scripts/handoff_manifest.py --dir $$folder $(HANDOFF_LEVELS) > $$folder.log 2>&1; then \
	    echo "hand-off check: passed $$case"; failed=1; \
	  elif ! grep -qF "$$fault" $$folder.log; then \
	    grep FAIL $$folder.log; echo "hand-off check: failed on $$case without naming its fault"; failed=1; \
	  else \
	    grep -F "$$fault" $$folder.log; echo "hand-off check: failed on $$case, as it must"; \
	  fi; \
	done; \
	exit $$failed
