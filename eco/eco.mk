# Release 1.1: the ECO of the top on the released routed database
# The 1.0 sources and layout rules stay as they are. The patched copy of the
# sources is synthesized apart, and the ECO file is applied to a copy of the
# routed 1.0 top in a level folder of its own.

include eco/patch.mk

ECO_SRC ?= $(BUILD)/eco/src
ECO_FILE ?= eco/cinclodes_fec.eco

# Full synthesis of the patched top, with the settings of the 1.0 top
# Only the top's own RTL is patched. The partition and the common wrappers
# are the frozen files, which the partition's sign-off read.
ECO_SYNTH := $(BUILD)/eco/synth
ECO_TOP_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_RTL)) rtl/partition/fec_decoder.v $(COMMON_RTL)
ECO_TOP_INPUTS := $(ECO_TOP_SOURCES) $(TOP_SDC) $(DECODER_LIB) tools/synth.tcl tools/tools.mk

$(ECO_SYNTH)/inputs.sha256: $(TOP_SDC) eco-sources FORCE
	$(call update_stamp,$(ECO_TOP_INPUTS),DECODER_LIB=$(DECODER_LIB))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	$(call synthesize,cinclodes_fec,$(@D),$(ECO_TOP_SOURCES),$(TOP_SDC),,fec_decoder,$(DECODER_LIB))

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/synth.v

# ECO file from the routed 1.0 netlist and the patched synthesis
# The generator's rules in eco/netlist.mk write ECO_TOP_FILE from these two.
ECO_BASE_NETLIST := $(TOP_LAYOUT)/route.v
ECO_TOP_SYNTH := $(ECO_SYNTH)
ECO_TOP_FILE := $(BUILD)/eco/cinclodes_fec.eco

$(TOP_LAYOUT)/route.v: $(TOP_LAYOUT)/route.odb

include eco/netlist.mk

# The committed ECO file must be the one that the generator writes now.
.PHONY: eco-file-check eco-file-check-bad
eco-file-check: $(ECO_TOP_FILE)
	@if diff -u $(ECO_FILE) $(ECO_TOP_FILE) > $(BUILD)/eco/file_check.diff 2>&1; then \
	  echo "eco file: $(ECO_FILE) equals the file generated from $(ECO_BASE_NETLIST) and $(ECO_TOP_SYNTH)/synth.v"; \
	else \
	  head -40 $(BUILD)/eco/file_check.diff; \
	  echo "FAIL eco file: $(ECO_FILE) differs from the generated $(ECO_TOP_FILE)"; exit 1; \
	fi

# The comparison must fail on a copy without its first connect line, and
# on a file that is not there.
eco-file-check-bad: $(ECO_TOP_FILE)
	@awk '!dropped && /^connect / { dropped = 1; next } { print }' $(ECO_FILE) > $(BUILD)/eco/bad.eco
	@for file in $(BUILD)/eco/bad.eco $(BUILD)/eco/absent.eco; do \
	  if $(MAKE) --no-print-directory eco-file-check ECO_FILE=$$file > $(BUILD)/eco/file_check.bad.log 2>&1; then \
	    cat $(BUILD)/eco/file_check.bad.log; echo "eco file check: passed $$file"; exit 1; \
	  fi; \
	  grep FAIL $(BUILD)/eco/file_check.bad.log; \
	  echo "eco file check: failed on $$file, as it must"; \
	done

# ECO layout level
# It starts from the routed 1.0 top, the input of that level's own ECO stage,
# and flow/cinclodes_fec_eco/eco.tcl applies the ECO file in the same stage.
ECO_LAYOUT := $(BUILD)/cinclodes_fec_eco
ECO_FINAL_DEF := $(ECO_LAYOUT)/final/final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final/final.v
ECO_FINAL_GDS := $(ECO_LAYOUT)/final/final.gds
ECO_LEVEL_FLOW := $(FLOW_COMMON) flow/cinclodes_fec/setup.tcl flow/cinclodes_fec/eco.tcl \
	flow/cinclodes_fec_eco/setup.tcl flow/cinclodes_fec_eco/eco.tcl constraints/cinclodes_fec.sdc

$(ECO_LAYOUT)/route.odb: $(TOP_LAYOUT)/route.odb
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/route.odb $(TOP_LAYOUT)/route.def $(TOP_LAYOUT)/route.v $(@D)/

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/route.odb flow/stages/eco.tcl $(ECO_LEVEL_FLOW) $(ECO_FILE)
	$(call run_stage,cinclodes_fec_eco,flow/stages/eco.tcl,eco,FLOW_ECO_FILE=$(ECO_FILE),$(PNR_ROUTE))

$(ECO_LAYOUT)/fill.odb: $(ECO_LAYOUT)/eco.odb flow/stages/fill.tcl
	$(call run_stage,cinclodes_fec_eco,flow/stages/fill.tcl,fill)

$(ECO_LAYOUT)/final.odb $(ECO_FINAL_DEF) &: $(ECO_LAYOUT)/fill.odb flow/stages/final.tcl
	$(call run_stage,cinclodes_fec_eco,flow/stages/final.tcl,final)

