# Layout flow per level: floorplan to routing, ECO, GDS and the partition views

include tools/layout.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

LAYOUT_VIEWER ?= openroad -no_splash -exit
LAYOUT_PICTURE_ENV := QT_QPA_PLATFORM=offscreen

FLOW_COMMON := flow/lib.tcl flow/scan.tcl
DECODER_LAYOUT := $(BUILD)/fec_decoder
TOP_LAYOUT := $(BUILD)/cinclodes_fec
DECODER_ABSTRACT_STAGE ?= final

# One stage of one level: $(1) level, $(2) stage script, $(3) log name,
# $(4) environment settings, $(5) layout command (default $(PNR)).
# The scripts in flow/stages serve both levels and read the level's setup.tcl.
# Each stage adds its wall time to logs/runtime.txt.
run_stage = mkdir -p $(BUILD)/$(1)/logs && start=$$(date +%s) && \
	{ FLOW_LEVEL=$(1) $(4) $(or $(5),$(PNR)) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/logs/runtime.txt

# Content stamps of the stages
# A stage depends on the stamp of the committed files that it reads, which
# update_stamp (Makefile) replaces only when their content changes, so new
# dates alone, as after a fresh checkout, run no stage again. Build products
# stay prerequisites of their own.
# $(1) level, $(2) stamp, $(3) committed files, $(4) settings
define layout_stamp
$(BUILD)/$(1)/stamps/$(2).sha256: $(3) FORCE
	$$(call update_stamp,$(strip $(3)),$(strip $(4)))
endef

# Files that every stage of a level reads: $(1) level
stage_files = tools/layout.mk flow/lib.tcl flow/$(1)/setup.tcl constraints/$(1).sdc

# The scripts in flow/stages
$(foreach level,fec_decoder cinclodes_fec,$(foreach stage,place cts groute repair route fill final, \
	$(eval $(call layout_stamp,$(level),$(stage),$(call stage_files,$(level)) flow/stages/$(stage).tcl \
		$(if $(filter place,$(stage)),flow/scan.tcl)))))

# The ECO stage reads the margins that override the settings for one run.
$(foreach level,fec_decoder cinclodes_fec,$(eval $(call layout_stamp,$(level),eco, \
	$(call stage_files,$(level)) flow/stages/eco.tcl flow/$(level)/eco.tcl, \
	FLOW_ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN))))

# Floorplan, which reads FLOW_NETLIST in place of the synthesized netlist
# where it is set
floorplan_files = $(call stage_files,$(1)) flow/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
$(eval $(call layout_stamp,fec_decoder,floorplan,$(call floorplan_files,fec_decoder),FLOW_NETLIST=$(FLOW_NETLIST)))
$(eval $(call layout_stamp,cinclodes_fec,floorplan,$(call floorplan_files,cinclodes_fec) \
	tools/top_floorplan_settings.tcl,FLOW_NETLIST=$(FLOW_NETLIST)))

# Partition views, one session a corner
$(foreach corner,slow fast typical,$(eval $(call layout_stamp,fec_decoder,abstract_$(corner), \
	tools/layout.mk flow/lib.tcl flow/fec_decoder/setup.tcl flow/fec_decoder/abstract.tcl \
	constraints/fec_decoder_view.sdc,FLOW_CORNER=$(corner) FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))))

# Power estimate of the partition and early drop analysis of the top
$(eval $(call layout_stamp,fec_decoder,power,$(call stage_files,fec_decoder) flow/fec_decoder/power.tcl,))
$(eval $(call layout_stamp,cinclodes_fec,ir,$(call stage_files,cinclodes_fec) flow/cinclodes_fec/ir.tcl,))

# GDS merge
$(foreach level,fec_decoder cinclodes_fec,$(eval $(call layout_stamp,$(level),gds,flow/gds.py,)))

DECODER_STAMPS := $(DECODER_LAYOUT)/stamps
TOP_STAMPS := $(TOP_LAYOUT)/stamps

# Decoder partition
$(DECODER_LAYOUT)/floorplan.odb: $(DECODER_LAYOUT)/synth/synth.v $(DECODER_STAMPS)/floorplan.sha256
	$(call run_stage,fec_decoder,flow/fec_decoder/floorplan.tcl,floorplan)

$(DECODER_LAYOUT)/place.odb: $(DECODER_LAYOUT)/floorplan.odb $(DECODER_STAMPS)/place.sha256
	$(call run_stage,fec_decoder,flow/stages/place.tcl,place)

