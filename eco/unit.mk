# Unit testbenches of release 1.3, built from the patched copies in
# $(SATURATED_SOURCE) as the unit target builds the released ones
SATURATED_UNIT := $(SATURATED)/unit
SATURATED_UNIT_COMMON := $(addprefix $(SATURATED_SOURCE)/,$(UNIT_COMMON))
SATURATED_UNIT_RESULT = tail -3 $(SATURATED_UNIT)/run.log; grep -qx "BENCH PASS" $(SATURATED_UNIT)/run.log && \
	! grep -q "BENCH FAIL" $(SATURATED_UNIT)/run.log

.PHONY: saturated-unit

saturated-unit: $(SATURATED_SOURCE)/applied
	@mkdir -p $(SATURATED_UNIT)
	$(UNIT_VERILATOR) --Mdir $(SATURATED_UNIT)/read_side --top-module read_side_tb $(SATURATED_UNIT_COMMON) \
		$(addprefix $(SATURATED_SOURCE)/,rtl/vaa_window.sv rtl/vaa_predictor.sv rtl/vaa_grid_reader.sv \
		rtl/vaa_output_packer.sv tests/unit/read_side_tb.sv) \
		> $(SATURATED_UNIT)/read_side.build.log 2>&1 || { tail -20 $(SATURATED_UNIT)/read_side.build.log; exit 1; }
	$(SATURATED_UNIT)/read_side/Vread_side_tb > $(SATURATED_UNIT)/run.log 2>&1; $(SATURATED_UNIT_RESULT)
	$(UNIT_VERILATOR) --Mdir $(SATURATED_UNIT)/write_side --top-module write_side_tb $(SATURATED_UNIT_COMMON) \
		$(addprefix $(SATURATED_SOURCE)/,rtl/vaa_ingress.sv rtl/vaa_grid_writer.sv tests/unit/write_side_tb.sv) \
		> $(SATURATED_UNIT)/write_side.build.log 2>&1 || { tail -20 $(SATURATED_UNIT)/write_side.build.log; exit 1; }
	$(SATURATED_UNIT)/write_side/Vwrite_side_tb +verilator+rand+reset+2 > $(SATURATED_UNIT)/run.log 2>&1; $(SATURATED_UNIT_RESULT)
	$(UNIT_VERILATOR) --Mdir $(SATURATED_UNIT)/register_port --top-module register_port_tb $(SATURATED_UNIT_COMMON) \
		$(addprefix $(SATURATED_SOURCE)/,rtl/vaa_register_port.sv tests/unit/register_port_tb.sv) \
		> $(SATURATED_UNIT)/register_port.build.log 2>&1 || { tail -20 $(SATURATED_UNIT)/register_port.build.log; exit 1; }
	$(SATURATED_UNIT)/register_port/Vregister_port_tb +verilator+rand+reset+2 +cfg_offset_ps=300 \
		> $(SATURATED_UNIT)/run.log 2>&1; $(SATURATED_UNIT_RESULT)
	$(SATURATED_UNIT)/register_port/Vregister_port_tb +verilator+rand+reset+2 +cfg_offset_ps=850 \
		> $(SATURATED_UNIT)/run.log 2>&1; $(SATURATED_UNIT_RESULT)
