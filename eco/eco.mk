# ECOs of the top on the released routed databases
# The 1.0 sources and layout rules stay as they are. Release 1.1 changes the
# routed 1.0 top, and release 1.2 the routed 1.1 top. Each release's patched
# copy of the sources is synthesized apart, and its ECO file is applied to a
# copy of the routed top that it changes, in a level folder of its own.

include eco/patch.mk
include eco/netlist.mk

# Release 1.1
ECO_FILE ?= eco/cinclodes_fec.eco
ECO_SYNTH := $(BUILD)/eco/synth
ECO_BASE_NETLIST := $(TOP_LAYOUT)/route.v
ECO_TOP_FILE := $(BUILD)/eco/cinclodes_fec.eco
ECO_LAYOUT := $(BUILD)/cinclodes_fec_eco
ECO_START := $(TOP_LAYOUT)/route
ECO_FROZEN_START := $(TOP_LAYOUT)/final/final.def
ECO_SIGNOFF_CONFIG := signoff/cinclodes_fec_eco.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/cinclodes_fec_eco
ECO_LEVEL_FLOW := flow/cinclodes_fec/eco.tcl flow/cinclodes_fec_eco/setup.tcl flow/cinclodes_fec_eco/eco.tcl

# The routing stage writes the netlist that the ECO file is written against.
$(TOP_LAYOUT)/route.v: $(TOP_LAYOUT)/route.odb

# The map's vote and member registers and the crossbar's blame lie past the
# generator's exact-comparison budget, and random patterns never show that
# the release 1.1 change reaches them, so their cones are copied by name. The
# first ECO file left 17 of them with the 1.0 logic (runs/eco_layout_1.rst).
ECO_TARGETS := --target 'u_map.late_count*/D' --target 'u_map.members*/D' --target 'u_map.open*/D' \
	--target 'u_map.voted*/D' --target 'u_crossbar.blame*/D'

# Release 1.2
# It starts from the 1.1 ECO stage's database, before filler, whose netlist
# the 1.2 ECO file is written against.
ECO2_FILE ?= eco/1.2/cinclodes_fec.eco
ECO2_SYNTH := $(BUILD)/eco2/synth
ECO2_BASE_NETLIST := $(ECO_LAYOUT)/eco.v
ECO2_TOP_FILE := $(BUILD)/eco2/cinclodes_fec.eco
ECO2_LAYOUT := $(BUILD)/cinclodes_fec_eco2
ECO2_START := $(ECO_LAYOUT)/eco
ECO2_FROZEN_START := $(ECO_LAYOUT)/final/final.def
ECO2_SIGNOFF_CONFIG := signoff/cinclodes_fec_eco2.toml
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/cinclodes_fec_eco2
ECO2_LEVEL_FLOW := flow/cinclodes_fec_eco/setup.tcl flow/cinclodes_fec_eco2/setup.tcl flow/cinclodes_fec_eco2/eco.tcl

# The crossbar's start of an epoch no longer waits for the abort fill. Its
# registers lie past the generator's exact-comparison budget, and random
# patterns never show the change, so the first 1.2 ECO file left them with
# the 1.1 logic and the sign-off's equivalence failed on all ten. Their cones
# are copied by name (runs/eco2_flow_1.rst). [[] is a literal bracket, which
# keeps popped out.
ECO2_TARGETS := --target 'u_crossbar.epoch_start*/D' --target 'u_crossbar.in_epoch*/D' \
	--target 'u_crossbar.participants*/D' --target 'u_crossbar.pop[[]*/D'

# The early drop of a dark lane reaches the map's decision on so few of the
# default 16,384 random patterns that a copied cone stopped at a net that only
# looked equal, and the self-check failed on u_map.decided. With four times the
# patterns the cut points hold.
ECO2_PATTERNS := --patterns 65536

# Rules of one release: $(1) variable prefix (ECO), $(2) target suffix (eco),
# $(3) target that writes its patched sources. The variables above name its
# files and folders.
define eco_release

