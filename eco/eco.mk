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

# The patched copies exist once the patches are applied
$(ECO_RTL_FILES): $(ECO_SRC)/applied
	@true

# Layout of the fix: the edit on spares, the changed nets routed with every
# other net held, their wiring spliced back, and the final views. Each step
# is redone when its inputs change content.
BASE_BUILD := build/flow$(GRADE_SUFFIX)
ECO_FLOW := $(ECO_BUILD)/flow$(GRADE_SUFFIX)
ECO_LOGS := $(ECO_FLOW)/logs
FIX_SETTINGS := flow/settings.tcl flow/common.tcl tools/layout_options.tcl $(GRADE_FLOW)
FIX_ENV = FLOW_BUILD=$(ECO_FLOW) FIX_BASE=$(BASE_BUILD) FIX_BUILD=$(ECO_FLOW)

.PHONY: eco-base eco-fix eco-route eco-layout

ifeq ($(FIX_LAYOUT),)
$(ECO_LOGS):
	@mkdir -p $@
endif

# $(call eco_stamp,NAME,INPUTS,COMMAND)
define eco_stamp
$(ECO_FLOW)/$(1).inputs: $(2) FORCE | $(ECO_LOGS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(ECO) $(1) changed"; fi
endef

# Run a layout step of the fix: $(1) script, $(2) log
define fix_step
@echo "== $(ECO) $(2)"
@$(FIX_ENV) $(LAYOUT) -log $(ECO_LOGS)/$(2).log $(1) > /dev/null 2>&1 \
  || { tail -20 $(ECO_LOGS)/$(2).log; echo "$(ECO) $(2) failed, see $(ECO_LOGS)/$(2).log"; exit 1; }
@! grep -E $(LAYOUT_ERRORS) $(ECO_LOGS)/$(2).log
endef

# Synthesis of the patched RTL, the fix's reference netlist
$(eval $(call eco_stamp,synth,$(ECO_SRC)/applied $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTH) period $(CORE_CLK_PERIOD)))
$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.inputs
	@echo "== $(ECO) synth"
	@RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH) $(DESIGN) $@ constraints/func.sdc $(ECO_FLOW)/reports > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/synth.log; echo "$(ECO) synth failed, see $(ECO_LOGS)/synth.log"; exit 1; }
	@grep -E 'cells|area|slack' $(ECO_FLOW)/reports/synth_results.rpt

# The base: release 1.3's final layout of the grade, rebuilt by the flow,
# whose DEF must equal the one that release 1.3 was signed off on
$(ECO_FLOW)/base.checked: $(BASE_BUILD)/final.odb $(ECO_DIR)/base.sha256 | $(ECO_LOGS)
	@echo "== $(ECO) base $(BASE_BUILD)/final.def against release 1.3's"
	@grep -F " $(BASE_BUILD)/final.def" $(ECO_DIR)/base.sha256 | sha256sum -c \
	  || { echo "$(BASE_BUILD)/final.def is not release 1.3's final DEF"; exit 1; }
	@touch $@

# The edit on spares, on the base's database
$(eval $(call eco_stamp,fix,$(ECO_DIR)/fix.tcl flow/spare_fix.tcl flow/corners.tcl $(FIX_SETTINGS) $(BASE_BUILD)/final.odb,$(LAYOUT) period $(CORE_CLK_PERIOD)))
$(ECO_FLOW)/fix.odb: $(ECO_FLOW)/fix.inputs $(ECO_FLOW)/base.checked
	$(call fix_step,$(ECO_DIR)/fix.tcl,fix)
	@grep -E '^(  |decode|read bus|irq_register|moved|scan|changed|spares)' $(ECO_LOGS)/fix.log

# The changed nets routed, every other net held
$(eval $(call eco_stamp,route,flow/spare_route.tcl $(FIX_SETTINGS) $(ECO_FLOW)/fix.odb,$(LAYOUT)))
$(ECO_FLOW)/routed_changed.def: $(ECO_FLOW)/route.inputs
	$(call fix_step,flow/spare_route.tcl,route)
	@grep -E '^(held|nets to route)|Total wire length =' $(ECO_LOGS)/route.log

