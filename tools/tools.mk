# Tool commands for the Makefile

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
GATESYN ?= gatesyn

# Netlist simulation for the power ratios
# Verilator's trace of the whole bench stopped the power tool's VCD reader
# ("stoll"), so the simulator's own Verilator-compatible build makes it.
VERILATE ?= poppy verilate
SYNTH_THREADS ?= 8

# Synthesis of one level
# $(1) top module, $(2) output folder, $(3) RTL files, $(4) SDC file,
# $(5) parameters (NAME=VALUE), $(6) black boxes, $(7) Liberty views of hardened blocks,
# $(8) include folders
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_BLOCK_LIBS='$(7)' SYNTH_INCLUDES='$(8)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(JOB_THREADS) $(SYNTH_THREADS) $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Cell counts of finished syntheses
# Buffers and tie cells are counted apart, because the sign-off size limit
# leaves them out.
cell_count_header = printf '%-36s %9s %9s %9s %9s %7s %11s\n' \
	folder cells registers buffers logic blocks area_um2
cell_count = awk -v folder='$(1)' ' \
	$$1 == "cells" && NF == 2 { cells = $$2 } \
	$$1 == "registers" { registers = $$2 } \
	$$1 == "area" { area = $$2 } \
	FILENAME ~ /cells.rpt$$/ && $$3 ~ /^(BUF|HB|TIEHI|TIELO)/ { buffers += $$1 } \
	FILENAME ~ /cells.rpt$$/ && $$3 ~ /^fakeregfile|^fec_decoder/ { blocks += $$1 } \
	END { printf "%-36s %9d %9d %9d %9d %7d %11.1f\n", folder, cells, registers, \
	      buffers, cells - buffers, blocks, area }' \
	$(1)/results.rpt $(1)/cells.rpt
