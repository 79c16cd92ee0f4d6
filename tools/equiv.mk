# Equivalence checker commands for the Makefile

EQCHECK ?= eqcheck
# as the job files in tools/equiv/ set them
EQUIV_THREADS := 4

# Slow-corner cell views in every Vt, since layout repair may choose SLVT,
# and the register file macros, which are compared at their pins
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# Reference of one level, written from its RTL
# $(1) top module, $(2) output file, $(3) RTL files, $(4) black boxes, $(5) outputs to leave out,
# $(6) include folders
equiv_reference = mkdir -p $(dir $(2)) && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	$(addprefix --remove-port ,$(5)) $(addprefix -I ,$(6)) --findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# Proof of one level, by the job file tools/equiv/LEVEL.yaml
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the level's real folder and reads equiv/ and synth/.
# $(1) level, $(2) level folder
equiv_prove = job=$$(realpath tools/equiv/$(1).yaml) && cd "$$(realpath $(2))" && \
	$(JOB_THREADS) $(EQUIV_THREADS) $(EQCHECK) --config "$$job" > equiv/run.log 2>&1; \
	status=$$?; grep -h "Verdict" equiv/run.log | tail -1; \
	if [ $$status -ne 0 ]; then grep -h "diagnosis\|Found difference\|why" equiv/run.log | head -12; \
	echo "$(1): not proved equal to the RTL (exit $$status)"; exit 1; fi
