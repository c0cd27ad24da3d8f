# Hand-off views of fansipan_vaa (included from the Makefile, which defines
# FLOW, DESIGN and THREADS)

# Source database and its sign-off extraction
# The SPEF files must come from the same database. Unless VIEWS_PARASITICS
# names others, sign-off's extraction is run on it below.
VIEWS_STAGE ?= eco
VIEWS_EXTRACTION := build/signoff/views_parasitics
VIEWS_PARASITICS ?= $(VIEWS_EXTRACTION)/parasitics
VIEWS ?= build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_SOURCE := $(FLOW)/$(VIEWS_STAGE)/$(DESIGN)
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN), .gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef .sdc _shift.sdc)

.PHONY: views check-views

views: $(VIEW_FILES)

# One view, with its log in build/views/work/NAME.log
define run_view
	@mkdir -p $(VIEWS_WORK)
	@echo "$(1): log in $(VIEWS_WORK)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_WORK)/$(1).log 2>&1; then \
		echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(VIEWS_WORK)/$(1).log; \
	else \
		tail -20 $(VIEWS_WORK)/$(1).log; exit 1; \
	fi
endef

# Sign-off's extraction of the source database
# As for the ECO, only the SPEF files are needed, and the check's own verdict
# does not stop the build.
$(VIEWS_EXTRACTION)/parasitics/SS.spef $(VIEWS_EXTRACTION)/parasitics/FF.spef &: $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml -D stage=$(VIEWS_STAGE) --only parasitics -j $(THREADS) \
		--out $(VIEWS_EXTRACTION) > $(VIEWS_EXTRACTION).log 2>&1 || tail -20 $(VIEWS_EXTRACTION).log
	test -s $(VIEWS_EXTRACTION)/parasitics/SS.spef && test -s $(VIEWS_EXTRACTION)/parasitics/FF.spef

# Layout and parasitics as signed
$(VIEWS)/$(DESIGN).gds: $(VIEWS_SOURCE).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# Abstract and netlist
$(VIEWS)/$(DESIGN).lef: $(VIEWS_SOURCE).odb $(VIEWS_SCRIPTS)
	$(call run_view,lef,VIEW=lef ODB=$< OUT=$@ $(VIEWS_OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).v: $(VIEWS_SOURCE).odb $(VIEWS_SCRIPTS)
	$(call run_view,netlist,VIEW=netlist ODB=$< OUT=$@ $(VIEWS_OPENROAD) flow/views.tcl)

# Constraints of the Liberty models
# write_timing_model counts an input's driving cell into each arc. On the
# clock ports that adds 10 to 30 ps at SS to every clock path of the model,
# which the chip then counts a second time with its own drivers. The models
# are therefore timed with the project SDC less its set_driving_cell lines,
# and the build stops if one is left in some other form.
$(VIEWS_WORK)/model.sdc: constraints/$(DESIGN).sdc
	@mkdir -p $(VIEWS_WORK)
	{ echo "# constraints/$(DESIGN).sdc without set_driving_cell, written by flow/views.mk"; \
		sed '/^set_driving_cell /d' $<; } > $@
	@grep -q '^set_driving_cell ' $< && ! grep -v '^ *#' $@ | grep -q set_driving_cell \
		|| { echo "views: $< has no set_driving_cell line, or $@ still holds one"; rm -f $@; exit 1; }

# Liberty model of one corner, each in a session of its own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_SOURCE).odb $(VIEWS_PARASITICS)/%.spef $(VIEWS_WORK)/model.sdc $(VIEWS_SCRIPTS)
	$(call run_view,liberty_$*,SIGNOFF_MODE=func VIEW=$* ODB=$< SPEF=$(VIEWS_PARASITICS)/$*.spef \
		SDC=$(VIEWS_WORK)/model.sdc OUT=$@ $(VIEWS_OPENROAD) flow/views.tcl)

# Constraints by mode, as resolved on the database
$(VIEWS)/$(DESIGN).sdc: $(VIEWS_SOURCE).odb $(VIEWS_PARASITICS)/SS.spef constraints/$(DESIGN).sdc $(VIEWS_SCRIPTS)
	$(call run_view,sdc_func,SIGNOFF_MODE=func VIEW=sdc ODB=$< SPEF=$(VIEWS_PARASITICS)/SS.spef \
		OUT=$@ $(VIEWS_OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS_SOURCE).odb $(VIEWS_PARASITICS)/SS.spef constraints/$(DESIGN).sdc $(VIEWS_SCRIPTS)
	$(call run_view,sdc_shift,SIGNOFF_MODE=shift VIEW=sdc ODB=$< SPEF=$(VIEWS_PARASITICS)/SS.spef \
		OUT=$@ $(VIEWS_OPENROAD) flow/views.tcl)

# Pins, outline and corners of the views against each other and the database
check-views: $(VIEW_FILES)
	$(call run_check,views,VIEWS=$(VIEWS) ODB=$(VIEWS_SOURCE).odb $(CHECK_OPENROAD) checks/views.tcl)