$(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(DECODER_LAYOUT)/final/final.gds flow/gds.py
	$(call merge_gds,cinclodes_fec_eco,$(TOP_GDS_LEFS),$(DECODER_LAYOUT)/final/final.gds)

.PHONY: layout-eco gds-eco
layout-eco: $(ECO_FINAL_DEF)
gds-eco: $(ECO_FINAL_GDS)

# Pictures of the ECO top
# Both are drawn from the ECO stage's DEF, because route.def in this folder is
# the copied 1.0 layout. The second shows the cells that the stage changed.
ECO_PICTURE_VIEWER ?= openroad -gui -no_splash -exit

# The routed picture is drawn at 0.2 um a pixel, which keeps it under 1 MB.
$(ECO_LAYOUT)/eco_route.png: $(ECO_LAYOUT)/eco.odb flow/picture.tcl
	LAYOUT_DEF=$(ECO_LAYOUT)/eco.def LAYOUT_PNG=$@ LAYOUT_HIDDEN_LAYERS= LAYOUT_RESOLUTION=0.2 \
		$(LAYOUT_PICTURE_ENV) $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO_LAYOUT)/logs/picture_eco_route.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/logs/picture_eco_route.log; exit 1; }

$(ECO_LAYOUT)/eco_cells.png: $(ECO_LAYOUT)/eco.odb flow/eco_picture.tcl $(ECO_FILE)
	LAYOUT_DEF=$(ECO_LAYOUT)/eco.def LAYOUT_CHANGES=$(ECO_LAYOUT)/reports/eco/changes.txt \
		LAYOUT_ECO_FILE=$(ECO_FILE) LAYOUT_PNG=$@ $(LAYOUT_PICTURE_ENV) $(ECO_PICTURE_VIEWER) \
		flow/eco_picture.tcl > $(ECO_LAYOUT)/logs/picture_eco_cells.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/logs/picture_eco_cells.log; exit 1; }
	@grep '^highlighted' $(ECO_LAYOUT)/logs/picture_eco_cells.log

.PHONY: pictures-eco
pictures-eco: $(ECO_LAYOUT)/eco_route.png $(ECO_LAYOUT)/eco_cells.png

# Equivalence of the ECO netlist with the patched RTL
# The proof runs in $(BUILD)/eco, beside the patched synthesis whose stages
# give the hints, with the job file of the 1.0 top.
ECO_EQUIV := $(BUILD)/eco/equiv

$(ECO_EQUIV)/ref.sha256: eco-sources FORCE
	$(call update_stamp,$(ECO_TOP_SOURCES) tools/equiv.mk,)

$(ECO_EQUIV)/ref.v: $(ECO_EQUIV)/ref.sha256
	@echo "reference of the patched cinclodes_fec: $@"
	@$(call equiv_reference,cinclodes_fec,$@,$(ECO_TOP_SOURCES),fec_decoder,scan_out)

$(ECO_EQUIV)/net.v: $(ECO_FINAL_NETLIST) scripts/remove_output_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_output_ports.py $(ECO_FINAL_NETLIST) $@ cinclodes_fec scan_out

$(ECO_EQUIV)/proved: $(ECO_EQUIV)/ref.v $(ECO_EQUIV)/net.v $(ECO_SYNTH)/synth.v \
		tools/equiv/cinclodes_fec.yaml
	@rm -f $@
	@$(call equiv_prove,cinclodes_fec,$(BUILD)/eco)
	@touch $@

# A failed proof passes only while signoff/pending lists it under
# cinclodes_fec_eco/equiv/netlist, and is printed as open.
.PHONY: equiv-eco
equiv-eco: $(ECO_EQUIV)/ref.v $(ECO_EQUIV)/net.v $(ECO_SYNTH)/synth.v
	@if $(MAKE) --no-print-directory $(ECO_EQUIV)/proved; then \
	  if grep -q '^cinclodes_fec_eco/equiv/netlist' signoff/pending; then \
	    echo "FAIL equiv-eco: proved, but signoff/pending still lists it; remove the row"; exit 1; \
	  fi; \
	elif grep -q '^cinclodes_fec_eco/equiv/netlist' signoff/pending; then \
	  echo "OPEN equiv-eco: the ECO netlist is not proved equal to the patched RTL; pending: \
	    $$(grep '^cinclodes_fec_eco/equiv/netlist' signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	else \
	  exit 1; \
	fi

# Sign-off of the ECO top
# The partition keeps its 1.0 sign-off, which the levels check reads from
# its run folder. The bump feed points follow the routed grid, which the ECO
# keeps, so they are written afresh from the ECO top. The configuration reads
# the exceptions to the frozen 1.0 layout from ECO_FROZEN: the cells that the
# ECO file removes or adds as flops, and for the sign-off also the cells that
# the ECO stage moved, which only the two final layouts show.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/cinclodes_fec_eco
ECO_FROZEN := $(BUILD)/eco/frozen.toml

$(ECO_FROZEN): $(ECO_FILE) scripts/eco_frozen.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_frozen.py $(ECO_FILE) $@

.PHONY: bench-eco signoff-eco
ECO_BENCH_CHECKS ?= $(BENCH_CHECKS)

bench-eco: eco-sources $(ECO_FROZEN)
	$(SIGNOFF) run signoff/cinclodes_fec_eco.toml --only $(ECO_BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/cinclodes_fec_eco.bench

signoff-eco: $(ECO_FINAL_GDS) $(ECO_SYNTH)/synth.v $(TOP_LAYOUT)/final/final.def scripts/eco_frozen.py
	@mkdir -p $(dir $(ECO_FROZEN))
	$(PYTHON) scripts/eco_frozen.py $(ECO_FILE) $(ECO_FROZEN) $(TOP_LAYOUT)/final/final.def $(ECO_FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py $(ECO_FINAL_DEF) signoff/cinclodes_fec.bumps.toml
	$(SIGNOFF) run signoff/cinclodes_fec_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR) \
		$(SIGNOFF_FLAGS)

# The project's own checks on the ECO top, for make signoff
ECO_SIGNOFF_CHECKS ?= flat-timing-eco gate-decoder gate-top-eco power-ratios-eco power-ratios-bad \
	scan-chains-eco slack-check-eco vt-share-eco check-final-eco
