# Release 1.3: STATUS.SATURATED as a functional ECO on the released layout
# Included by the Makefile. The released RTL, testbench and flow stay as they
# are; the patches in eco/ are applied to copies in $(SATURATED), and every
# stage of the ECO writes into folders of its own there.

SATURATED := build/saturated
SATURATED_SOURCE := $(SATURATED)/source
SATURATED_PATCHES := $(sort $(wildcard eco/*.patch))
SATURATED_RTL_FILES := $(addprefix $(SATURATED_SOURCE)/,$(RTL_FILES))

.PHONY: saturated-source saturated-synth

saturated-source: $(SATURATED_SOURCE)/applied
saturated-synth: $(SATURATED)/synth/$(DESIGN).v

# Stage inputs by content, as for the base stages
SATURATED_SOURCE_INPUTS := $(SATURATED_PATCHES) $(RTL_FILES) $(sort $(wildcard rtl/models/*.v)) \
	tb/$(DESIGN)_tb.sv $(sort $(wildcard tests/unit/*.sv))
SATURATED_SYNTH_INPUTS := $(SATURATED_RTL_FILES) flow/settings.tcl flow/synth.tcl

$(SATURATED)/source.inputs: $(SATURATED_SOURCE_INPUTS) FORCE
$(SATURATED)/synth.inputs: $(SATURATED_SYNTH_INPUTS) FORCE

$(SATURATED)/%.inputs:
	@mkdir -p $(SATURATED)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "saturated $* inputs changed"; fi

# Patched copies of the RTL, the testbench and the unit benches. The stamp
# lists the hash of every patched file, so that synthesis follows content.
$(SATURATED_SOURCE)/applied: $(SATURATED)/source.inputs
	rm -rf $(SATURATED_SOURCE)
	mkdir -p $(SATURATED_SOURCE)/tests
	cp -r rtl tb $(SATURATED_SOURCE)/
	cp -r tests/unit $(SATURATED_SOURCE)/tests/
	for patch in $(SATURATED_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(SATURATED_SOURCE) < $$patch || exit 1; \
	done
	cd $(SATURATED_SOURCE) && find rtl tb tests -type f | sort | xargs sha256sum > applied.new && mv applied.new applied

$(SATURATED_RTL_FILES): $(SATURATED_SOURCE)/applied ;

# Synthesis of the patched RTL with the flow's own script and settings. The
# script writes under build/flow of its working folder, so it runs in a
# folder of its own that links the flow.
$(SATURATED)/synth/$(DESIGN).v: $(SATURATED)/synth.inputs
	rm -rf $(SATURATED)/synth
	mkdir -p $(SATURATED)/synth
	ln -s $(CURDIR)/flow $(SATURATED)/synth/flow
	@echo "saturated synth: log in $(SATURATED)/synth/synth.log"
	@start=$$(date +%s); \
	if (cd $(SATURATED)/synth && RTL_FILES="$(abspath $(SATURATED_RTL_FILES))" $(YOSYS) -c flow/synth.tcl) \
			> $(SATURATED)/synth/synth.log 2>&1; then \
		echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(SATURATED)/synth/synth.log; \
	else \
		tail -20 $(SATURATED)/synth/synth.log; exit 1; \
	fi
	cp $(SATURATED)/synth/build/flow/synth/stat.txt $(SATURATED)/synth/stat.txt
	cp $(SATURATED)/synth/build/flow/synth/$(DESIGN).v $@

# Cones of the new and changed registers in the patched netlist, against the
# instances of the released database
.PHONY: saturated-cones saturated-eco
saturated-cones: $(SATURATED)/cones/cones.txt
saturated-eco: $(SATURATED)/final/$(DESIGN).gds

SATURATED_CONES_INPUTS := $(SATURATED)/synth/$(DESIGN).v $(FLOW)/eco/$(DESIGN).odb flow/settings.tcl \
	eco/instances.tcl eco/cones.tcl
$(SATURATED)/cones.inputs: $(SATURATED_CONES_INPUTS) FORCE

$(SATURATED)/cones/cones.txt: $(SATURATED)/cones.inputs
	rm -rf $(SATURATED)/cones
	mkdir -p $(SATURATED)/cones
	ODB=$(FLOW)/eco/$(DESIGN).odb INSTANCES_OUT=$(SATURATED)/cones/base_instances.txt \
		$(OPENROAD) eco/instances.tcl > $(SATURATED)/cones/instances.log 2>&1 || { tail -20 $(SATURATED)/cones/instances.log; exit 1; }
	PATCHED_NETLIST=$(SATURATED)/synth/$(DESIGN).v BASE_INSTANCES=$(SATURATED)/cones/base_instances.txt \
		CONES_OUT=$@.new $(OPENROAD) eco/cones.tcl > $(SATURATED)/cones/cones.log 2>&1 || { tail -20 $(SATURATED)/cones/cones.log; exit 1; }
	grep '^cones:' $(SATURATED)/cones/cones.log
	mv $@.new $@

# The ECO steps, at the back end's fixed thread count (eco/rounds.sh). The
# released stages are inputs and are never written.
SATURATED_ECO_INPUTS := $(SATURATED)/cones/cones.txt $(FLOW)/eco/$(DESIGN).odb $(FLOW)/scan/chains.txt \
	flow/settings.tcl flow/boundary_pins.tcl flow/gds.py constraints/$(DESIGN).sdc \
	eco/patch.tcl eco/unroute.tcl eco/route.tcl eco/repair.tcl eco/timing.tcl eco/rounds.sh
$(SATURATED)/eco.inputs: $(SATURATED_ECO_INPUTS) FORCE

$(SATURATED)/final/$(DESIGN).gds $(SATURATED)/final/$(DESIGN).odb $(SATURATED)/final/$(DESIGN).def \
		$(SATURATED)/final/$(DESIGN).v $(SATURATED)/final/chains.txt &: $(SATURATED)/eco.inputs
	@echo "saturated eco: log in $(SATURATED)/eco.log"
	@start=$$(date +%s); \
	if OPENROAD="$(BACKEND_OPENROAD)" KLAYOUT="$(KLAYOUT)" DESIGN=$(DESIGN) THREADS=$(BACKEND_THREADS) \
			eco/rounds.sh > $(SATURATED)/eco.log 2>&1; then \
		grep -E '^eco|^patch:|^repair:|^unroute:' $(SATURATED)/eco.log; \
		echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(SATURATED)/eco.log; \
	else \
		tail -20 $(SATURATED)/eco.log; exit 1; \
	fi

# Hand-off views of the ECO database, committed in views/saturated/ beside
# release 1.2's (make saturated-views-commit SATURATED_VIEWS_RUN=NAME)
SATURATED_VIEWS := $(SATURATED)/views
SATURATED_VIEWS_RUN ?= $(shell sed -n '1s/^\# $(DESIGN) abstract of run \([^,]*\),.*/\1/p' views/saturated/$(DESIGN).lef 2>/dev/null)
SATURATED_VIEWS_ARGS = VIEWS_FLOW=$(SATURATED) VIEWS_STAGE=final VIEWS=$(SATURATED_VIEWS) \
	VIEWS_EXTRACTION=$(SATURATED)/views_parasitics VIEWS_COMMITTED=views/saturated VIEWS_RUN=$(SATURATED_VIEWS_RUN) \
	VIEWS_GENERATOR="Generated by make saturated-views SATURATED_VIEWS_RUN=$(SATURATED_VIEWS_RUN) (eco/saturated.mk, flow/views.mk, flow/views.tcl)"

.PHONY: saturated-views saturated-views-commit saturated-checks signoff-saturated
saturated-views: $(SATURATED)/final/$(DESIGN).gds
	$(MAKE) views $(SATURATED_VIEWS_ARGS)

saturated-views-commit: $(SATURATED)/final/$(DESIGN).gds
	$(MAKE) views-commit $(SATURATED_VIEWS_ARGS)

# The project's own checks on the ECO database, with its chain report, the
# patched RTL and the patched synthesis, logs in build/saturated/checks
SATURATED_SIGNOFF_OUT := build/signoff/$(DESIGN)_saturated
SATURATED_FINAL := $(SATURATED)/final/$(DESIGN)
.PHONY: saturated-predictor-loop saturated-floorplan saturated-slvt saturated-utilization
saturated-checks: $(SATURATED_FINAL).odb saturated-source saturated-synth
	$(MAKE) -k scan-shift reset-x reset-x-netlist window-report check-predictor-loop-final check-clock-tree \
		mutant-equivalence saturated-predictor-loop saturated-floorplan saturated-slvt saturated-utilization \
		CHECKS=$(SATURATED)/checks SCAN_CHECKS=$(SATURATED)/checks \
		RESET_X_RTL=$(SATURATED_SOURCE)/rtl MUTANT_EQUIVALENCE_RTL=$(SATURATED_SOURCE)/rtl NETLIST=$(SATURATED_FINAL).v \
		SCAN_SHIFT_ODB=$(SATURATED_FINAL).odb SCAN_CHAINS=$(SATURATED)/final/chains.txt \
		WINDOW_ODB=$(SATURATED_FINAL).odb WINDOW_SPEF=$(SATURATED_SIGNOFF_OUT)/parasitics/SS.spef \
		CLOCK_ODB=$(SATURATED_FINAL).odb CLOCK_SPEF=$(SATURATED_SIGNOFF_OUT)/parasitics/SS.spef

saturated-predictor-loop:
	$(call run_check,predictor_loop,NETLIST=$(SATURATED)/synth/$(DESIGN).v $(CHECK_OPENROAD) checks/predictor_loop.tcl)

saturated-floorplan:
	$(call run_check,floorplan_final,ODB=$(SATURATED_FINAL).odb STAGE=final $(CHECK_OPENROAD) checks/floorplan.tcl)

saturated-slvt:
	$(call run_check,slvt_share_final,ODB=$(SATURATED_FINAL).odb $(CHECK_OPENROAD) checks/slvt_share.tcl)

saturated-utilization:
	$(call run_check,utilization_final,ODB=$(SATURATED_FINAL).odb STAGE=final $(CHECK_OPENROAD) checks/utilization.tcl)

# Sign-off of the ECO's configuration, then its own checks
signoff-saturated: $(SATURATED)/final/$(DESIGN).gds saturated-views saturated-source
	signoff run signoff/$(DESIGN)_saturated.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(SATURATED_SIGNOFF_OUT); \
	verdict=$$?; \
	$(MAKE) saturated-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# Picture of the ECO's layout, drawn as the released one is
.PHONY: saturated-layout-image
saturated-layout-image: $(SATURATED_FINAL).def
	$(KLAYOUT) -zz -r flow/layout_image.py -rd def_file=$< -rd "lefs=$(LAYOUT_LEFS)" \
		-rd image=$(SATURATED_FINAL).png
