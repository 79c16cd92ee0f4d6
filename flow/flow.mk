# Layout flow: floorplan, power grid, placement and abstracts per level

include tools/layout.mk

LAYOUT_VIEWER ?= openroad -no_splash -exit
LAYOUT_PICTURE_ENV := QT_QPA_PLATFORM=offscreen

FLOW_COMMON := flow/lib.tcl flow/scan.tcl
DECODER_LAYOUT := $(BUILD)/fec_decoder
TOP_LAYOUT := $(BUILD)/cinclodes_fec

# One stage of one level: $(1) level, $(2) stage script, $(3) log name,
# $(4) environment settings
run_stage = mkdir -p $(BUILD)/$(1)/logs && \
	$(4) $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# Decoder partition
DECODER_FLOW := $(FLOW_COMMON) flow/fec_decoder/setup.tcl constraints/fec_decoder.sdc

$(DECODER_LAYOUT)/floorplan.odb: $(DECODER_LAYOUT)/synth/synth.v $(DECODER_FLOW) \
		flow/fec_decoder/floorplan.tcl flow/fec_decoder/pdn.tcl
	$(call run_stage,fec_decoder,floorplan,floorplan)

$(DECODER_LAYOUT)/place.odb: $(DECODER_LAYOUT)/floorplan.odb flow/fec_decoder/place.tcl
	$(call run_stage,fec_decoder,place,place)

$(DECODER_LAYOUT)/cts.odb: $(DECODER_LAYOUT)/place.odb flow/fec_decoder/cts.tcl
	$(call run_stage,fec_decoder,cts,cts)

DECODER_ABSTRACT := $(DECODER_LAYOUT)/abstract
DECODER_ABSTRACT_STAGE ?= cts

$(DECODER_ABSTRACT)/fec_decoder_slow.lib $(DECODER_ABSTRACT)/fec_decoder.lef &: \
		$(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb flow/fec_decoder/abstract.tcl \
		constraints/fec_decoder_view.sdc
	$(call run_stage,fec_decoder,abstract,abstract_slow,FLOW_CORNER=slow FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

$(DECODER_ABSTRACT)/fec_decoder_fast.lib: $(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb \
		flow/fec_decoder/abstract.tcl constraints/fec_decoder_view.sdc
	$(call run_stage,fec_decoder,abstract,abstract_fast,FLOW_CORNER=fast FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

$(DECODER_ABSTRACT)/fec_decoder_typical.lib: $(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb \
		flow/fec_decoder/abstract.tcl constraints/fec_decoder_view.sdc
	$(call run_stage,fec_decoder,abstract,abstract_typical,FLOW_CORNER=typical FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

DECODER_VIEWS := $(DECODER_ABSTRACT)/fec_decoder.lef $(DECODER_ABSTRACT)/fec_decoder_slow.lib \
	$(DECODER_ABSTRACT)/fec_decoder_typical.lib $(DECODER_ABSTRACT)/fec_decoder_fast.lib

# Top level, with the partitions as abstracts
TOP_FLOW := $(FLOW_COMMON) flow/cinclodes_fec/setup.tcl constraints/cinclodes_fec.sdc $(DECODER_VIEWS)

$(TOP_LAYOUT)/floorplan.odb: $(TOP_LAYOUT)/synth/synth.v $(TOP_FLOW) \
		flow/cinclodes_fec/floorplan.tcl flow/cinclodes_fec/pdn.tcl
	$(call run_stage,cinclodes_fec,floorplan,floorplan)

$(TOP_LAYOUT)/place.odb: $(TOP_LAYOUT)/floorplan.odb flow/cinclodes_fec/place.tcl
	$(call run_stage,cinclodes_fec,place,place)

$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/place.odb flow/cinclodes_fec/cts.tcl
	$(call run_stage,cinclodes_fec,cts,cts)

# Early drop analysis of the placed top, with the partitions' own estimate
$(DECODER_LAYOUT)/reports/power/power_mw.txt: $(DECODER_LAYOUT)/cts.odb flow/fec_decoder/power.tcl
	$(call run_stage,fec_decoder,power,power)

$(TOP_LAYOUT)/reports/ir/VDD.voltage.csv: $(TOP_LAYOUT)/cts.odb $(DECODER_LAYOUT)/reports/power/power_mw.txt \
		flow/cinclodes_fec/ir.tcl
	$(call run_stage,cinclodes_fec,ir,ir)

.PHONY: ir-top
ir-top: $(TOP_LAYOUT)/reports/ir/VDD.voltage.csv
	@grep -E "Worstcase IR drop|Percentage drop" $(TOP_LAYOUT)/logs/ir.log

.PHONY: floorplan-decoder place-decoder cts-decoder abstract-decoder floorplan-top place-top cts-top place
floorplan-decoder: $(DECODER_LAYOUT)/floorplan.odb
place-decoder: $(DECODER_LAYOUT)/place.odb
cts-decoder: $(DECODER_LAYOUT)/cts.odb
cts-top: $(TOP_LAYOUT)/cts.odb
abstract-decoder: $(DECODER_VIEWS)
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
place-top: $(TOP_LAYOUT)/place.odb
place: place-decoder place-top

# Pictures of a stage, from its DEF
%/place.png: %/place.odb flow/picture.tcl
	LAYOUT_DEF=$*/place.def LAYOUT_PNG=$@ $(LAYOUT_PICTURE_ENV) $(LAYOUT_VIEWER) flow/picture.tcl > $*/logs/picture.log 2>&1

.PHONY: pictures
pictures: $(DECODER_LAYOUT)/place.png $(TOP_LAYOUT)/place.png

# Floorplan, scan and Vt checks on the placed levels
CHECK_VIEWER ?= openroad -no_splash -exit

.PHONY: check-layout check-layout-decoder check-layout-top check-layout-bad
check-layout: check-layout-decoder check-layout-top

check-layout-decoder: $(DECODER_LAYOUT)/place.odb
	CHECK_LEVEL=fec_decoder CHECK_DEF=$(DECODER_LAYOUT)/place.def $(CHECK_VIEWER) flow/checks/floorplan.tcl
	CHECK_LEVEL=fec_decoder CHECK_DEF=$(DECODER_LAYOUT)/place.def $(CHECK_VIEWER) flow/checks/vt_share.tcl

check-layout-top: $(TOP_LAYOUT)/place.odb
	CHECK_LEVEL=cinclodes_fec CHECK_DEF=$(TOP_LAYOUT)/place.def $(CHECK_VIEWER) flow/checks/floorplan.tcl
	CHECK_LEVEL=cinclodes_fec CHECK_DEF=$(TOP_LAYOUT)/place.def $(CHECK_VIEWER) flow/checks/vt_share.tcl

# Each check must fail on the small bad layout in tests/cases.
check-layout-bad:
	@for check in floorplan vt_share; do \
	  if CHECK_TARGETS=tests/cases/floorplan_bad/targets.tcl \
	     CHECK_LEVEL=floorplan_bad CHECK_DEF=tests/cases/floorplan_bad/bad.def \
	     $(CHECK_VIEWER) flow/checks/$$check.tcl > $(BUILD)/check_$$check.bad.log 2>&1; then \
	    echo "$$check: passed a bad layout"; exit 1; \
	  else \
	    grep FAIL $(BUILD)/check_$$check.bad.log; \
	    echo "$$check: failed on the bad layout, as it must"; \
	  fi; \
	done
