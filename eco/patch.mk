# Release 1.1 sources: the frozen files with the patches of eco/, under build/

BUILD ?= build
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch
ECO_TREES := rtl tb model tests/cases
ECO_FILES = $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))

.PHONY: eco-sources eco-sources-force
eco-sources: $(ECO_SRC)/applied

# Makes started by recipes hash the files again at the same time, so each
# writes its own new stamp.
$(ECO_SRC)/inputs.sha256: eco-sources-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(ECO_PATCHES) eco/patch.mk $(ECO_FILES); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# A patch must apply exactly, with neither fuzz nor offset.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/tree
	@mkdir -p $(ECO_SRC)/tree
	@cp -r --parents $(ECO_FILES) $(ECO_SRC)/tree/
	@for patch_file in $(ECO_PATCHES); do \
	    log=$$(patch -p1 -d $(ECO_SRC)/tree --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file 2>&1); \
	    status=$$?; \
	    echo "$$log" | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || echo "$$log" | grep -q -e 'offset' -e 'fuzz'; then \
	        echo "eco: $$patch_file does not apply exactly to the frozen files"; \
	        exit 1; \
	    fi; \
	done
	@for tree in $(ECO_TREES); do \
	    rm -rf $(ECO_SRC)/$$tree && mkdir -p $(ECO_SRC)/$$(dirname $$tree) && mv $(ECO_SRC)/tree/$$tree $(ECO_SRC)/$$tree; \
	done
	@rm -rf $(ECO_SRC)/tree
	@cp $< $@
	@echo "eco: sources in $(ECO_SRC)"

# The target must fail on a patch whose context no longer matches and on one
# that applies only at an offset, both made from the first patch.
ECO_BAD := $(BUILD)/eco/bad
ECO_BAD_FROM := $(firstword $(ECO_PATCHES))

.PHONY: eco-sources-bad
eco-sources-bad:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@sed '0,/^ [^ ]/s/^ \(.*\)$$/ \1 changed/' $(ECO_BAD_FROM) > $(ECO_BAD)/context.patch
	@python3 -c 'import re, sys; print(re.sub(r"@@ -(\d+)(,\d+)? \+(\d+)", lambda m: "@@ -%d%s +%d" % (int(m.group(1)) + 2, m.group(2) or "", int(m.group(3)) + 2), open(sys.argv[1]).read()), end="")' $(ECO_BAD_FROM) > $(ECO_BAD)/offset.patch
	@for case in context offset; do \
	    if $(MAKE) --no-print-directory -f eco/patch.mk eco-sources BUILD=$(ECO_BAD)/$$case ECO_PATCHES=$(ECO_BAD)/$$case.patch > $(ECO_BAD)/$$case.log 2>&1; then \
	        echo "eco-sources-bad: the $$case patch was applied"; exit 1; \
	    fi; \
	    grep -q 'does not apply exactly' $(ECO_BAD)/$$case.log || { echo "eco-sources-bad: $$case failed for another reason"; cat $(ECO_BAD)/$$case.log; exit 1; }; \
	    echo "eco-sources-bad: $$case patch refused"; \
	done