$(ECO_FLOW)/spliced.def: $(ECO_FLOW)/routed_changed.def flow/spare_splice.py
	@echo "== $(ECO) splice"
	@python3 flow/spare_splice.py $(ECO_FLOW)/fix.def $< $(ECO_FLOW)/changed_nets.txt $@ $(ECO_FLOW)/route_drc.rpt

# Final database, DEF, netlist and parasitics
$(eval $(call eco_stamp,finish,flow/spare_finish.tcl flow/corners.tcl $(FIX_SETTINGS) $(CORNER_FILES) constraints/func.sdc $(ECO_FLOW)/spliced.def,$(LAYOUT) period $(CORE_CLK_PERIOD)))
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/finish.inputs flow/spare_layers.py
	$(call fix_step,flow/spare_finish.tcl,finish)
	@cat $(ECO_FLOW)/reports/final_slack.rpt
	@python3 flow/spare_layers.py $(BASE_BUILD)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/changed_nets.txt \
	  > $(ECO_FLOW)/reports/layers.rpt
	@cat $(ECO_FLOW)/reports/layers.rpt

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb
	@true

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/gds_merge.py | $(ECO_LOGS)
	@echo "== $(ECO) gds"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd design_def=$(ECO_FLOW)/final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; echo "$(ECO) gds failed, see $(ECO_LOGS)/gds.log"; exit 1; }

eco-base: $(ECO_FLOW)/base.checked
eco-synth: $(ECO_FLOW)/synth.v
eco-fix: $(ECO_FLOW)/fix.odb
eco-route: $(ECO_FLOW)/spliced.def
eco-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/synth.v

# Hand-off, project scripts and sign-off of the fixed layout: the targets
# above this file's include, run on the fix's folders. The scan shift
# simulation traces its chains from the fixed database.
ECO_MAKE = $(MAKE) --no-print-directory FIX_LAYOUT=1 FLOW_BUILD=$(ECO_FLOW) CONFIG=$(ECO_CONFIG) VIEW=$(ECO_CONFIG) \
  HANDOFF=$(ECO_BUILD)/handoff$(GRADE_SUFFIX) VIEWS_CHECK=$(ECO_BUILD)/views_check$(GRADE_SUFFIX) \
  MEASURE_BUILD=$(ECO_BUILD)/measure$(GRADE_SUFFIX) SCAN_DB=$(ECO_FLOW)/final.odb RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-handoff eco-views eco-signoff-one eco-signoff-run eco-measure eco-picture eco-sram-init eco-equiv eco-equiv-fails

eco-handoff: eco-layout
	@$(ECO_MAKE) handoff

eco-views: eco-layout
	@$(ECO_MAKE) views

eco-measure: eco-layout
	@$(ECO_MAKE) measure

eco-picture: eco-layout
	@$(ECO_MAKE) layout-picture

eco-sram-init: eco-layout
	@$(ECO_MAKE) sram-init

eco-equiv: eco-layout
	@$(ECO_MAKE) fix-equiv

eco-signoff-run: eco-layout
	@$(ECO_MAKE) signoff-run

eco-signoff-one: eco-layout
	@$(ECO_MAKE) signoff-one

# Equivalence of the fixed netlist with the patched RTL, guided by the
# patched synthesis's stages, with the used spare flop paired with the
# register that it implements; in the fix's own folders (FIX_LAYOUT),
# where RTL_FILES is the patched copy. fix-equiv-fails must find a
# difference in a copy with one spare gate of the fix swapped for another.
.PHONY: fix-equiv fix-equiv-fails
fix-equiv: $(FLOW_BUILD)/final.v
	@echo "== equiv: $(FLOW_BUILD)/final.v against the patched RTL, where no answer is a failure"
	@EQUIV_STAGES=$(FLOW_BUILD)/synth_stages EQUIV_RENAME=$(FLOW_BUILD)/registers.txt \
	  tools/equiv.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/../equiv$(GRADE_SUFFIX)