# Full synthesis of the patched top, with the settings of the 1.0 top
# Only the top's own RTL is patched. The partition and the common wrappers
# are the frozen files, which the partition's sign-off read.
$(1)_TOP_SOURCES := $$(addprefix $$($(1)_SRC)/,$$(TOP_RTL)) rtl/partition/fec_decoder.v $$(COMMON_RTL)
$(1)_TOP_INPUTS := $$($(1)_TOP_SOURCES) $$(TOP_SDC) $$(DECODER_LIB) tools/synth.tcl tools/tools.mk

$$($(1)_SYNTH)/inputs.sha256: $$(TOP_SDC) $(3) FORCE
	$$(call update_stamp,$$($(1)_TOP_INPUTS),DECODER_LIB=$$(DECODER_LIB))

$$($(1)_SYNTH)/synth.v: $$($(1)_SYNTH)/inputs.sha256
	$$(call synthesize,cinclodes_fec,$$(@D),$$($(1)_TOP_SOURCES),$$(TOP_SDC),,fec_decoder,$$(DECODER_LIB))

.PHONY: synth-$(2)
synth-$(2): $$($(1)_SYNTH)/synth.v

# ECO file from the routed netlist that the release changes and the patched synthesis
$$(eval $$(call eco_netlist_file,$(2)-netlist,$$($(1)_TOP_FILE),$$($(1)_BASE_NETLIST),$$($(1)_SYNTH),$$($(1)_TARGETS) $$($(1)_PATTERNS)))

# The committed ECO file must be the one that the generator writes now.
.PHONY: $(2)-file-check $(2)-file-check-bad
$(2)-file-check: $$($(1)_TOP_FILE)
	@if diff -u $$($(1)_FILE) $$($(1)_TOP_FILE) > $$(dir $$($(1)_TOP_FILE))file_check.diff 2>&1; then \
	  echo "eco file: $$($(1)_FILE) equals the file generated from $$($(1)_BASE_NETLIST) and $$($(1)_SYNTH)/synth.v"; \
	else \
	  head -40 $$(dir $$($(1)_TOP_FILE))file_check.diff; \
	  echo "FAIL eco file: $$($(1)_FILE) differs from the generated $$($(1)_TOP_FILE)"; exit 1; \
	fi

# The comparison must fail on a copy without its first connect line, and
# on a file that is not there.
$(2)-file-check-bad: $$($(1)_TOP_FILE)
	@awk '!dropped && /^connect / { dropped = 1; next } { print }' $$($(1)_FILE) > $$(dir $$($(1)_TOP_FILE))bad.eco
	@for file in $$(dir $$($(1)_TOP_FILE))bad.eco $$(dir $$($(1)_TOP_FILE))absent.eco; do \
	  if $$(MAKE) --no-print-directory $(2)-file-check $(1)_FILE=$$$$file > $$(dir $$($(1)_TOP_FILE))file_check.bad.log 2>&1; then \
	    cat $$(dir $$($(1)_TOP_FILE))file_check.bad.log; echo "eco file check: passed $$$$file"; exit 1; \
	  fi; \
	  grep FAIL $$(dir $$($(1)_TOP_FILE))file_check.bad.log; \
	  echo "eco file check: failed on $$$$file, as it must"; \
	done

# ECO layout level
# It starts from a copy of the routed top that the release changes, and
# flow/stages/eco.tcl applies the ECO file with the level's own hand edits.
$(1)_FINAL_DEF := $$($(1)_LAYOUT)/final/final.def
$(1)_FINAL_NETLIST := $$($(1)_LAYOUT)/final/final.v
$(1)_FINAL_GDS := $$($(1)_LAYOUT)/final/final.gds
$(1)_LEVEL := $$(notdir $$($(1)_LAYOUT))
$(1)_STAGE_FLOW := $$(FLOW_COMMON) flow/cinclodes_fec/setup.tcl $$($(1)_LEVEL_FLOW) flow/eco_file.tcl \
	tools/eco_repair_settings.tcl constraints/cinclodes_fec.sdc

$$($(1)_LAYOUT)/route.odb: $$($(1)_START).odb
	@mkdir -p $$(@D)
	for extension in odb def v; do cp $$($(1)_START).$$$$extension $$(@D)/route.$$$$extension; done

