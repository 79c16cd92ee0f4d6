# Cinclodes-FEC build

BUILD := build
DECODER_PARALLELISM ?= 8

# Commands on several threads take them from make's job server.
JOB_THREADS := $(CURDIR)/scripts/job_threads

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include flow/gate.mk
include flow/timing.mk
include flow/power.mk
include flow/handoff.mk

.DEFAULT_GOAL := all

.PHONY: all
all: synth-decoder synth-top

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
PARTITION_RTL := $(sort $(wildcard rtl/partition/*.v))
PARTITION_INCLUDES := $(sort $(wildcard rtl/partition/*.vh))
TOP_RTL := $(sort $(wildcard rtl/top/*.v))

# Content stamps
# A stage depends on a stamp that changes only when the content of its inputs
# or its settings change, not their dates.
# Makes started by recipes hash the same inputs again at the same time, so
# each writes its own new stamp and only a changed one replaces the old.
# The stamps are checked under make -n as well, so that a dry run shows the
# stages that a change runs. A dry run keeps the stamp that it replaces, with
# its date, as STAMP.kept, and the next check puts that back first: a change
# undone before the next build runs nothing.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

define update_stamp
+@mkdir -p $(@D) && { mv -f $@.kept $@ 2>/dev/null || true; } && \
	new=$@.new.$$$$ && { sha256sum $(1); echo '$(2)'; } > $$new && \
	if cmp -s $$new $@; then rm -f $$new; \
	else $(if $(dry_run),if [ -f $@ ]; then mv -f $@ $@.kept; fi;) mv -f $$new $@; fi
endef

.PHONY: FORCE
FORCE:

DECODER_SDC := constraints/fec_decoder.sdc
TOP_SDC := constraints/cinclodes_fec.sdc

# Synthesis of the decoder partition
DECODER_SYNTH := $(BUILD)/fec_decoder/synth$(if $(filter 8,$(DECODER_PARALLELISM)),,_p$(DECODER_PARALLELISM))
DECODER_INPUTS := $(PARTITION_RTL) $(PARTITION_INCLUDES) $(COMMON_RTL) $(DECODER_SDC) tools/synth.tcl tools/tools.mk

$(DECODER_SYNTH)/inputs.sha256: $(DECODER_SDC) FORCE
	$(call update_stamp,$(DECODER_INPUTS),DECODER_PARALLELISM=$(DECODER_PARALLELISM))

$(DECODER_SYNTH)/synth.v: $(DECODER_SYNTH)/inputs.sha256
	$(call synthesize,fec_decoder,$(@D),$(PARTITION_RTL) $(COMMON_RTL),$(DECODER_SDC),DECODER_PARALLELISM=$(DECODER_PARALLELISM),,,rtl/partition)

.PHONY: synth-decoder
synth-decoder: $(DECODER_SYNTH)/synth.v

# Synthesis of the top
# The partitions are black boxes, timed by DECODER_LIB once a view exists.
TOP_SYNTH := $(BUILD)/cinclodes_fec/synth
TOP_SOURCES := $(TOP_RTL) rtl/partition/fec_decoder.v $(COMMON_RTL)
TOP_INPUTS := $(TOP_SOURCES) $(TOP_SDC) $(DECODER_LIB) tools/synth.tcl tools/tools.mk

$(TOP_SYNTH)/inputs.sha256: $(TOP_SDC) FORCE
	$(call update_stamp,$(TOP_INPUTS),DECODER_LIB=$(DECODER_LIB))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,cinclodes_fec,$(@D),$(TOP_SOURCES),$(TOP_SDC),,fec_decoder,$(DECODER_LIB))

.PHONY: synth-top
synth-top: $(TOP_SYNTH)/synth.v

# Cell counts of every synthesis of both levels
.PHONY: counts
counts: synth-decoder synth-top
	@$(cell_count_header)
	@$(foreach folder,$(sort $(dir $(wildcard $(BUILD)/fec_decoder/synth*/results.rpt $(BUILD)/cinclodes_fec/synth*/results.rpt))),$(call cell_count,$(folder:/=));)

# Stage that each level reaches in CI
# The checks below read the DEF, netlist and reports of this stage. The final
# stage keeps its DEF and netlist in final/.
DECODER_LAST_STAGE ?= final
TOP_LAST_STAGE ?= final
stage_files = $(BUILD)/$(1)/$(if $(filter final,$(2)),final/final,$(2))
DECODER_LAST := $(call stage_files,fec_decoder,$(DECODER_LAST_STAGE))
TOP_LAST := $(call stage_files,cinclodes_fec,$(TOP_LAST_STAGE))

ifneq ($(DECODER_LAST_STAGE),final)
$(DECODER_LAST).def: $(DECODER_LAYOUT)/$(DECODER_LAST_STAGE).odb
endif
ifneq ($(TOP_LAST_STAGE),final)
$(TOP_LAST).def: $(TOP_LAYOUT)/$(TOP_LAST_STAGE).odb
endif
$(DECODER_LAST).v: $(DECODER_LAST).def
$(TOP_LAST).v: $(TOP_LAST).def