$(DECODER_LAYOUT)/cts.odb: $(DECODER_LAYOUT)/place.odb $(DECODER_STAMPS)/cts.sha256
	$(call run_stage,fec_decoder,flow/stages/cts.tcl,cts)

$(DECODER_LAYOUT)/groute.odb: $(DECODER_LAYOUT)/cts.odb $(DECODER_STAMPS)/groute.sha256
	$(call run_stage,fec_decoder,flow/stages/groute.tcl,groute)

$(DECODER_LAYOUT)/repair.odb: $(DECODER_LAYOUT)/groute.odb $(DECODER_STAMPS)/repair.sha256
	$(call run_stage,fec_decoder,flow/stages/repair.tcl,repair)

$(DECODER_LAYOUT)/route.odb: $(DECODER_LAYOUT)/repair.odb $(DECODER_STAMPS)/route.sha256
	$(call run_stage,fec_decoder,flow/stages/route.tcl,route,,$(PNR_ROUTE))

$(DECODER_LAYOUT)/eco.odb: $(DECODER_LAYOUT)/route.odb $(DECODER_STAMPS)/eco.sha256
	$(call run_stage,fec_decoder,flow/stages/eco.tcl,eco,,$(PNR_ROUTE))

$(DECODER_LAYOUT)/fill.odb: $(DECODER_LAYOUT)/eco.odb $(DECODER_STAMPS)/fill.sha256
	$(call run_stage,fec_decoder,flow/stages/fill.tcl,fill)

$(DECODER_LAYOUT)/final.odb $(DECODER_LAYOUT)/final/final.def &: $(DECODER_LAYOUT)/fill.odb $(DECODER_STAMPS)/final.sha256
	$(call run_stage,fec_decoder,flow/stages/final.tcl,final)

$(DECODER_LAYOUT)/final/final.gds: $(DECODER_LAYOUT)/final/final.def $(DECODER_STAMPS)/gds.sha256
	$(call merge_gds,fec_decoder,$(DECODER_GDS_LEFS),,)

# The top is laid out on the views of the routed partition.
DECODER_ABSTRACT := $(DECODER_LAYOUT)/abstract

