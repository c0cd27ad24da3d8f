# Fansipan-VAA build

DESIGN := fansipan_vaa
THREADS ?= 4
SIGNOFF_MODE ?= func
FLOW_HOME ?= /opt/orfs/flow
export THREADS SIGNOFF_MODE FLOW_HOME

FLOW := build/flow
RTL_FILES := rtl/vaa_pkg.sv $(filter-out rtl/vaa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# The stages that place cells run at a fixed thread count, as the back end
# does (flow/backend.mk), so that a build gives the same layout whatever
# THREADS is set to.
PLACE_THREADS ?= 8
PLACE_OPENROAD := THREADS=$(PLACE_THREADS) openroad -no_init -no_splash -threads $(PLACE_THREADS) -exit

.PHONY: synth floorplan gpl place clean model model-check unit bench test signoff FORCE
.DELETE_ON_ERROR:

FORCE:

synth: $(FLOW)/synth/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).odb
gpl: $(FLOW)/gpl/$(DESIGN).odb
place: $(FLOW)/place/$(DESIGN).odb

# Stage inputs by content
# Each stage depends on a stamp that holds the hash of its input files and is
# rewritten only when that hash changes. A stage therefore reruns when an
# input's content changes, never for a file's date alone, so a fresh checkout
# over an old build folder redoes only what changed.
SYNTH_INPUTS := $(RTL_FILES) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW)/synth/$(DESIGN).v flow/settings.tcl flow/floorplan.tcl \
	flow/scan_replace.tcl flow/south_pin_order.txt
GPL_INPUTS := $(FLOW)/floorplan/$(DESIGN).odb flow/settings.tcl flow/open.tcl flow/gpl.tcl \
	constraints/$(DESIGN).sdc
PLACE_INPUTS := $(FLOW)/gpl/$(DESIGN).odb flow/settings.tcl flow/open.tcl flow/place.tcl flow/mirroring.tcl \
	flow/layout_image.py constraints/$(DESIGN).sdc

$(FLOW)/synth.inputs: $(SYNTH_INPUTS) FORCE
$(FLOW)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
$(FLOW)/gpl.inputs: $(GPL_INPUTS) FORCE
$(FLOW)/place.inputs: $(PLACE_INPUTS) FORCE

$(FLOW)/%.inputs:
	@mkdir -p $(FLOW)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Stages
# Each writes its checkpoint, reports and log into build/flow/STAGE/.
define run_stage
	@mkdir -p $(FLOW)/$(1)
	@echo "$(1): log in $(FLOW)/$(1)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(FLOW)/$(1)/$(1).log 2>&1; then \
		echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(FLOW)/$(1)/$(1).log; \
	else \
		tail -20 $(FLOW)/$(1)/$(1).log; exit 1; \
	fi
endef

$(FLOW)/synth/$(DESIGN).v: $(FLOW)/synth.inputs
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/floorplan/$(DESIGN).odb: $(FLOW)/floorplan.inputs
	$(call run_stage,floorplan,$(PLACE_OPENROAD) flow/floorplan.tcl)

$(FLOW)/gpl/$(DESIGN).odb: $(FLOW)/gpl.inputs
	$(call run_stage,gpl,$(PLACE_OPENROAD) flow/gpl.tcl)

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/place.inputs
	$(call run_stage,place,$(PLACE_OPENROAD) flow/place.tcl)

clean:
	rm -rf $(FLOW)

# Reference model and generated cases
model:
	python3 model/generate_cases.py --out tests/cases

model-check:
	python3 -m pytest -q tests/model
	model/check_cases.sh

# Unit testbenches
UNIT := build/unit
UNIT_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique
UNIT_COMMON := rtl/vaa_pkg.sv rtl/vaa_sync.sv rtl/vaa_reset_sync.sv rtl/vaa_clock_gate.sv \
	rtl/vaa_sram_256x32.sv rtl/vaa_sram_256x64.sv rtl/vaa_sram_64x256.sv \
	rtl/models/fakeram7_256x32.v rtl/models/fakeram_256x64.v rtl/models/fakeram7_64x256.v \
	tests/unit/icg_stand_in.sv

