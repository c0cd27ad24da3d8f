# Project checks and the CI placement run (included from the Makefile)

FLOW ?= build/flow
DESIGN ?= fansipan_vaa
THREADS ?= 4
CHECKS ?= build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: ci-place checks check-predictor-loop window-report check-clock-tree

# One check, with its verdict lines on the terminal and the whole log in build/checks/NAME.log
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SKIP|INFO)  |check of |: [0-9]+ passed' $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ]; then \
		grep -qE ': [0-9]+ passed' $(CHECKS)/$(1).log || tail -4 $(CHECKS)/$(1).log; \
		echo "$(1): exit status $$status, log in $(CHECKS)/$(1).log"; \
	fi; \
	exit $$status
endef

# The flow through global placement, then its assertions on that database
ci-place: $(FLOW)/gpl/$(DESIGN).odb
	$(call run_check,flow_sanity,ODB=$< $(CHECK_OPENROAD) checks/flow_sanity.tcl)

# Checks on a stage's database: make check-floorplan-place, check-utilization-gpl, ...
check-floorplan-%:
	$(call run_check,floorplan_$*,ODB=$(FLOW)/$*/$(DESIGN).odb STAGE=$* $(CHECK_OPENROAD) checks/floorplan.tcl)

check-utilization-%:
	$(call run_check,utilization_$*,ODB=$(FLOW)/$*/$(DESIGN).odb STAGE=$* $(CHECK_OPENROAD) checks/utilization.tcl)

check-slvt-%:
	$(call run_check,slvt_share_$*,ODB=$(FLOW)/$*/$(DESIGN).odb $(CHECK_OPENROAD) checks/slvt_share.tcl)

check-predictor-loop:
	$(call run_check,predictor_loop,NETLIST=$(FLOW)/synth/$(DESIGN).v $(CHECK_OPENROAD) checks/predictor_loop.tcl)

# Every check on the latest placement; make -k shows them all
checks: check-predictor-loop check-floorplan-floorplan check-floorplan-place check-utilization-floorplan \
		check-utilization-place check-slvt-place

# Window cells, bounding box and read-to-multiplier slack on a database (default the final one)
WINDOW_ODB ?= $(FLOW)/final/$(DESIGN).odb
window-report:
	$(call run_check,window_report,ODB=$(WINDOW_ODB) SPEF=$(WINDOW_SPEF) $(CHECK_OPENROAD) checks/window_report.tcl)

# Clock insertion and port-register arrival at SS on a routed database and its extracted SPEF
CLOCK_ODB ?= $(FLOW)/eco/$(DESIGN).odb
CLOCK_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef
check-clock-tree:
	$(call run_check,clock_tree,ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) $(CHECK_OPENROAD) checks/clock_tree.tcl)

# Predictor loop and reset X simulation on a netlist written by the flow (default the judged stage's)
.PHONY: check-predictor-loop-final reset-x-netlist
NETLIST ?= $(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).v
check-predictor-loop-final:
	$(call run_check,predictor_loop_final,NETLIST=$(NETLIST) $(CHECK_OPENROAD) checks/predictor_loop.tcl)

reset-x-netlist:
	$(call run_check,reset_x_netlist,RESET_X_NETLIST=$(NETLIST) $(CHECK_OPENROAD) checks/reset_x.tcl)

# Formal equivalence of the RTL with its surviving mutants 18 and 93. With
# MUTANT_EQUIVALENCE_MUTANTS=control it takes observable mutants instead, and
# its proofs must then fail with counterexamples.
MUTANT_EQUIVALENCE_MUTANTS ?= survivors
MUTANT_EQUIVALENCE_RTL ?= rtl
.PHONY: mutant-equivalence
mutant-equivalence:
	$(call run_check,mutant_equivalence_$(MUTANT_EQUIVALENCE_MUTANTS),MUTANT_EQUIVALENCE_RTL=$(MUTANT_EQUIVALENCE_RTL) MUTANT_EQUIVALENCE_MUTANTS=$(MUTANT_EQUIVALENCE_MUTANTS) checks/mutant_equivalence.sh)