fix-equiv-fails: $(FLOW_BUILD)/final.v
	@echo "== equiv on $(FLOW_BUILD)/final.v with the fix's read_0 AO22 made an OA22, which must differ"
	@mkdir -p $(FLOW_BUILD)/../equiv_fails$(GRADE_SUFFIX)
	@python3 tests/cases/equiv_spare_swap.py $(FLOW_BUILD)/final.v $(FLOW_BUILD)/../equiv_fails$(GRADE_SUFFIX)/swapped.v
	@cmp -s $(FLOW_BUILD)/final.v $(FLOW_BUILD)/../equiv_fails$(GRADE_SUFFIX)/swapped.v \
	  && { echo "no gate was swapped"; exit 1; } || true
	@EQUIV_STAGES=$(FLOW_BUILD)/synth_stages EQUIV_RENAME=$(FLOW_BUILD)/registers.txt \
	  tools/equiv.sh $(FLOW_BUILD)/../equiv_fails$(GRADE_SUFFIX)/swapped.v $(FLOW_BUILD)/../equiv_fails$(GRADE_SUFFIX) different

eco-equiv-fails: eco-layout
	@$(ECO_MAKE) fix-equiv-fails

# Worst setup at SS and hold at FF of the fix's new paths and of the
# registers it joins, in both modes, on the fixed layout's own extraction
# unless sign-off's SPEFs are given; it judges nothing
FIX_SPEF_SLOW ?= $(FLOW_BUILD)/final.spef
FIX_SPEF_FAST ?= $(FLOW_BUILD)/final.spef
.PHONY: fix-timing eco-timing
fix-timing: $(FLOW_BUILD)/final.odb
	@mkdir -p $(MEASURE_BUILD)
	@for mode in func shift; do \
	  MEASURE_DB=$(FLOW_BUILD)/final.odb MEASURE_SPEF_SLOW=$(FIX_SPEF_SLOW) MEASURE_SPEF_FAST=$(FIX_SPEF_FAST) \
	    MEASURE_MODE=$$mode MEASURE_SPARES=$(FLOW_BUILD)/used_spares.txt \
	    $(LAYOUT) -log $(MEASURE_BUILD)/fix_timing_$$mode.log scripts/fix_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(MEASURE_BUILD)/fix_timing_$$mode.log; exit 1; }; \
	  grep -E '^measuring| (setup SS|hold FF) ' $(MEASURE_BUILD)/fix_timing_$$mode.log; \
	done

eco-timing: eco-layout
	@$(ECO_MAKE) fix-timing

# The fix's own checks, each seen to fail on a faulty case: a register
# that no longer follows the read data bus, a bus with a third load, a
# register under another name, spare flops on another clock, unstitched
# scan chains, spare NAND2 cells that are NOR2 cells, an interrupt term
# without enable bit 0, a reset branch from the wrong stage, a reset
# branch through a buffer with an open input, a changed net typed as a
# clock, a changed net that the routing session would hold, a changed net
# that the router returns unrouted, and a router violation of a changed
# net. The expect line of a case is an extended regular expression, which
# the first FAIL line of a fix case's log must match. On a route case the
# fix itself passes, and the expression must match the first FAIL line of
# the routing session's log.
FIX_CASES := fix_hold_inverted fix_bus_extra_load fix_register_renamed fix_flop_clock fix_scan_unstitched \
  fix_decode_spare_nor fix_enable_cut fix_reset_cut fix_reset_open fix_irq_clock_net
