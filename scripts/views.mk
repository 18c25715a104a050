# ============================================================================
# views.mk  SRAM Liberty views, models and their tests
# ============================================================================
KIT_LIB_DIR    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_DIR       := build/views
SRAM_TEST_DIR  := build/sramtest
SRAM_MACROS    := fakeram7_64x256 fakeram7_64x21
SRAM_VIEWS     := $(addprefix $(VIEW_DIR)/,$(addsuffix .lib,$(SRAM_MACROS)))
SRAM_MODELS    := tb/sram_activity_pkg.sv $(addprefix models/,$(addsuffix .v,$(SRAM_MACROS)))
SRAM_BENCH     := tests/sram_models_tb.sv

.PHONY: views test-views test-sram-models

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
views: $(SRAM_VIEWS)

$(VIEW_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/sram_views.tcl | $(VIEW_DIR)
	tclsh scripts/sram_views.tcl $< $@

$(VIEW_DIR) $(SRAM_TEST_DIR):
	mkdir -p $@

test-views: $(SRAM_VIEWS) | $(SRAM_TEST_DIR)
	tclsh tests/test_sram_views.tcl $(KIT_LIB_DIR) $(VIEW_DIR) $(SRAM_TEST_DIR)/cases

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# The OR-write copies must fail the bench, as the kit model's write would.
test-sram-models: | $(SRAM_TEST_DIR)
	iverilog -g2012 -Wall -o $(SRAM_TEST_DIR)/models.vvp $(SRAM_MODELS) $(SRAM_BENCH)
	vvp -n $(SRAM_TEST_DIR)/models.vvp
	verilator --binary --timing -Wall -j 2 --Mdir $(SRAM_TEST_DIR)/verilator \
	  --top-module sram_models_tb $(SRAM_MODELS) $(SRAM_BENCH) > $(SRAM_TEST_DIR)/verilator.log
	$(SRAM_TEST_DIR)/verilator/Vsram_models_tb
	mkdir -p $(SRAM_TEST_DIR)/or_write
	for macro in $(SRAM_MACROS); do \
	  sed -f tests/cases/sram_model_or_write.sed models/$$macro.v > $(SRAM_TEST_DIR)/or_write/$$macro.v; \
	done
	iverilog -g2012 -o $(SRAM_TEST_DIR)/or_write.vvp tb/sram_activity_pkg.sv \
	  $(addprefix $(SRAM_TEST_DIR)/or_write/,$(addsuffix .v,$(SRAM_MACROS))) $(SRAM_BENCH)
	! vvp -n $(SRAM_TEST_DIR)/or_write.vvp
	@echo "PASS OR-write models rejected"