.PHONY: layout-decoder layout-top
layout-decoder: $(DECODER_LAST).def $(DECODER_VIEWS)
layout-top: $(TOP_LAST).def

# Reference model
PYTHON ?= python3

.PHONY: model-test model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

model:
	$(MAKE) -C model/murphi

# Sign-off command
SIGNOFF_JOBS ?= 4
SIGNOFF ?= $(JOB_THREADS) $(SIGNOFF_JOBS) signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench bench-decoder bench-top
bench: bench-decoder bench-top

bench-decoder:
	$(SIGNOFF) run signoff/fec_decoder.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/fec_decoder.bench

bench-top:
	$(SIGNOFF) run signoff/cinclodes_fec.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/cinclodes_fec.bench

# Constraints and taps of the placed levels, before routing
DECODER_EARLY ?= $(DECODER_LAYOUT)/place.def
TOP_EARLY ?= $(TOP_LAYOUT)/place.def

$(DECODER_LAYOUT)/place.def: $(DECODER_LAYOUT)/place.odb
$(TOP_LAYOUT)/place.def: $(TOP_LAYOUT)/place.odb

.PHONY: early early-decoder early-top
early: early-decoder early-top

early-decoder: $(DECODER_EARLY)
	$(SIGNOFF) run signoff/fec_decoder.toml --early $(DECODER_EARLY) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/fec_decoder.early

early-top: $(TOP_EARLY)
	$(SIGNOFF) run signoff/cinclodes_fec.toml --early $(TOP_EARLY) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/cinclodes_fec.early

# Equivalence of the last netlist of each level with the RTL
# Scan outputs are tied off in the RTL and driven by the chains in the layout,
# so both sides leave them out, and scan_en is held low in the proof.
DECODER_EQUIV := $(DECODER_LAYOUT)/equiv

$(DECODER_EQUIV)/ref.sha256: FORCE
	$(call update_stamp,$(PARTITION_RTL) $(PARTITION_INCLUDES) $(COMMON_RTL) tools/equiv.mk,)

$(DECODER_EQUIV)/ref.v: $(DECODER_EQUIV)/ref.sha256
	@echo "reference of fec_decoder: $@"
	@$(call equiv_reference,fec_decoder,$@,$(PARTITION_RTL) $(COMMON_RTL),,scan_out,rtl/partition)

$(DECODER_EQUIV)/net.v: $(DECODER_LAST).v scripts/remove_output_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_output_ports.py $(DECODER_LAST).v $@ fec_decoder scan_out

$(DECODER_EQUIV)/proved: $(DECODER_EQUIV)/ref.v $(DECODER_EQUIV)/net.v $(DECODER_LAYOUT)/synth/synth.v \
		tools/equiv/fec_decoder.yaml
	@rm -f $@
	@$(call equiv_prove,fec_decoder,$(DECODER_LAYOUT))
	@touch $@

# The top's own logic, with the partitions as black boxes
TOP_EQUIV := $(TOP_LAYOUT)/equiv

$(TOP_EQUIV)/ref.sha256: FORCE
	$(call update_stamp,$(TOP_SOURCES) tools/equiv.mk,)

$(TOP_EQUIV)/ref.v: $(TOP_EQUIV)/ref.sha256
	@echo "reference of cinclodes_fec: $@"
	@$(call equiv_reference,cinclodes_fec,$@,$(TOP_SOURCES),fec_decoder,scan_out)

$(TOP_EQUIV)/net.v: $(TOP_LAST).v scripts/remove_output_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_output_ports.py $(TOP_LAST).v $@ cinclodes_fec scan_out

$(TOP_EQUIV)/proved: $(TOP_EQUIV)/ref.v $(TOP_EQUIV)/net.v $(TOP_LAYOUT)/synth/synth.v \
		tools/equiv/cinclodes_fec.yaml
	@rm -f $@
	@$(call equiv_prove,cinclodes_fec,$(TOP_LAYOUT))
	@touch $@

.PHONY: equiv equiv-decoder equiv-top
equiv: equiv-decoder equiv-top
equiv-decoder: $(DECODER_EQUIV)/proved
equiv-top: $(TOP_EQUIV)/proved

# Timing, constraint, macro and supply figures of the last stage
# A miss that signoff/pending lists under LEVEL/flow/ITEM is reported and passes.
SLACK_REPORTS := fec_decoder=$(DECODER_LAYOUT)/reports/$(DECODER_LAST_STAGE)/checks.txt \
	cinclodes_fec=$(TOP_LAYOUT)/reports/$(TOP_LAST_STAGE)/checks.txt

.PHONY: slack-check slack-check-bad
slack-check: $(DECODER_LAST).def $(TOP_LAST).def
	$(PYTHON) scripts/check_slack.py --pending signoff/pending $(SLACK_REPORTS)