# A unit run passes when it prints BENCH PASS and no BENCH FAIL
UNIT_RESULT = tail -3 $(UNIT)/run.log; grep -qx "BENCH PASS" $(UNIT)/run.log && ! grep -q "BENCH FAIL" $(UNIT)/run.log

unit:
	@mkdir -p $(UNIT)
	$(UNIT_VERILATOR) --Mdir $(UNIT)/read_side --top-module read_side_tb $(UNIT_COMMON) \
		rtl/vaa_window.sv rtl/vaa_predictor.sv rtl/vaa_grid_reader.sv rtl/vaa_output_packer.sv \
		tests/unit/read_side_tb.sv > $(UNIT)/read_side.build.log 2>&1 || { tail -20 $(UNIT)/read_side.build.log; exit 1; }
	$(UNIT)/read_side/Vread_side_tb > $(UNIT)/run.log 2>&1; $(UNIT_RESULT)
	$(UNIT_VERILATOR) --Mdir $(UNIT)/write_side --top-module write_side_tb $(UNIT_COMMON) \
		rtl/vaa_ingress.sv rtl/vaa_grid_writer.sv tests/unit/write_side_tb.sv \
		> $(UNIT)/write_side.build.log 2>&1 || { tail -20 $(UNIT)/write_side.build.log; exit 1; }
	$(UNIT)/write_side/Vwrite_side_tb +verilator+rand+reset+2 > $(UNIT)/run.log 2>&1; $(UNIT_RESULT)
	$(UNIT_VERILATOR) --Mdir $(UNIT)/register_port --top-module register_port_tb $(UNIT_COMMON) \
		rtl/vaa_register_port.sv tests/unit/register_port_tb.sv \
		> $(UNIT)/register_port.build.log 2>&1 || { tail -20 $(UNIT)/register_port.build.log; exit 1; }
	$(UNIT)/register_port/Vregister_port_tb +verilator+rand+reset+2 +cfg_offset_ps=300 > $(UNIT)/run.log 2>&1; $(UNIT_RESULT)
	$(UNIT)/register_port/Vregister_port_tb +verilator+rand+reset+2 +cfg_offset_ps=850 > $(UNIT)/run.log 2>&1; $(UNIT_RESULT)

# The test command of the README, which CI runs
test:
	checks/run_tests.sh

# Testbench on the RTL through the sign-off command
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# Every stage to GDS and the post-route ECO, the whole sign-off run on the
# ECO's database and GDS (SIGNOFF_STAGE=final judges the routed one before the
# ECO), and the project's own checks. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_THREADS ?= 12
SIGNOFF_STAGE ?= eco
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/$(DESIGN)
# The views of the judged stage are built first, because sign-off holds the
# committed abstract and models in views/ against them.
VIEWS_STAGE ?= $(SIGNOFF_STAGE)
signoff: $(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).gds views
	signoff run signoff/$(DESIGN).toml -D stage=$(SIGNOFF_STAGE) $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) \
		--out $(SIGNOFF_OUT); \
	verdict=$$?; \
	$(MAKE) -k scan-shift reset-x reset-x-netlist window-report check-predictor-loop \
		check-predictor-loop-final check-floorplan-$(SIGNOFF_STAGE) \
		check-slvt-$(SIGNOFF_STAGE) check-utilization-$(SIGNOFF_STAGE) check-clock-tree \
		NETLIST=$(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).v \
		WINDOW_ODB=$(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).odb WINDOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		CLOCK_ODB=$(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		SCAN_SHIFT_ODB=$(FLOW)/$(SIGNOFF_STAGE)/$(DESIGN).odb; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

include checks/checks.mk
include checks/scan.mk
include flow/backend.mk
include flow/views.mk
