# Patched sources of each release: the frozen files with the patches of eco/, under build/
# Release 1.1 applies its three patches to the frozen 1.0 files. Release 1.2
# applies the same three, then its own, to a copy of its own.

BUILD ?= build
ECO_TREES := rtl tb model tests/cases
ECO_FILES = $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))

ECO_SRC := $(BUILD)/eco/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_PATCHES = $(ECO_RTL_PATCH) eco/bench.patch eco/model.patch

# ECO2_RTL_PATCH and the others can name a trial patch for one run.
ECO2_SRC := $(BUILD)/eco2/src
ECO2_RTL_PATCH ?= eco/1.2/rtl.patch
ECO2_BENCH_PATCH ?= eco/1.2/bench.patch
ECO2_MODEL_PATCH ?= eco/1.2/model.patch
ECO2_PATCHES = $(ECO_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) $(ECO2_MODEL_PATCH)

.PHONY: eco-sources-force

# Rules of one patched copy: $(1) target, $(2) folder, $(3) variable with its
# patches, in the order they apply. A patch must apply exactly, with neither
# fuzz nor offset, to the files as the patches before it left them.
define patched_sources
.PHONY: $(1)
$(1): $(2)/applied

# Makes started by recipes hash the files again at the same time, so each
# writes its own new stamp.
$(2)/inputs.sha256: eco-sources-force
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$($(3)) eco/patch.mk $$(ECO_FILES); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi

$(2)/applied: $(2)/inputs.sha256
	@rm -rf $(2)/tree
	@mkdir -p $(2)/tree
	@cp -r --parents $$(ECO_FILES) $(2)/tree/
	@for patch_file in $$($(3)); do \
	    log=$$$$(patch -p1 -d $(2)/tree --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$$$patch_file 2>&1); \
	    status=$$$$?; \
	    echo "$$$$log" | sed 's/^/  /'; \
	    if [ $$$$status -ne 0 ] || echo "$$$$log" | grep -q -e 'offset' -e 'fuzz'; then \
	        echo "eco: $$$$patch_file does not apply exactly to the frozen files and the patches before it"; \
	        exit 1; \
	    fi; \
	done
	@for tree in $$(ECO_TREES); do \
	    rm -rf $(2)/$$$$tree && mkdir -p $(2)/$$$$(dirname $$$$tree) && mv $(2)/tree/$$$$tree $(2)/$$$$tree; \
	done
	@rm -rf $(2)/tree
	@cp $$< $$@
	@echo "eco: sources in $(2)"
endef

$(eval $(call patched_sources,eco-sources,$(ECO_SRC),ECO_PATCHES))
$(eval $(call patched_sources,eco2-sources,$(ECO2_SRC),ECO2_PATCHES))

# The target must fail on a patch whose context no longer matches and on one
# that applies only at an offset, both made from the release's RTL patch:
# $(1) target, $(2) its sources target, $(3) variable of the first patch,
# $(4) folder.
define patched_sources_bad
.PHONY: $(1)
$(1):
	@rm -rf $(4) && mkdir -p $(4)
	@sed '0,/^ [^ ]/s/^ \(.*\)$$$$/ \1 changed/' $$($(3)) > $(4)/context.patch
	@python3 -c 'import re, sys; print(re.sub(r"@@ -(\d+)(,\d+)? \+(\d+)", lambda m: "@@ -%d%s +%d" % (int(m.group(1)) + 2, m.group(2) or "", int(m.group(3)) + 2), open(sys.argv[1]).read()), end="")' $$($(3)) > $(4)/offset.patch
	@for case in context offset; do \
	    if $$(MAKE) --no-print-directory -f eco/patch.mk $(2) BUILD=$(4)/$$$$case $(3)=$(4)/$$$$case.patch > $(4)/$$$$case.log 2>&1; then \
	        echo "$(1): the $$$$case patch was applied"; exit 1; \
	    fi; \
	    grep -q 'does not apply exactly' $(4)/$$$$case.log || { echo "$(1): $$$$case failed for another reason"; cat $(4)/$$$$case.log; exit 1; }; \
	    echo "$(1): $$$$case patch refused"; \
	done
endef

$(eval $(call patched_sources_bad,eco-sources-bad,eco-sources,ECO_RTL_PATCH,$(BUILD)/eco/bad))
$(eval $(call patched_sources_bad,eco2-sources-bad,eco2-sources,ECO2_RTL_PATCH,$(BUILD)/eco2/bad))