# The check must fail on each bad report in tests/cases/slack_check.
slack-check-bad:
	@for report in tests/cases/slack_check/*.txt tests/cases/slack_check/absent.txt; do \
	  if $(PYTHON) scripts/check_slack.py --pending /dev/null \
	      bad_level=$$report > $(BUILD)/slack_check.bad.log 2>&1; then \
	    cat $(BUILD)/slack_check.bad.log; echo "slack check: passed $$report"; exit 1; \
	  else \
	    grep FAIL $(BUILD)/slack_check.bad.log; \
	    echo "slack check: failed on $$report, as it must"; \
	  fi; \
	done

# The partition's feed points must come out of the good case in
# tests/cases/partition_sources, and the script must fail on each bad one.
SOURCES_CASES := tests/cases/partition_sources

.PHONY: partition-sources-bad
partition-sources-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/partition_sources.py --master block $(SOURCES_CASES)/top_good.def \
	    $(SOURCES_CASES)/partition.def $(BUILD)/partition_sources.good.toml \
	  || { echo "partition sources: failed the good case"; exit 1; }
	@for top in $(SOURCES_CASES)/top_bad_*.def $(SOURCES_CASES)/absent.def; do \
	  if $(PYTHON) scripts/partition_sources.py --master block $$top $(SOURCES_CASES)/partition.def \
	      $(BUILD)/partition_sources.bad.toml > $(BUILD)/partition_sources.bad.log 2>&1; then \
	    echo "partition sources: passed $$top"; exit 1; \
	  else \
	    grep FAIL $(BUILD)/partition_sources.bad.log; \
	    echo "partition sources: failed on $$top, as it must"; \
	  fi; \
	done

include flow/scan_checks.mk
include flow/bench_cases.mk

# CI
# A step is a target with its real prerequisites, and CI_STEPS += NAME adds
# one.
CI_STEPS := model-test bench-decoder bench-top bench-cases synth-decoder synth-top \
	layout-decoder layout-top \
	vt-share check-layout check-final check-layout-bad slack-check slack-check-bad \
	partition-sources-bad \
	early-decoder early-top equiv-decoder equiv-top gate-decoder gate-top gate-bad \
	scan-plain-flop-bad

include flow/ci.mk

# Whole sign-off, outside CI
# Both levels to GDS, the sign-off command on the partition and then on the
# top (one whole run at a time), and the project's own checks on the results.
# SIGNOFF_RECORD=--record writes the figures of each level into runs/signoff.csv.
# SIGNOFF_RELEASE=1 holds both levels to the release bars, where nothing may be
# open and only the design's own bench counts. A release run cannot record.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
ifneq ($(SIGNOFF_RELEASE),)
ifneq ($(SIGNOFF_RECORD),)
$(error a release run cannot record: set SIGNOFF_RECORD or SIGNOFF_RELEASE, not both)
endif
endif
SIGNOFF_FLAGS := $(SIGNOFF_RECORD) $(if $(SIGNOFF_RELEASE),--release)
SIGNOFF_STEPS := signoff-decoder signoff-top bench-cases flat-timing gate power-ratios power-ratios-bad \
	slack-check vt-share check-final

.PHONY: signoff signoff-decoder signoff-top
# The partition is fed where the top's M7 straps meet its M6 pins, so its feed
# points are written afresh from the routed top as well.
signoff-decoder: gds
	$(PYTHON) scripts/partition_sources.py $(TOP_LAYOUT)/final/final.def $(DECODER_LAYOUT)/final/final.def \
		signoff/fec_decoder.sources.toml
	$(SIGNOFF) run signoff/fec_decoder.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fec_decoder \
		$(SIGNOFF_FLAGS)

# The bump feed points follow the routed grid, so they are written afresh.
signoff-top: gds
	$(PYTHON) scripts/bump_sources.py $(TOP_LAYOUT)/final/final.def signoff/cinclodes_fec.bumps.toml
	$(SIGNOFF) run signoff/cinclodes_fec.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cinclodes_fec \
		$(SIGNOFF_FLAGS)

# Every step runs, also after a failure, and build/signoff/steps.tsv keeps
# each result. The bench cases outside the sign-off runs use the bench that
# the top's sign-off built.
SIGNOFF_STEPS_FILE := $(BUILD)/signoff/steps.tsv

signoff:
	+@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_STEPS_FILE) && \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step FLAT_TOP_DIR=$(BUILD)/signoff/cinclodes_fec \
	      FLAT_PARTITION_DIR=$(BUILD)/signoff/fec_decoder BENCH_CASES_AFTER= \
	      BENCH_CASES_BENCH=$(BUILD)/signoff/cinclodes_fec/bench/obj/bench; then result=passed; else result=failed; fi; \
	  printf '%s\t%s\n' $$step $$result >> $(SIGNOFF_STEPS_FILE); \
	done; \
	awk -F '\t' '{ print } $$2 != "passed" { failed++ } END { exit failed > 0 }' $(SIGNOFF_STEPS_FILE)
