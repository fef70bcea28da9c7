# Metal-only fixes on the layouts of release 1.3
#
# A fix's RTL, testbench and model changes are patches in eco/NAME/, which
# make applies to copies of rtl/, tb/ and model/ in build/NAME/src, so that
# the locked sources stay as they are. Synthesis of the patched copy is the
# fix's reference netlist. The layout of the fix starts from the grade's
# release 1.3 final database, which the flow above rebuilds, and whose
# DEF must equal the one that release 1.3 was signed off on.

ECO := eco1
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/model.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := $(CONFIG)_$(ECO)

.PHONY: eco-sources eco-synth

# The patched copies, redone when a source or a patch changes content
$(ECO_SRC).inputs: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(ECO) sources changed"; fi

$(ECO_SRC)/applied: $(ECO_SRC).inputs
	@echo "== $(ECO) sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@touch $@

eco-sources: $(ECO_SRC)/applied
