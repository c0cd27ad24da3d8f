# Scan stitching, the shift simulation and the reset X check (included from the Makefile)

FLOW ?= build/flow
DESIGN ?= fansipan_vaa
THREADS ?= 4
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
SCAN_CHECKS ?= build/checks

.PHONY: scan-stitch scan-shift reset-x

scan-stitch: $(FLOW)/scan/$(DESIGN).odb

# Scan stage
# Like the other stages it reruns when the content of an input changes. It
# uses run_stage, FORCE and the input stamp rule of the Makefile.
SCAN_INPUTS := $(FLOW)/place/$(DESIGN).odb flow/settings.tcl flow/scan_stitch.tcl

$(FLOW)/scan.inputs: $(SCAN_INPUTS) FORCE

$(FLOW)/scan/$(DESIGN).odb: $(FLOW)/scan.inputs
	$(call run_stage,scan,$(PLACE_OPENROAD) flow/scan_stitch.tcl)

# Checks, with their verdict lines on the terminal and the log in build/checks/NAME.log
define scan_check
	@mkdir -p $(SCAN_CHECKS)
	@$(2) > $(SCAN_CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SKIP|INFO)  |check of |: [0-9]+ passed' $(SCAN_CHECKS)/$(1).log; \
	if [ $$status -ne 0 ]; then \
		grep -qE ': [0-9]+ passed' $(SCAN_CHECKS)/$(1).log || tail -4 $(SCAN_CHECKS)/$(1).log; \
		echo "$(1): exit status $$status, log in $(SCAN_CHECKS)/$(1).log"; \
	fi; \
	exit $$status
endef

# The shift simulation runs on the stitched netlist unless SCAN_SHIFT_ODB
# names a later database (make signoff gives the one that it judges). The
# chains are the stitching stage's report unless SCAN_CHAINS names the
# report of an ECO that added flops.
SCAN_SHIFT_ODB ?= $(FLOW)/scan/$(DESIGN).odb
SCAN_CHAINS ?= $(FLOW)/scan/chains.txt
scan-shift: $(SCAN_SHIFT_ODB)
	$(call scan_check,scan_shift,SCAN_ODB=$< SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) checks/scan_shift.tcl)

RESET_X_RTL ?= rtl
reset-x:
	$(call scan_check,reset_x,RESET_X_RTL=$(RESET_X_RTL) $(OPENROAD) checks/reset_x.tcl)
