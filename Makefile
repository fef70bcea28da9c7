# Loggia-MDI build

include tools/tools.mk

# Speed grades and the derivative
# Release 1.1 is the 1.0625 GHz grade, with core_clk at 941 ps. GRADE=1250
# builds the 1.25 GHz grade, with core_clk at 800 ps, beside it in folders
# and views of its own, and so does TARGET-1250 for any target. GRADE=q16
# and TARGET-q16 build the derivative with 16 queues at 941 ps.
GRADES := 1250
DERIVATIVES := q16
GRADE ?=
ifeq ($(GRADE),)
CORE_CLK_PERIOD := 941
else ifeq ($(GRADE),1250)
CORE_CLK_PERIOD := 800
else ifeq ($(GRADE),q16)
CORE_CLK_PERIOD := 941
else
$(error GRADE=$(GRADE) is no grade; give GRADE=1250 or GRADE=q16, or none for 1.0625 GHz)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
export CORE_CLK_PERIOD

%-1250:
	@$(MAKE) --no-print-directory GRADE=1250 $*

%-q16:
	@$(MAKE) --no-print-directory GRADE=q16 $*

DESIGN := loggia_mdi
CONFIG := $(DESIGN)$(GRADE_SUFFIX)
FLOW_BUILD := build/flow$(GRADE_SUFFIX)
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
OPENROAD ?= openroad
RTL_FILES ?= rtl/mdi_pkg.sv $(filter-out rtl/mdi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
include q16/q16.mk
export FLOW_BUILD FLOW_HOME FLOW_THREADS RTL_FILES

# A grade's own flow settings and steps are in files named after it
GRADE_FLOW := $(if $(GRADE),$(sort $(wildcard flow/*_$(GRADE).tcl)))
FLOW_GRADE := $(GRADE)
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_options.tcl $(GRADE_FLOW)
SKEW_SCHEDULE := constraints/skew_schedule$(GRADE_SUFFIX).tsv
export FLOW_GRADE SKEW_SCHEDULE
CORNER_FILES := flow/corners.tcl $(SKEW_SCHEDULE)
LOGS := $(FLOW_BUILD)/logs

.PHONY: all synth floorplan scan pdn place stitch detail-place cts shift-balance global-route route eco finish gds layout-picture placed-picture handoff signoff signoff-one signoff-run flow ci-flow \
        check-flow check-flow-fails check-floorplan check-floorplan-fails signoff-early clean-flow FORCE

all: detail-place

$(FLOW_BUILD) $(LOGS):
	@mkdir -p $@

# Content stamps
# A stage is redone only when the content of its inputs changes, not their
# dates: its stamp holds the hashes of its inputs and of its command, and
# is written only when these differ from the last run.
define stamp
$(FLOW_BUILD)/$(1).inputs: $(2) FORCE | $(FLOW_BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Run one layout stage: flow/NAME.tcl reads the previous checkpoint and
# writes NAME.odb and NAME.def, or CHECKPOINT.odb and .def if given
define layout_stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) constraints/func.sdc $(2),$(LAYOUT) period $(CORE_CLK_PERIOD)))
$(FLOW_BUILD)/$(or $(3),$(1)).odb: $(FLOW_BUILD)/$(1).inputs | $(LOGS)
	@echo "== $(1)"
	@$(LAYOUT) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@! grep -E $(LAYOUT_ERRORS) $(LOGS)/$(1).log
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTH) $(RTL_FILES) period $(CORE_CLK_PERIOD)))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs | $(LOGS)
	@echo "== synth"
	@$(SYNTH) $(DESIGN) $@ constraints/func.sdc $(FLOW_BUILD)/reports > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; echo "synth failed, see $(LOGS)/synth.log"; exit 1; }
	@grep -E 'cells|area|slack' $(FLOW_BUILD)/reports/synth_results.rpt

# Layout stages, each on the checkpoint of the one before. The floorplan
# also reads the pins of release 1.1 from its abstract.
FLOORPLAN_INPUTS := flow/release_pins.lef flow/floorplan_pins.tcl
$(eval $(call layout_stage,floorplan,$(FLOW_BUILD)/synth.v $(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/scan_swap.odb))
$(eval $(call layout_stage,place,$(FLOW_BUILD)/pdn.odb flow/spares.tcl))
$(eval $(call layout_stage,stitch,$(FLOW_BUILD)/place.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_BUILD)/stitch.odb $(CORNER_FILES)))
$(eval $(call layout_stage,cts,$(FLOW_BUILD)/detail_place.odb $(CORNER_FILES)))
$(eval $(call layout_stage,shift_balance,$(FLOW_BUILD)/cts.odb $(CORNER_FILES) constraints/shift.sdc))
$(eval $(call layout_stage,route,$(FLOW_BUILD)/shift_balance.odb $(CORNER_FILES) flow/route_clock.tcl))
# Global route alone, beside the routing stage, to judge a layout
$(eval $(call layout_stage,global_route,$(FLOW_BUILD)/shift_balance.odb $(CORNER_FILES)))

# Post-route ECO: two rounds and a report, each a session of its own. In
# the 1.25 GHz grade, and in the derivative as q16/q16.mk sets, each round
# times the layout that it starts from on OpenROAD's extraction of its
# DEF, as sign-off does (review row L7). Release 1.1's grade keeps the
# layout's own extraction, so that its layout stays as signed off.
EXTRACT = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO_EXTRACT := $(if $(filter 1250,$(GRADE)),yes,$(if $(filter $(Q16),$(GRADE)),$(Q16_ECO_EXTRACT)))
$(eval $(call stamp,eco,flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) constraints/func.sdc $(FLOW_BUILD)/route.odb $(CORNER_FILES) constraints/shift.sdc,$(LAYOUT) $(if $(ECO_EXTRACT),$(EXTRACT)) period $(CORE_CLK_PERIOD)))
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs | $(LOGS)
	@echo "== eco"
	@for step in 1:route 2:eco_1 report:eco; do \
	  round=$${step%%:*}; start=$${step#*:}; \
	  if [ -n "$(ECO_EXTRACT)" ]; then \
	    EXTRACT_STAGE=$$start $(EXTRACT) -log $(LOGS)/extract_$$start.log flow/extract.tcl > /dev/null 2>&1 \
	      || { tail -20 $(LOGS)/extract_$$start.log; echo "extraction of $$start failed, see $(LOGS)/extract_$$start.log"; exit 1; }; \
	    ! grep -E $(LAYOUT_ERRORS) $(LOGS)/extract_$$start.log || exit 1; \
	  fi; \
	  ECO_ROUND=$$round ECO_EXTRACTION=$(if $(ECO_EXTRACT),signoff,layout) $(LAYOUT) -log $(LOGS)/eco_$$round.log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/eco_$$round.log; echo "eco round $$round failed, see $(LOGS)/eco_$$round.log"; exit 1; }; \
	  ! grep -E $(LAYOUT_ERRORS) $(LOGS)/eco_$$round.log || exit 1; \
	done

$(eval $(call layout_stage,finish,$(FLOW_BUILD)/eco.odb $(CORNER_FILES),final))

# GDS: the final DEF with the kit's cell layouts
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/gds_merge.py | $(LOGS)
	@echo "== gds"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd design_def=$(FLOW_BUILD)/final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; echo "gds failed, see $(LOGS)/gds.log"; exit 1; }

# Layout picture for the README, generated and committed: the placed
# cells of the final DEF shaded by unit, one picture a grade. KLayout
# runs with -z, because it crashes on drawing text under -zz.
LAYOUT_PICTURE := doc/layout$(GRADE_SUFFIX).png
$(LAYOUT_PICTURE): $(FLOW_BUILD)/final.odb flow/layout_image.py | $(LOGS)
	@echo "== layout picture"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/layout_image.py -rd design_def=$(FLOW_BUILD)/final.def -rd png=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOGS)/layout_image.log 2>&1 \
	  || { tail -20 $(LOGS)/layout_image.log; exit 1; }

# Picture of a layout that is not yet routed, from its repaired global
# route, generated and committed like the one above
PLACED_PICTURE := doc/layout$(GRADE_SUFFIX)_placed.png
$(PLACED_PICTURE): $(FLOW_BUILD)/global_route.odb flow/layout_image.py | $(LOGS)
	@echo "== placed picture"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/layout_image.py -rd design_def=$(FLOW_BUILD)/global_route.def -rd png=$@ \
	  -rd stage="the repaired global route" \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOGS)/placed_image.log 2>&1 \
	  || { tail -20 $(LOGS)/placed_image.log; exit 1; }

placed-picture: $(PLACED_PICTURE)

# Hand-off views, one corner a session
# Each view's header names the last commit of the layout's sources, so
# that a view rebuilt from the same sources reads as its committed copy.
# The views of a grade carry its name, and their header names the last
# commit of the layout sources of that grade. The files of other grades
# and the global route trial, which feeds no view, are left out. The
# derivative's sources include the patches of its RTL and q16/q16.mk, which
# chooses the extraction that its ECO rounds time on.
HANDOFF := build/handoff$(GRADE_SUFFIX)
VIEWS := views
VIEW := $(CONFIG)
VIEW_SOURCES := rtl constraints flow scripts/view_ports.tcl tools/synth.tcl tools/tools.mk tools/layout_options.tcl ':!flow/global_route.tcl' \
  ':!flow/spare_*' ':!flow/layout_image.py' \
  $(if $(filter $(Q16),$(GRADE)),$(Q16)/rtl.patch $(Q16)/q16.mk) \
  $(foreach grade,$(filter-out $(GRADE),$(GRADES) $(DERIVATIVES)),':!*_$(grade).*')
VIEW_COMMIT = $(or $(shell git log -1 --abbrev=12 --format=%h -- $(VIEW_SOURCES) 2> /dev/null),unknown)
VIEW_CHANGES = $(if $(shell git status --porcelain -- $(VIEW_SOURCES) 2> /dev/null), with uncommitted changes)
HANDOFF_HEADER = Written by make handoff from the layout sources of commit $(VIEW_COMMIT)$(VIEW_CHANGES)
HANDOFF_VIEWS := $(HANDOFF)/$(VIEW).gds $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW).v \
  $(HANDOFF)/$(VIEW)_slow.lib $(HANDOFF)/$(VIEW)_fast.lib \
  $(HANDOFF)/$(VIEW)_slow.spef $(HANDOFF)/$(VIEW)_fast.spef \
  $(HANDOFF)/$(VIEW)_skew_slow.tsv $(HANDOFF)/$(VIEW)_skew_fast.tsv
$(eval $(call stamp,handoff,$(FLOW_BUILD)/final.odb flow/handoff.tcl scripts/view_ports.tcl $(CORNER_FILES) constraints/func.sdc,$(HANDOFF_HEADER) period $(CORE_CLK_PERIOD)))
$(HANDOFF)/$(VIEW)_%.lib: $(FLOW_BUILD)/handoff.inputs | $(LOGS)
	@mkdir -p $(HANDOFF)
	@echo "== handoff $*"
	@HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(VIEW) HANDOFF_HEADER='$(HANDOFF_HEADER)' \
	  $(LAYOUT) -log $(LOGS)/handoff_$*.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/handoff_$*.log; echo "handoff failed, see $(LOGS)/handoff_$*.log"; exit 1; }
	@! grep -E $(LAYOUT_ERRORS) $(LOGS)/handoff_$*.log
$(HANDOFF)/$(VIEW)_slow.spef $(HANDOFF)/$(VIEW)_skew_slow.tsv $(HANDOFF)/$(VIEW)_views.sdc \
  $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW).v $(HANDOFF)/func.sdc: $(HANDOFF)/$(VIEW)_slow.lib
	@true
$(HANDOFF)/$(VIEW)_fast.spef $(HANDOFF)/$(VIEW)_skew_fast.tsv: $(HANDOFF)/$(VIEW)_fast.lib
	@true
$(HANDOFF)/$(VIEW).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan_swap.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
stitch: $(FLOW_BUILD)/stitch.odb
detail-place: $(FLOW_BUILD)/detail_place.odb
cts: $(FLOW_BUILD)/cts.odb
shift-balance: $(FLOW_BUILD)/shift_balance.odb
route: $(FLOW_BUILD)/route.odb
global-route: $(FLOW_BUILD)/global_route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
layout-picture: $(LAYOUT_PICTURE)

# The functional constraints go with the budgets of the grade as numbers
handoff: $(HANDOFF_VIEWS) $(HANDOFF)/func.sdc constraints/shift.sdc $(SKEW_SCHEDULE)
	cp constraints/shift.sdc $(SKEW_SCHEDULE) $(HANDOFF)/
	@ls $(HANDOFF)

# Commit-ready copies of the LEF and Liberty views, refused while the
# layout's sources have changes that no commit holds
views: $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW)_slow.lib $(HANDOFF)/$(VIEW)_fast.lib
	@for view in $^; do head -1 $$view; done | grep -q "uncommitted" \
	  && { echo "views: the layout sources have uncommitted changes; commit them, then make views"; exit 1; } || true
	@mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/
	@head -1 $(VIEWS)/$(VIEW).lef

# Hand-off checks
# The Liberty models against flat timing of the routed block, and the
# abstract in a top of its own: routed there from its LEF, then timed
# from each Liberty with stand-in registers for its neighbours. Each
# -fails target runs a check on a faulty view that a case under
# tests/cases makes, and requires every fault that the case lists.
VIEWS_CHECK := build/views_check$(GRADE_SUFFIX)
VIEWS_LINES := '^(PASS|FAIL|NOTE|  [^ ]|measuring|reading|comparing|saved|timing|top of|budgets|placing|placed|routing|routed|liberty check|abstract|made|Error)'

.PHONY: views liberty-check liberty-check-fails abstract-check abstract-check-fails

$(VIEWS_CHECK):
	@mkdir -p $@

# Run a check script in a fresh layout session: $(1) script, $(2) log,
# $(3) more settings
define view_check
$(3) VIEWS_DIR=$(VIEWS_CHECK) VIEWS_HANDOFF=$(HANDOFF) VIEWS_NAME=$(VIEW) VIEWS_SDC=$(HANDOFF)/$(VIEW)_views.sdc \
  $(LAYOUT) -log $(VIEWS_CHECK)/$(2).log $(1) > /dev/null 2>&1; \
  status=$$?; grep -E $(VIEWS_LINES) $(VIEWS_CHECK)/$(2).log
endef

# Require a run to fail with every fault that its case lists for the
# check: $(1) case, $(2) log, $(3) check
define expect_view_faults
if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
  sed -n 's/^# expect $(3) //p' $(1) | while read -r expected; do \
    grep -qE "^FAIL $$expected:" $(VIEWS_CHECK)/$(2).log || { echo "fault not found: $$expected"; exit 1; }; \
  done || exit 1; \
  echo "every fault of $(1) was found"
endef

# Flat timing of the routed block, at each corner
$(VIEWS_CHECK)/arcs_flat_%.tsv: $(FLOW_BUILD)/final.odb $(HANDOFF)/$(VIEW)_views.sdc \
  scripts/liberty_check.tcl scripts/view_ports.tcl | $(VIEWS_CHECK)
	@echo "== flat timing $*"
	@$(call view_check,scripts/liberty_check.tcl,flat_$*,VIEWS_CORNER=$* VIEWS_SIDE=flat VIEWS_DB=$(FLOW_BUILD)/final.odb); \
	  exit $$status

# Every port's setup, hold and clock-to-output arcs of each model
liberty-check: $(VIEWS_CHECK)/arcs_flat_slow.tsv $(VIEWS_CHECK)/arcs_flat_fast.tsv \
  $(HANDOFF)/$(VIEW)_slow.lib $(HANDOFF)/$(VIEW)_fast.lib
	@failed=0; \
	for corner in slow fast; do \
	  echo "== liberty-check $$corner"; \
	  $(call view_check,scripts/liberty_check.tcl,liberty_$$corner,VIEWS_CORNER=$$corner VIEWS_SIDE=model); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

liberty-check-fails: $(VIEWS_CHECK)/arcs_flat_slow.tsv $(HANDOFF)/$(VIEW)_slow.lib
	@echo "== liberty-check on tests/cases/liberty_arc_removed.tcl, which must fail"
	@tclsh tests/cases/liberty_arc_removed.tcl $(HANDOFF)/$(VIEW)_slow.lib $(VIEWS_CHECK)/arc_removed_slow.lib
	@$(call view_check,scripts/liberty_check.tcl,liberty_fails,VIEWS_CORNER=slow VIEWS_SIDE=model \
	  VIEWS_LIB=$(VIEWS_CHECK)/arc_removed_slow.lib); \
	  $(call expect_view_faults,tests/cases/liberty_arc_removed.tcl,liberty_fails,liberty)

# The abstract routed in a top, then each model timed there
abstract-check: $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW)_skew_slow.tsv $(HANDOFF)/$(VIEW)_skew_fast.tsv \
  $(HANDOFF)/$(VIEW)_slow.lib $(HANDOFF)/$(VIEW)_fast.lib | $(VIEWS_CHECK)
	@failed=0; \
	echo "== abstract-check routing"; \
	$(call view_check,scripts/abstract_check.tcl,abstract_route,VIEWS_LEF=$(HANDOFF)/$(VIEW).lef); \
	[ $$status -eq 0 ] || failed=1; \
	for corner in slow fast; do \
	  echo "== abstract-check timing $$corner"; \
	  $(call view_check,scripts/abstract_timing.tcl,abstract_timing_$$corner,VIEWS_CORNER=$$corner); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# A LEF with a pin off its track, a LEF without its obstructions and a
# Liberty with one arc taken out
abstract-check-fails: $(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW)_skew_slow.tsv $(HANDOFF)/$(VIEW)_slow.lib | $(VIEWS_CHECK)
	@for fault in pin_off_track no_obstruction; do \
	  echo "== abstract-check on tests/cases/abstract_$$fault.tcl, which must fail"; \
	  tclsh tests/cases/abstract_$$fault.tcl $(HANDOFF)/$(VIEW).lef $(VIEWS_CHECK)/$$fault.lef || exit 1; \
	  $(call view_check,scripts/abstract_check.tcl,abstract_$$fault,VIEWS_LEF=$(VIEWS_CHECK)/$$fault.lef); \
	  $(call expect_view_faults,tests/cases/abstract_$$fault.tcl,abstract_$$fault,abstract); \
	done
	@echo "== abstract-check on tests/cases/liberty_arc_removed.tcl, which must fail"
	@tclsh tests/cases/liberty_arc_removed.tcl $(HANDOFF)/$(VIEW)_slow.lib $(VIEWS_CHECK)/arc_removed_slow.lib
	@$(call view_check,scripts/abstract_timing.tcl,abstract_arc_removed,VIEWS_CORNER=slow \
	  VIEWS_LIB=$(VIEWS_CHECK)/arc_removed_slow.lib); \
	  $(call expect_view_faults,tests/cases/liberty_arc_removed.tcl,abstract_arc_removed,abstract)

SIGNOFF_SCRIPTS += liberty-check abstract-check

# Sign-off of one configuration: every stage from a clean checkout to GDS,
# the sign-off command and the project's own scripts, which are added to
# SIGNOFF_SCRIPTS. signoff-one-1250 signs off the 1.25 GHz grade.
SIGNOFF_SCRIPTS ?=
signoff-one: $(FLOW_BUILD)/final.gds handoff
	@echo "== sign-off of $(CONFIG)"
	@failed=""; \
	for step in signoff-run $(SIGNOFF_SCRIPTS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(CONFIG) failed:$$failed"; exit 1; fi; \
	echo "$(CONFIG) passed the sign-off command and every script"

# The sign-off command alone. The loop above runs it through make, so that
# make -n lists the command instead of running it.
signoff-run: $(FLOW_BUILD)/final.gds handoff
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS)

# Sign-off of every configuration: both grades (set bases) and the
# derivative (q16). The layouts are built side by side, with at most two
# layout runs at once, and a log is printed when its run ends. The whole sign-off runs then
# follow one at a time, because each takes up to 30 GB, and each runs even
# when one before it failed. A layout that failed is tried again by its
# sign-off, which then fails. SIGNOFF_SET chooses the sets.
SIGNOFF_SET ?= bases q16
SIGNOFF_LAYOUTS := $(if $(filter bases,$(SIGNOFF_SET)),handoff $(addprefix handoff-,$(GRADES))) \
  $(if $(filter q16,$(SIGNOFF_SET)),handoff-$(Q16))
signoff:
	@$(if $(GRADE),echo "make signoff covers every configuration; make signoff-one-$(GRADE) signs off one"; exit 1)
	@$(if $(filter-out bases q16,$(SIGNOFF_SET)),echo "SIGNOFF_SET takes any of: bases q16"; exit 1)
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse GRADE= $(SIGNOFF_LAYOUTS) \
	  || echo "a layout failed"
	@passed=0; failed=0; verdicts=""; \
	for set in $(SIGNOFF_SET); do \
	  grades='"" $(GRADES)'; [ $$set = q16 ] && grades=$(Q16); \
	  for grade in $$grades; do \
	    grade=$${grade#\"\"}; \
	    config=$(DESIGN)$${grade:+_$$grade}; step=signoff-one; \
	    if $(MAKE) --no-print-directory GRADE=$$grade $$step; then \
	      passed=$$((passed + 1)); verdicts="$$verdicts $$config:passed"; \
	    else \
	      failed=$$((failed + 1)); verdicts="$$verdicts $$config:FAILED"; \
	    fi; \
	  done; \
	done; \
	echo "== sign-off of every configuration"; \
	for verdict in $$verdicts; do echo "$${verdict%%:*} $${verdict#*:}"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
flow: detail-place

# Checks on the placed design
# Run a check script on the stitched design, optionally after a test
# case has put faults into it: $(1) script, $(2) log, $(3) case
define run_check
CHECK_DB=$(FLOW_BUILD)/stitch.odb CHECK_CASE=$(3) $(LAYOUT) -log $(LOGS)/$(2).log $(1) > /dev/null 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|  |Error)' $(LOGS)/$(2).log; \
  if grep -qE $(LAYOUT_UNMATCHED) $(LOGS)/$(2).log; then \
    echo "FAIL unmatched: a constraint matches nothing" | tee -a $(LOGS)/$(2).log; status=1; \
  fi
endef

# Require a check to fail on its case, with every fault the case lists
define expect_faults
if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
  for check in $$(sed -n 's/^# expect //p' $(1)); do \
    grep -q "^FAIL $$check" $(LOGS)/$(2).log || { echo "fault not found: $$check"; exit 1; }; \
  done; \
  echo "every fault of $(1) was found"
endef

# Unconstrained endpoints, unclocked registers, constraints that match
# nothing, illegal macros and unconnected supplies
check-flow: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-flow"
	@$(call run_check,scripts/check_flow.tcl,check_flow,); exit $$status

check-flow-fails: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-flow on tests/cases/flow_faults.tcl, which must fail"
	@$(call run_check,scripts/check_flow.tcl,check_flow_fails,tests/cases/flow_faults.tcl); \
	  $(call expect_faults,tests/cases/flow_faults.tcl,check_flow_fails)
	@echo "== check-flow on tests/cases/flow_unclocked.tcl, which must fail"
	@$(call run_check,scripts/check_flow.tcl,check_flow_unclocked,tests/cases/flow_unclocked.tcl); \
	  $(call expect_faults,tests/cases/flow_unclocked.tcl,check_flow_unclocked)

# Utilization, keep-outs, pin sides, macros, outline, chains, layers and
# spare clusters
check-floorplan: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-floorplan"
	@$(call run_check,scripts/check_floorplan.tcl,check_floorplan,); exit $$status

# The floorplan's faults, moved spare cells, a swapped spare, a spare flop in
# use, an untied spare input, and a chain that ends on the cfg_clk divider
# flop or on a Gray pointer register, each a case of its own
FLOORPLAN_CASES := faults spare_moved spare_swapped spare_used spare_untied chain_end chain_end_gray
check-floorplan-fails: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@for case in $(FLOORPLAN_CASES); do \
	  echo "== check-floorplan on tests/cases/floorplan_$$case.tcl, which must fail"; \
	  $(call run_check,scripts/check_floorplan.tcl,check_floorplan_$$case,tests/cases/floorplan_$$case.tcl); \
	  $(call expect_faults,tests/cases/floorplan_$$case.tcl,check_floorplan_$$case); \
	done

# Last stage of the CI flow. The 1.25 GHz grade also runs detailed
# placement, because its setup repair rebuilds logic cones that the
# equivalence check must see.
CI_STAGE := $(if $(filter 1250,$(GRADE)),detail_place,stitch)

# Early sign-off of the constraints and taps on the placed design
signoff-early: $(FLOW_BUILD)/$(CI_STAGE).odb
	signoff run signoff/$(CONFIG).toml --early $(FLOW_BUILD)/$(CI_STAGE).def

# CI: the flow through global placement and its checks
ci-flow: check-flow check-flow-fails check-floorplan check-floorplan-fails

clean-flow:
	rm -rf $(FLOW_BUILD)

# Own measurements
# Targets that sign-off does not measure: the clock trees against the
# skew schedule, area shares, scan shift through every chain and a
# four-state run of the RTL. Each -fails target runs its check on a
# faulty case and requires every fault that the case lists to show.

include tools/sim.mk

MEASURE_BUILD := build/measure$(GRADE_SUFFIX)
MEASURE_DB ?= $(FLOW_BUILD)/final.odb
SCAN_DB ?= $(FLOW_BUILD)/stitch.odb
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
KIT_CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_64x256.v
MEASURE_LINES := '^(PASS|FAIL|NOTE|  |measuring|parasitics|schedule|applying|moved|clock|area|placed|counting|chain|scan|tracing|wrote build|Error)'

.PHONY: path-groups placed-timing global-route-timing final-timing measure measure-fails clock-report clock-report-fails area-report area-report-fails \
        scan-sim scan-sim-fails xcheck xcheck-netlist xcheck-fails

$(MEASURE_BUILD):
	@mkdir -p $@

# Run a measurement script in a fresh layout session: $(1) script,
# $(2) log, $(3) case, $(4) more settings
define measure_script
MEASURE_DB=$(MEASURE_DB) MEASURE_CASE=$(3) $(4) $(LAYOUT) -log $(MEASURE_BUILD)/$(2).log $(1) > /dev/null 2>&1; \
  status=$$?; grep -E $(MEASURE_LINES) $(MEASURE_BUILD)/$(2).log
endef

# Require a run to fail with every fault that its case lists: $(1) case,
# $(2) log
define expect_measure_faults
if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
  sed -n 's/^\(#\|\/\/\) expect //p' $(1) | while read -r check; do \
    grep -qE "^FAIL $$check[:_]" $(MEASURE_BUILD)/$(2).log || { echo "fault not found: $$check"; exit 1; }; \
  done || exit 1; \
  echo "every fault of $(1) was found"
endef

# Insertion delay, skew, scheduled offsets and clock slew, in each mode at
# both corners, one session each
clock-report: $(MEASURE_DB) | $(MEASURE_BUILD)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "== clock-report $$mode $$corner"; \
	    $(call measure_script,scripts/clock_report.tcl,clock_$${mode}_$${corner},,MEASURE_MODE=$$mode MEASURE_CORNER=$$corner); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

clock-report-fails: $(MEASURE_DB) | $(MEASURE_BUILD)
	@echo "== clock-report on tests/cases/clock_faults.tcl, which must fail"
	@$(call measure_script,scripts/clock_report.tcl,clock_fails,tests/cases/clock_faults.tcl,MEASURE_MODE=func MEASURE_CORNER=SS); \
	  $(call expect_measure_faults,tests/cases/clock_faults.tcl,clock_fails)

# Utilization, hold buffer and SLVT shares, placed cells
area-report: $(MEASURE_DB) | $(MEASURE_BUILD)
	@echo "== area-report"
	@$(call measure_script,scripts/area_report.tcl,area,,); exit $$status

area-report-fails: $(MEASURE_DB) | $(MEASURE_BUILD)
	@echo "== area-report on tests/cases/area_faults.tcl, which must fail"
	@$(call measure_script,scripts/area_report.tcl,area_fails,tests/cases/area_faults.tcl,); \
	  $(call expect_measure_faults,tests/cases/area_faults.tcl,area_fails)

# Scan shift through every chain of a netlist: $(1) log, $(2) netlist to
# simulate, $(3) netlist to write from SCAN_DB, $(4) case. The kit gives
# cell models in RVT only, and its LVT and SLVT cells behave alike, so
# they are simulated under the RVT names.
define scan_sim
MEASURE_DB=$(SCAN_DB) MEASURE_LENGTHS=$(MEASURE_BUILD)/$(1)_lengths.txt MEASURE_NETLIST=$(3) MEASURE_CASE=$(4) \
  $(LAYOUT) -log $(MEASURE_BUILD)/$(1)_lengths.log scripts/scan_lengths.tcl > /dev/null 2>&1; \
  status=$$?; grep -E $(MEASURE_LINES) $(MEASURE_BUILD)/$(1)_lengths.log; \
  [ $$status -eq 0 ] || exit 1; \
  echo "simulating $(2)"; \
  sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(2) > $(MEASURE_BUILD)/$(1)_netlist.v; \
  $(call simulate,scan_shift_tb,$(SIM_NETLIST_OPTIONS) tests/scan/scan_shift_tb.sv $(MEASURE_BUILD)/$(1)_netlist.v \
    $(KIT_CELL_MODELS) $(MACRO_MODELS) +lengths=$(MEASURE_BUILD)/$(1)_lengths.txt) > $(MEASURE_BUILD)/$(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|read|shifting|scan shift|ERROR|Error|error)' $(MEASURE_BUILD)/$(1).log
endef

# The final netlist once it exists, else one written from SCAN_DB
scan-sim: $(SCAN_DB) | $(MEASURE_BUILD)
	@echo "== scan-sim, chains of $(SCAN_DB)"
	@if [ -f $(SCAN_NETLIST) ]; then \
	  $(call scan_sim,scan_sim,$(SCAN_NETLIST),,); \
	else \
	  $(call scan_sim,scan_sim,$(MEASURE_BUILD)/scan_written.v,$(MEASURE_BUILD)/scan_written.v,); \
	fi; \
	exit $$status

scan-sim-fails: $(SCAN_DB) | $(MEASURE_BUILD)
	@echo "== scan-sim on tests/cases/scan_faults.tcl, which must fail"
	@$(call scan_sim,scan_fails,$(MEASURE_BUILD)/scan_faults.v,$(MEASURE_BUILD)/scan_faults.v,tests/cases/scan_faults.tcl); \
	  $(call expect_measure_faults,tests/cases/scan_faults.tcl,scan_fails)

# Four-state run of the RTL through each reset and some bus traffic
XCHECK_FILES := tests/xcheck/reset_xcheck_tb.sv $(RTL_FILES) sim/kit_cells.v $(MACRO_MODELS)
XCHECK_TRAFFIC_FILES := $(RTL_FILES) model/mdi_model.sv tests/xcheck/powerup_traffic_tb.sv sim/kit_cells.v \
  $(MACRO_MODELS)
XCHECK_LINES := '^(FAIL|X at|read|wrote|ERROR|four-state|power-up|checking|packets|all resets|[a-z_]+ low)'

# The reset check with idle ports, then the power-up sequence with packets
xcheck: | $(MEASURE_BUILD)
	@echo "== xcheck"
	@$(call simulate,reset_xcheck_tb,$(XCHECK_FILES)) > $(MEASURE_BUILD)/xcheck.log 2>&1; \
	  status=$$?; grep -E $(XCHECK_LINES) $(MEASURE_BUILD)/xcheck.log; \
	  $(call simulate,powerup_traffic_tb,$(XCHECK_TRAFFIC_FILES)) \
	  > $(MEASURE_BUILD)/xcheck_traffic.log 2>&1 || status=1; \
	  grep -E $(XCHECK_LINES) $(MEASURE_BUILD)/xcheck_traffic.log; exit $$status

# The power-up sequence with packets on the synthesized netlist. Its gates
# pass an unknown on where the RTL's if statements take no branch on it,
# so this run shows unknowns that the RTL run hides.
XCHECK_NETLIST ?= $(FLOW_BUILD)/synth.v
XCHECK_NETLIST_FILES := $(filter %/mdi_pkg.sv,$(RTL_FILES)) model/mdi_model.sv tests/xcheck/powerup_traffic_tb.sv \
  $(MEASURE_BUILD)/xcheck_netlist.v $(KIT_CELL_MODELS) $(MACRO_MODELS)

xcheck-netlist: $(XCHECK_NETLIST) | $(MEASURE_BUILD)
	@echo "== xcheck-netlist on $(XCHECK_NETLIST)"
	@sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(XCHECK_NETLIST) > $(MEASURE_BUILD)/xcheck_netlist.v
	@$(call simulate,powerup_traffic_tb,$(SIM_NETLIST_OPTIONS) $(XCHECK_NETLIST_FILES)) \
	  > $(MEASURE_BUILD)/xcheck_netlist.log 2>&1; \
	  status=$$?; grep -E $(XCHECK_LINES) $(MEASURE_BUILD)/xcheck_netlist.log; exit $$status

xcheck-fails: | $(MEASURE_BUILD)
	@echo "== xcheck on tests/cases/xcheck_faults.sv, which must fail"
	@$(call simulate,reset_xcheck_tb xcheck_faults,$(XCHECK_FILES) tests/cases/xcheck_faults.sv) \
	  > $(MEASURE_BUILD)/xcheck_fails.log 2>&1; \
	  status=$$?; grep -E $(XCHECK_LINES) $(MEASURE_BUILD)/xcheck_fails.log; \
	  $(call expect_measure_faults,tests/cases/xcheck_faults.sv,xcheck_fails)

# Worst setup path of each architectural group at SS, for the run records;
# it lists and judges nothing
path-groups: $(MEASURE_DB) | $(MEASURE_BUILD)
	@MEASURE_DB=$(MEASURE_DB) $(LAYOUT) -log $(MEASURE_BUILD)/path_groups.log scripts/path_groups.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_BUILD)/path_groups.log; exit 1; }
	@grep -E '^[a-zA-Z0-9 -]+: ' $(MEASURE_BUILD)/path_groups.log | grep -v -E '^(read|generated|\[)'

# Worst slack, total negative slack and failing endpoints of each path
# group on the placed design at SS, with the scheduled macro offsets, for
# the run records; it judges nothing
PLACED_DB ?= $(FLOW_BUILD)/detail_place.odb
placed-timing: $(PLACED_DB) | $(MEASURE_BUILD)
	@MEASURE_DB=$(PLACED_DB) MEASURE_REPORT=$(MEASURE_BUILD)/placed_timing.rpt \
	  $(LAYOUT) -log $(MEASURE_BUILD)/placed_timing.log scripts/placed_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_BUILD)/placed_timing.log; exit 1; }
	@grep -E '^(schedule|measuring)' $(MEASURE_BUILD)/placed_timing.log; cat $(MEASURE_BUILD)/placed_timing.rpt

# The same groups with the clock tree, on global routes
global-route-timing: $(FLOW_BUILD)/global_route.odb | $(MEASURE_BUILD)
	@MEASURE_DB=$(FLOW_BUILD)/global_route.odb MEASURE_WIRES=global MEASURE_REPORT=$(MEASURE_BUILD)/global_route_timing.rpt \
	  $(LAYOUT) -log $(MEASURE_BUILD)/global_route_timing.log scripts/placed_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_BUILD)/global_route_timing.log; exit 1; }
	@grep -E '^measuring' $(MEASURE_BUILD)/global_route_timing.log; cat $(MEASURE_BUILD)/global_route_timing.rpt

# The same groups on the final layout, on the layout's own parasitics or
# on those of sign-off's slow corner (FINAL_SPEF=.../parasitics/SS.spef)
FINAL_SPEF ?= $(FLOW_BUILD)/final.spef
final-timing: $(FLOW_BUILD)/final.odb | $(MEASURE_BUILD)
	@MEASURE_DB=$(FLOW_BUILD)/final.odb MEASURE_SPEF=$(FINAL_SPEF) MEASURE_REPORT=$(MEASURE_BUILD)/final_timing.rpt \
	  $(LAYOUT) -log $(MEASURE_BUILD)/final_timing.log scripts/placed_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_BUILD)/final_timing.log; exit 1; }
	@grep -E '^measuring' $(MEASURE_BUILD)/final_timing.log; cat $(MEASURE_BUILD)/final_timing.rpt

# The ECO's ten worst FF hold endpoints of each mode against sign-off's
# figures at the same pins, from the sign-off run in SIGNOFF_OUT. Each must
# agree within 1 ps, and none of sign-off's ten worst may lie more than
# 1 ps under the ECO's tenth. eco-hold-fails shifts one ECO figure by 3 ps.
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
.PHONY: eco-hold eco-hold-fails
eco-hold: $(FLOW_BUILD)/eco.odb
	@echo "== eco-hold, against $(SIGNOFF_OUT)"
	@python3 scripts/eco_hold_compare.py $(FLOW_BUILD)/reports/eco.rpt $(SIGNOFF_OUT)

eco-hold-fails: $(FLOW_BUILD)/eco.odb | $(MEASURE_BUILD)
	@echo "== eco-hold on tests/cases/eco_hold_shifted.sh, which must fail"
	@sh tests/cases/eco_hold_shifted.sh $(FLOW_BUILD)/reports/eco.rpt $(MEASURE_BUILD)/eco_shifted.rpt
	@python3 scripts/eco_hold_compare.py $(MEASURE_BUILD)/eco_shifted.rpt $(SIGNOFF_OUT) > $(MEASURE_BUILD)/eco_hold_fails.log; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(MEASURE_BUILD)/eco_hold_fails.log; \
	  if [ $$status -eq 0 ]; then echo "the faulty case passed"; exit 1; fi; \
	  expected=$$(sed -n 's/^# expect //p' tests/cases/eco_hold_shifted.sh); \
	  grep -qE "^FAIL $$expected" $(MEASURE_BUILD)/eco_hold_fails.log || { echo "fault not found: $$expected"; exit 1; }; \
	  echo "the fault of tests/cases/eco_hold_shifted.sh was found"

# SRAM contents at power-up: the bench on the final netlist from all-ones
# and random SRAM words, with the clear sweep checked in every macro.
# It takes about half an hour and 11 GB, so it runs on its own. A fix or
# the derivative takes the package, model and bench from its patched
# copies, the folder that holds its RTL.
.PHONY: sram-init sram-init-fails

SRAM_INIT_SOURCES = $(or $(patsubst %/rtl/mdi_pkg.sv,%,$(filter %/rtl/mdi_pkg.sv,$(firstword $(RTL_FILES)))),.)
SRAM_INIT_ENV = SRAM_INIT_NETLIST=$(FLOW_BUILD)/final.v SRAM_INIT_BUILD=$(MEASURE_BUILD)/sram_init \
  SRAM_INIT_SOURCES=$(SRAM_INIT_SOURCES) SRAM_INIT_PERIOD=$(shell echo "scale=3; $(CORE_CLK_PERIOD) / 1000" | bc)

sram-init: $(FLOW_BUILD)/final.odb $(RTL_FILES) | $(MEASURE_BUILD)
	@echo "== sram-init"
	@$(SRAM_INIT_ENV) tests/sram_init/run.sh

sram-init-fails: $(FLOW_BUILD)/final.odb $(RTL_FILES) | $(MEASURE_BUILD)
	@echo "== sram-init on tests/cases/sram_init_missed_word.sv, which must fail"
	@$(SRAM_INIT_ENV) SRAM_INIT_CASE=tests/cases/sram_init_missed_word.sv tests/sram_init/run.sh

measure: clock-report area-report scan-sim xcheck

measure-fails: clock-report-fails area-report-fails scan-sim-fails xcheck-fails

# Equivalence check
# The netlist of the CI flow's last stage against the RTL in functional
# mode. Only a proof passes, and equiv-fails must see the difference in a
# netlist with one gate changed by tests/cases/equiv_gate_swap.tcl.
include tools/equiv.mk
EQUIV_BUILD := build/equiv$(GRADE_SUFFIX)

.PHONY: equiv equiv-fails

# Write the netlist of the CI flow's last stage: $(1) folder, $(2) case
define write_netlist
mkdir -p $(1); \
  NETLIST_DB=$(FLOW_BUILD)/$(CI_STAGE).odb NETLIST_FILE=$(1)/$(CI_STAGE).v NETLIST_CASE=$(2) \
  $(LAYOUT) -log $(1)/write_netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 \
  && ! grep -E $(LAYOUT_ERRORS) $(1)/write_netlist.log \
  || { tail -20 $(1)/write_netlist.log; echo "FAIL equiv: no netlist written, see $(1)/write_netlist.log"; exit 1; }
endef

equiv: $(FLOW_BUILD)/$(CI_STAGE).odb
	@echo "== equiv: netlist of $(FLOW_BUILD)/$(CI_STAGE).odb against the RTL, where no answer is a failure"
	@$(call write_netlist,$(EQUIV_BUILD)/$(CI_STAGE),)
	@$(EQUIV_CHECK) $(EQUIV_BUILD)/$(CI_STAGE)/$(CI_STAGE).v $(EQUIV_BUILD)/$(CI_STAGE)

equiv-fails: $(FLOW_BUILD)/$(CI_STAGE).odb
	@echo "== equiv on tests/cases/equiv_gate_swap.tcl, which must differ"
	@$(call write_netlist,$(EQUIV_BUILD)/gate_swap,tests/cases/equiv_gate_swap.tcl)
	@grep '^changed' $(EQUIV_BUILD)/gate_swap/write_netlist.log
	@$(EQUIV_CHECK) $(EQUIV_BUILD)/gate_swap/$(CI_STAGE).v $(EQUIV_BUILD)/gate_swap different

SIGNOFF_SCRIPTS += clock-report area-report scan-sim xcheck xcheck-netlist

# Continuous integration
# The function checks on the sources, then for release 1.1, the 1.25 GHz
# grade and the 16-queue derivative the flow through global placement
# with its checks, the equivalence of its last netlist with the RTL, and
# the early sign-off of its placed design. The three run side by side.
# Two steps of one configuration never share a group, because both would
# write the same stage stamps at once. Each step runs even when one
# before it failed; the last line counts them.
CI_STEPS := ci-function+ci-grade+ci-q16 ci-flow+ci-flow-1250+ci-flow-q16 equiv+detail-place-1250+equiv-q16 \
  equiv-1250 signoff-early+signoff-early-1250+signoff-early-q16

.PHONY: ci ci-function ci-grade ci-q16 model

ci:
	@scripts/run_steps.sh $(CI_STEPS)

ci-function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The 1.25 GHz grade's configuration, design description and testbench
ci-grade:
	signoff run signoff/$(DESIGN)_1250.toml --only lock,design,bench --out build/signoff/ci_grade_1250

# The derivative's configuration, design description and testbench on
# its patched copies
ci-q16: q16-sources
	signoff run signoff/$(DESIGN)_$(Q16).toml --only lock,design,bench --out build/signoff/ci_$(Q16)

# Protocol models, outside CI
model:
	$(MAKE) -C model model
