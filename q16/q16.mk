# Derivative with 16 queues

# The derivative's RTL, testbench and model are patched copies in
# build/q16/src. GRADE=q16, or TARGET-q16, builds it in folders and views
# of its own.
Q16 := q16
Q16_BUILD := build/$(Q16)
Q16_SRC := $(Q16_BUILD)/src
Q16_PATCHES := $(wildcard $(Q16)/rtl.patch $(Q16)/tb.patch $(Q16)/model.patch)
Q16_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
Q16_RTL_FILES := $(addprefix $(Q16_SRC)/,rtl/mdi_pkg.sv $(filter-out rtl/mdi_pkg.sv,$(sort $(wildcard rtl/*.sv))))

ifeq ($(GRADE),$(Q16))
RTL_FILES := $(Q16_RTL_FILES)
endif

# Time the ECO rounds on sign-off's extraction of each round's start, so
# that their hold figures agree with sign-off's; this file is among the
# derivative's layout sources
Q16_ECO_EXTRACT := yes

.PHONY: q16-sources

# Redo the copies when a source or a patch changes content
$(Q16_SRC).inputs: $(Q16_SOURCES) $(Q16_PATCHES) FORCE
	@mkdir -p $(Q16_BUILD)
	@sha256sum $(Q16_SOURCES) $(Q16_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(Q16) sources changed"; fi

$(Q16_SRC)/applied: $(Q16_SRC).inputs
	@echo "== $(Q16) sources"
	@rm -rf $(Q16_SRC) && mkdir -p $(Q16_SRC)
	@cp -r rtl tb model $(Q16_SRC)/
	@for patch in $(Q16_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(Q16_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@find $(Q16_SRC) -name '*.orig' -delete
	@touch $@

q16-sources: $(Q16_SRC)/applied

$(Q16_RTL_FILES): $(Q16_SRC)/applied
	@true