$$($(1)_LAYOUT)/eco.odb: $$($(1)_LAYOUT)/route.odb flow/stages/eco.tcl $$($(1)_STAGE_FLOW) $$($(1)_FILE)
	$$(call run_stage,$$($(1)_LEVEL),flow/stages/eco.tcl,eco,FLOW_ECO_FILE=$$($(1)_FILE),$$(PNR_ROUTE))

$$($(1)_LAYOUT)/eco.def $$($(1)_LAYOUT)/eco.v: $$($(1)_LAYOUT)/eco.odb

$$($(1)_LAYOUT)/fill.odb: $$($(1)_LAYOUT)/eco.odb flow/stages/fill.tcl
	$$(call run_stage,$$($(1)_LEVEL),flow/stages/fill.tcl,fill)

$$($(1)_LAYOUT)/final.odb $$($(1)_FINAL_DEF) &: $$($(1)_LAYOUT)/fill.odb flow/stages/final.tcl
	$$(call run_stage,$$($(1)_LEVEL),flow/stages/final.tcl,final)

$$($(1)_FINAL_NETLIST): $$($(1)_FINAL_DEF)

$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF) $$(DECODER_LAYOUT)/final/final.gds flow/gds.py
	$$(call merge_gds,$$($(1)_LEVEL),$$(TOP_GDS_LEFS),$$(DECODER_LAYOUT)/final/final.gds)

.PHONY: layout-$(2) gds-$(2)
layout-$(2): $$($(1)_FINAL_DEF)
gds-$(2): $$($(1)_FINAL_GDS)

# Pictures of the ECO top
# Both are drawn from the ECO stage's DEF, because route.def in the level
# folder is the copied start. The second shows the cells that the stage
# changed. The routed picture is drawn at 0.2 um a pixel, which keeps it
# under 1 MB.
$$($(1)_LAYOUT)/eco_route.png: $$($(1)_LAYOUT)/eco.odb flow/picture.tcl
	LAYOUT_DEF=$$($(1)_LAYOUT)/eco.def LAYOUT_PNG=$$@ LAYOUT_HIDDEN_LAYERS= LAYOUT_RESOLUTION=0.2 \
		$$(LAYOUT_PICTURE_ENV) $$(LAYOUT_VIEWER) flow/picture.tcl > $$($(1)_LAYOUT)/logs/picture_eco_route.log 2>&1 \
		|| { tail -20 $$($(1)_LAYOUT)/logs/picture_eco_route.log; exit 1; }

$$($(1)_LAYOUT)/eco_cells.png: $$($(1)_LAYOUT)/eco.odb flow/eco_picture.tcl $$($(1)_FILE)
	LAYOUT_DEF=$$($(1)_LAYOUT)/eco.def LAYOUT_CHANGES=$$($(1)_LAYOUT)/reports/eco/changes.txt \
		LAYOUT_ECO_FILE=$$($(1)_FILE) LAYOUT_PNG=$$@ $$(LAYOUT_PICTURE_ENV) $$(ECO_PICTURE_VIEWER) \
		flow/eco_picture.tcl > $$($(1)_LAYOUT)/logs/picture_eco_cells.log 2>&1 \
		|| { tail -20 $$($(1)_LAYOUT)/logs/picture_eco_cells.log; exit 1; }
	@grep '^highlighted' $$($(1)_LAYOUT)/logs/picture_eco_cells.log

.PHONY: pictures-$(2)
pictures-$(2): $$($(1)_LAYOUT)/eco_route.png $$($(1)_LAYOUT)/eco_cells.png

# Equivalence of the ECO netlist with the patched RTL
# The proof runs beside the patched synthesis, whose stages give the hints,
# with the job file of the 1.0 top.
$(1)_EQUIV := $$(dir $$($(1)_SYNTH))equiv

$$($(1)_EQUIV)/ref.sha256: $(3) FORCE
	$$(call update_stamp,$$($(1)_TOP_SOURCES) tools/equiv.mk,)

$$($(1)_EQUIV)/ref.v: $$($(1)_EQUIV)/ref.sha256
	@echo "reference of the patched cinclodes_fec: $$@"
	@$$(call equiv_reference,cinclodes_fec,$$@,$$($(1)_TOP_SOURCES),fec_decoder,scan_out)