$(DECODER_ABSTRACT)/fec_decoder_slow.lib $(DECODER_ABSTRACT)/fec_decoder.lef &: \
		$(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb $(DECODER_STAMPS)/abstract_slow.sha256
	$(call run_stage,fec_decoder,flow/fec_decoder/abstract.tcl,abstract_slow,FLOW_CORNER=slow FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

$(DECODER_ABSTRACT)/fec_decoder_fast.lib: $(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb \
		$(DECODER_STAMPS)/abstract_fast.sha256
	$(call run_stage,fec_decoder,flow/fec_decoder/abstract.tcl,abstract_fast,FLOW_CORNER=fast FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

$(DECODER_ABSTRACT)/fec_decoder_typical.lib: $(DECODER_LAYOUT)/$(DECODER_ABSTRACT_STAGE).odb \
		$(DECODER_STAMPS)/abstract_typical.sha256
	$(call run_stage,fec_decoder,flow/fec_decoder/abstract.tcl,abstract_typical,FLOW_CORNER=typical FLOW_STAGE=$(DECODER_ABSTRACT_STAGE))

DECODER_VIEWS := $(DECODER_ABSTRACT)/fec_decoder.lef $(DECODER_ABSTRACT)/fec_decoder_slow.lib \
	$(DECODER_ABSTRACT)/fec_decoder_typical.lib $(DECODER_ABSTRACT)/fec_decoder_fast.lib

# GDS merge: $(1) level, $(2) LEF files, $(3) GDS of hardened blocks.
# The fakeregfile models have no layout of their own.
KIT_LEF := $(PLATFORM_DIR)/lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_.*
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DECODER_GDS_LEFS := $(KIT_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef
merge_gds = start=$$(date +%s) && klayout -zz -r flow/gds.py -rd design_def=$(BUILD)/$(1)/final/final.def \
	-rd out_gds=$(BUILD)/$(1)/final/final.gds -rd tech_file=$(GDS_TECH) -rd lefs="$(2)" \
	-rd gds="$(KIT_GDS)" -rd blocks="$(3)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/logs/runtime.txt

# Top level, with the partitions as abstracts
$(TOP_LAYOUT)/floorplan.odb: $(TOP_LAYOUT)/synth/synth.v $(DECODER_VIEWS) $(TOP_STAMPS)/floorplan.sha256
	$(call run_stage,cinclodes_fec,flow/cinclodes_fec/floorplan.tcl,floorplan)

$(TOP_LAYOUT)/place.odb: $(TOP_LAYOUT)/floorplan.odb $(TOP_STAMPS)/place.sha256
	$(call run_stage,cinclodes_fec,flow/stages/place.tcl,place)

$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/place.odb $(TOP_STAMPS)/cts.sha256
	$(call run_stage,cinclodes_fec,flow/stages/cts.tcl,cts)

$(TOP_LAYOUT)/groute.odb: $(TOP_LAYOUT)/cts.odb $(TOP_STAMPS)/groute.sha256
	$(call run_stage,cinclodes_fec,flow/stages/groute.tcl,groute)

$(TOP_LAYOUT)/repair.odb: $(TOP_LAYOUT)/groute.odb $(TOP_STAMPS)/repair.sha256
	$(call run_stage,cinclodes_fec,flow/stages/repair.tcl,repair)

$(TOP_LAYOUT)/route.odb: $(TOP_LAYOUT)/repair.odb $(TOP_STAMPS)/route.sha256
	$(call run_stage,cinclodes_fec,flow/stages/route.tcl,route,,$(PNR_ROUTE))

$(TOP_LAYOUT)/eco.odb: $(TOP_LAYOUT)/route.odb $(TOP_STAMPS)/eco.sha256
	$(call run_stage,cinclodes_fec,flow/stages/eco.tcl,eco,,$(PNR_ROUTE))

$(TOP_LAYOUT)/fill.odb: $(TOP_LAYOUT)/eco.odb $(TOP_STAMPS)/fill.sha256
	$(call run_stage,cinclodes_fec,flow/stages/fill.tcl,fill)

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final/final.def &: $(TOP_LAYOUT)/fill.odb $(TOP_STAMPS)/final.sha256
	$(call run_stage,cinclodes_fec,flow/stages/final.tcl,final)

TOP_GDS_LEFS := $(KIT_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef $(DECODER_ABSTRACT)/fec_decoder.lef

$(TOP_LAYOUT)/final/final.gds: $(TOP_LAYOUT)/final/final.def $(DECODER_LAYOUT)/final/final.gds \
		$(TOP_STAMPS)/gds.sha256
	$(call merge_gds,cinclodes_fec,$(TOP_GDS_LEFS),$(DECODER_LAYOUT)/final/final.gds)

# Early drop analysis of the placed top, with the partitions' own estimate
$(DECODER_LAYOUT)/reports/power/power_mw.txt: $(DECODER_LAYOUT)/cts.odb $(DECODER_STAMPS)/power.sha256
	$(call run_stage,fec_decoder,flow/fec_decoder/power.tcl,power)

$(TOP_LAYOUT)/reports/ir/VDD.voltage.csv: $(TOP_LAYOUT)/cts.odb $(DECODER_LAYOUT)/reports/power/power_mw.txt \
		$(TOP_STAMPS)/ir.sha256
	$(call run_stage,cinclodes_fec,flow/cinclodes_fec/ir.tcl,ir)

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

.PHONY: groute-decoder repair-decoder route-decoder eco-decoder final-decoder gds-decoder
.PHONY: groute-top repair-top route-top eco-top final-top gds-top route eco gds
groute-decoder: $(DECODER_LAYOUT)/groute.odb
repair-decoder: $(DECODER_LAYOUT)/repair.odb
route-decoder: $(DECODER_LAYOUT)/route.odb
eco-decoder: $(DECODER_LAYOUT)/eco.odb
final-decoder: $(DECODER_LAYOUT)/final/final.def
gds-decoder: $(DECODER_LAYOUT)/final/final.gds
groute-top: $(TOP_LAYOUT)/groute.odb
repair-top: $(TOP_LAYOUT)/repair.odb
route-top: $(TOP_LAYOUT)/route.odb
eco-top: $(TOP_LAYOUT)/eco.odb
final-top: $(TOP_LAYOUT)/final/final.def
gds-top: $(TOP_LAYOUT)/final/final.gds
route: route-decoder route-top
eco: eco-decoder eco-top
gds: gds-decoder gds-top

# Pictures of a stage, from its DEF
PICTURE_STAMP := $(BUILD)/stamps/picture.sha256

$(PICTURE_STAMP): flow/picture.tcl flow/lib.tcl FORCE
	$(call update_stamp,flow/picture.tcl flow/lib.tcl,)

%/place.png: %/place.odb $(PICTURE_STAMP)
	LAYOUT_DEF=$*/place.def LAYOUT_PNG=$@ $(LAYOUT_PICTURE_ENV) $(LAYOUT_VIEWER) flow/picture.tcl > $*/logs/picture.log 2>&1

%/route.png: %/route.odb $(PICTURE_STAMP)
	LAYOUT_DEF=$*/route.def LAYOUT_PNG=$@ LAYOUT_HIDDEN_LAYERS= $(LAYOUT_PICTURE_ENV) $(LAYOUT_VIEWER) flow/picture.tcl > $*/logs/picture_route.log 2>&1

.PHONY: pictures
pictures: $(DECODER_LAYOUT)/place.png $(TOP_LAYOUT)/place.png $(DECODER_LAYOUT)/route.png $(TOP_LAYOUT)/route.png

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

# The same floorplan targets on the finished top, where the keep-out's signal
# wires can be seen; utilization is held on the placed layout only.
# CHECK_FINAL_SETUP names another level's settings.
CHECK_FINAL_DEF ?= $(TOP_LAYOUT)/final/final.def
CHECK_FINAL_SETUP ?=

.PHONY: check-final
check-final: $(CHECK_FINAL_DEF)
	CHECK_STAGE=final CHECK_LEVEL=cinclodes_fec CHECK_DEF=$(CHECK_FINAL_DEF) \
		$(if $(CHECK_FINAL_SETUP),CHECK_SETUP=$(CHECK_FINAL_SETUP)) $(CHECK_VIEWER) flow/checks/floorplan.tcl

# SLVT share of the final layouts, per level and over the whole block
# The partition's run writes its counts, and every partition instance in the
# top counts them. Both runs report before either failure counts.
VT_SHARE_FIGURES := $(DECODER_LAYOUT)/reports/final/vt_share.txt
VT_SHARE_TOP_DEF ?= $(TOP_LAYOUT)/final/final.def

.PHONY: vt-share
vt-share: $(DECODER_LAYOUT)/final/final.def $(VT_SHARE_TOP_DEF)
	rm -f $(VT_SHARE_FIGURES)
	CHECK_DEF=$(DECODER_LAYOUT)/final/final.def CHECK_FIGURES=$(VT_SHARE_FIGURES) \
		$(CHECK_VIEWER) flow/checks/vt_share.tcl; decoder=$$?; \
	CHECK_DEF=$(VT_SHARE_TOP_DEF) CHECK_PARTITIONS=fec_decoder=$(VT_SHARE_FIGURES) \
		$(CHECK_VIEWER) flow/checks/vt_share.tcl && exit $$decoder

# Each check must fail on the small bad layout in tests/cases, on every item
# that failures.txt lists for it. The SLVT check also runs once without the
# figures of its partitions.
LAYOUT_BAD := tests/cases/floorplan_bad

check-layout-bad:
	@for case in floorplan vt_share vt_share_unread; do \
	  check=$${case%_unread}; \
	  figures=$(LAYOUT_BAD)/partition_vt_share.txt; \
	  if [ $$case = vt_share_unread ]; then figures=$(LAYOUT_BAD)/absent.txt; fi; \
	  log=$(BUILD)/check_$$case.bad.log; \
	  if CHECK_TARGETS=$(LAYOUT_BAD)/targets.tcl CHECK_SETUP=$(LAYOUT_BAD)/setup.tcl \
	     CHECK_LEVEL=floorplan_bad CHECK_DEF=$(LAYOUT_BAD)/bad.def \
	     CHECK_PARTITIONS=fakeregfile_128x64=$$figures \
	     $(CHECK_VIEWER) flow/checks/$$check.tcl > $$log 2>&1; then \
	    cat $$log; echo "$$case: passed a bad layout"; exit 1; \
	  fi; \
	  grep FAIL $$log; \
	  items=$$(sed -n "s/^$$case //p" $(LAYOUT_BAD)/failures.txt); \
	  if [ -z "$$items" ]; then echo "$$case: no items in failures.txt"; exit 1; fi; \
	  echo "$$items" | while read -r item; do \
	    grep -q "^FAIL $$item" $$log || { echo "$$case: did not fail on $$item"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: failed on the bad layout, on each listed item, as it must"; \
	done