ROUTE_CASES := route_net_special
.PHONY: eco-fix-fails
eco-fix-fails: $(ECO_FLOW)/fix.odb
	@for case in $(FIX_CASES); do \
	  echo "== $(ECO) fix on tests/cases/$$case.tcl, which must fail"; \
	  mkdir -p $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case; \
	  FIX_CASE=tests/cases/$$case.tcl FLOW_BUILD=$(ECO_FLOW) FIX_BASE=$(BASE_BUILD) FIX_BUILD=$(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case \
	    $(LAYOUT) -log $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log $(ECO_DIR)/fix.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(FAIL|applying|changed|connected|disconnected|renamed)' $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log; \
	  if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
	  expected=$$(sed -n 's/^# expect //p' tests/cases/$$case.tcl); \
	  grep -m1 '^FAIL ' $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log | grep -qE "^FAIL $$expected" \
	    || { echo "fault not found: $$expected"; exit 1; }; \
	  echo "the fault of tests/cases/$$case.tcl was found"; \
	done
	@for case in $(ROUTE_CASES); do \
	  echo "== $(ECO) route after the fix on tests/cases/$$case.tcl, which must fail"; \
	  mkdir -p $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case; \
	  FIX_CASE=tests/cases/$$case.tcl FLOW_BUILD=$(ECO_FLOW) FIX_BASE=$(BASE_BUILD) FIX_BUILD=$(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case \
	    $(LAYOUT) -log $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log $(ECO_DIR)/fix.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log; echo "the fix failed on tests/cases/$$case.tcl"; exit 1; }; \
	  grep -E '^(applying|changed|connected)' $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/fix.log; \
	  FLOW_BUILD=$(ECO_FLOW) FIX_BASE=$(BASE_BUILD) FIX_BUILD=$(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case \
	    $(LAYOUT) -log $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/route.log flow/spare_route.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(nets to route|FAIL|Error)' $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/route.log; \
	  if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
	  expected=$$(sed -n 's/^# expect //p' tests/cases/$$case.tcl); \
	  grep -m1 '^FAIL ' $(ECO_BUILD)/cases$(GRADE_SUFFIX)/$$case/route.log | grep -qE "^FAIL $$expected" \
	    || { echo "fault not found: $$expected"; exit 1; }; \
	  echo "the fault of tests/cases/$$case.tcl was found"; \
	done
	@echo "== $(ECO) splice on tests/cases/splice_net_unrouted.sh, which must fail"
	@sh tests/cases/splice_net_unrouted.sh $(ECO_FLOW)/routed_changed.def $(ECO_BUILD)/cases$(GRADE_SUFFIX)/unrouted.def
	@python3 flow/spare_splice.py $(ECO_FLOW)/fix.def $(ECO_BUILD)/cases$(GRADE_SUFFIX)/unrouted.def $(ECO_FLOW)/changed_nets.txt \
	  $(ECO_BUILD)/cases$(GRADE_SUFFIX)/unrouted_spliced.def $(ECO_FLOW)/route_drc.rpt > $(ECO_BUILD)/cases$(GRADE_SUFFIX)/splice.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/cases$(GRADE_SUFFIX)/splice.log; \
	  if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
	  expected=$$(sed -n 's/^# expect //p' tests/cases/splice_net_unrouted.sh); \
	  grep -qF "FAIL $$expected" $(ECO_BUILD)/cases$(GRADE_SUFFIX)/splice.log || { echo "fault not found: $$expected"; exit 1; }; \
	  echo "the fault of tests/cases/splice_net_unrouted.sh was found"
	@echo "== $(ECO) splice on tests/cases/splice_violation.sh, which must fail"
	@sh tests/cases/splice_violation.sh $(ECO_FLOW)/route_drc.rpt $(ECO_BUILD)/cases$(GRADE_SUFFIX)/route_drc.rpt
	@python3 flow/spare_splice.py $(ECO_FLOW)/fix.def $(ECO_FLOW)/routed_changed.def $(ECO_FLOW)/changed_nets.txt \
	  $(ECO_BUILD)/cases$(GRADE_SUFFIX)/violation_spliced.def $(ECO_BUILD)/cases$(GRADE_SUFFIX)/route_drc.rpt \
	  > $(ECO_BUILD)/cases$(GRADE_SUFFIX)/violation.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/cases$(GRADE_SUFFIX)/violation.log; \
	  if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
	  expected=$$(sed -n 's/^# expect //p' tests/cases/splice_violation.sh); \
	  grep -qF "FAIL $$expected" $(ECO_BUILD)/cases$(GRADE_SUFFIX)/violation.log || { echo "fault not found: $$expected"; exit 1; }; \
	  echo "the fault of tests/cases/splice_violation.sh was found"

