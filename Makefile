# Loggia-MDI build

include tools/tools.mk

DESIGN := loggia_mdi
FLOW_BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/mdi_pkg.sv $(filter-out rtl/mdi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_BUILD FLOW_HOME FLOW_THREADS RTL_FILES

FLOW_COMMON := flow/settings.tcl flow/common.tcl
LOGS := $(FLOW_BUILD)/logs

.PHONY: all synth floorplan scan pdn place stitch detail-place flow ci-flow \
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
# writes NAME.odb and NAME.def
define layout_stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) constraints/func.sdc $(2),$(LAYOUT)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs | $(LOGS)
	@echo "== $(1)"
	@$(LAYOUT) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@! grep -E $(LAYOUT_ERRORS) $(LOGS)/$(1).log
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTH) $(RTL_FILES)))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs | $(LOGS)
	@echo "== synth"
	@$(SYNTH) $(DESIGN) $@ constraints/func.sdc $(FLOW_BUILD)/reports > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; echo "synth failed, see $(LOGS)/synth.log"; exit 1; }
	@grep -E 'cells|area|slack' $(FLOW_BUILD)/reports/synth_results.rpt

# Layout stages, each on the checkpoint of the one before
$(eval $(call layout_stage,floorplan,$(FLOW_BUILD)/synth.v))
$(eval $(call layout_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/scan_swap.odb))
$(eval $(call layout_stage,place,$(FLOW_BUILD)/pdn.odb))
$(eval $(call layout_stage,stitch,$(FLOW_BUILD)/place.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_BUILD)/stitch.odb))

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan_swap.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
stitch: $(FLOW_BUILD)/stitch.odb
detail-place: $(FLOW_BUILD)/detail_place.odb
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

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies
check-flow: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-flow"
	@$(call run_check,scripts/check_flow.tcl,check_flow,); exit $$status

check-flow-fails: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-flow on tests/cases/flow_faults.tcl, which must fail"
	@$(call run_check,scripts/check_flow.tcl,check_flow_fails,tests/cases/flow_faults.tcl); \
	  $(call expect_faults,tests/cases/flow_faults.tcl,check_flow_fails)

# Utilization, keep-outs, pin sides, macros, outline, chains and layers
check-floorplan: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-floorplan"
	@$(call run_check,scripts/check_floorplan.tcl,check_floorplan,); exit $$status

check-floorplan-fails: $(FLOW_BUILD)/stitch.odb | $(LOGS)
	@echo "== check-floorplan on tests/cases/floorplan_faults.tcl, which must fail"
	@$(call run_check,scripts/check_floorplan.tcl,check_floorplan_fails,tests/cases/floorplan_faults.tcl); \
	  $(call expect_faults,tests/cases/floorplan_faults.tcl,check_floorplan_fails)

# Early sign-off of the constraints and taps on the stitched design
signoff-early: $(FLOW_BUILD)/stitch.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/stitch.def

# CI: the flow through global placement and its checks
ci-flow: check-flow check-flow-fails check-floorplan check-floorplan-fails

clean-flow:
	rm -rf $(FLOW_BUILD)