$$($(1)_EQUIV)/net.v: $$($(1)_FINAL_NETLIST) scripts/remove_output_ports.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/remove_output_ports.py $$($(1)_FINAL_NETLIST) $$@ cinclodes_fec scan_out

$$($(1)_EQUIV)/proved: $$($(1)_EQUIV)/ref.v $$($(1)_EQUIV)/net.v $$($(1)_SYNTH)/synth.v \
		tools/equiv/cinclodes_fec.yaml
	@rm -f $$@
	@$$(call equiv_prove,cinclodes_fec,$$(dir $$($(1)_SYNTH)))
	@touch $$@

# A failed proof passes only while signoff/pending lists it under
# LEVEL/equiv/netlist, and is printed as open.
.PHONY: equiv-$(2)
equiv-$(2): $$($(1)_EQUIV)/ref.v $$($(1)_EQUIV)/net.v $$($(1)_SYNTH)/synth.v
	@if $$(MAKE) --no-print-directory $$($(1)_EQUIV)/proved; then \
	  if grep -q '^$$($(1)_LEVEL)/equiv/netlist' signoff/pending; then \
	    echo "FAIL equiv-$(2): proved, but signoff/pending still lists it; remove the row"; exit 1; \
	  fi; \
	elif grep -q '^$$($(1)_LEVEL)/equiv/netlist' signoff/pending; then \
	  echo "OPEN equiv-$(2): the ECO netlist is not proved equal to the patched RTL; pending: \
	    $$$$(grep '^$$($(1)_LEVEL)/equiv/netlist' signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	else \
	  exit 1; \
	fi

# Sign-off of the ECO top
# The partition keeps its 1.0 sign-off, which the levels check reads from
# its run folder. The bump feed points follow the routed grid, which the ECO
# keeps, so they are written afresh from the ECO top. The configuration reads
# the exceptions to the frozen start layout from $(1)_FROZEN: the cells that
# the ECO file removes or adds as flops, and for the sign-off also the cells
# that the ECO stage moved, which only the two final layouts show.
$(1)_FROZEN := $$(dir $$($(1)_SYNTH))frozen.toml

$$($(1)_FROZEN): $$($(1)_FILE) scripts/eco_frozen.py FORCE
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/eco_frozen.py $$($(1)_FILE) $$@

# frozen-$(2) writes the full list, for the sign-off or a run of its frozen check.
.PHONY: bench-$(2) frozen-$(2) signoff-$(2)
bench-$(2): $(3) $$($(1)_FROZEN)
	$$(SIGNOFF) run $$($(1)_SIGNOFF_CONFIG) --only $$($(1)_BENCH_CHECKS) -j $$(SIGNOFF_JOBS) \
		--out $$($(1)_SIGNOFF_DIR).bench

frozen-$(2): $$($(1)_FINAL_DEF) $$($(1)_FROZEN_START) scripts/eco_frozen.py
	@mkdir -p $$(dir $$($(1)_FROZEN))
	$$(PYTHON) scripts/eco_frozen.py $$($(1)_FILE) $$($(1)_FROZEN) $$($(1)_FROZEN_START) $$($(1)_FINAL_DEF)

signoff-$(2): $$($(1)_FINAL_GDS) $$($(1)_SYNTH)/synth.v frozen-$(2)
	$$(PYTHON) scripts/bump_sources.py $$($(1)_FINAL_DEF) signoff/cinclodes_fec.bumps.toml
	$$(SIGNOFF) run $$($(1)_SIGNOFF_CONFIG) -j $$(SIGNOFF_JOBS) --out $$($(1)_SIGNOFF_DIR) \
		$$(SIGNOFF_FLAGS)
endef

ECO_PICTURE_VIEWER ?= openroad -gui -no_splash -exit
ECO_BENCH_CHECKS ?= $(BENCH_CHECKS)

# Coverage and mutants count only when every run passes on the clean RTL. The
# 1.2 top's uncorrectable run does not yet (signoff/pending), so its bench step
# leaves both out, which saves CI about half an hour; make signoff-eco2 runs them.
ECO2_BENCH_CHECKS ?= lock,design,bench

$(eval $(call eco_release,ECO,eco,eco-sources))
$(eval $(call eco_release,ECO2,eco2,eco2-sources))
