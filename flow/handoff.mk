# HAND-OFF VIEWS
# From the last database of each level: the filled block GDS, the block's abstract and
# pin tables, its timing model per mode and corner, both netlists, the parasitics of
# each level per corner and the constraints written out by mode. Nothing here is
# committed.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVEL_ENV = FLOW_DIR=$(FLOW_DIR) BLOCK_VIEWS=$(BLOCK_VIEWS) HANDOFF=$(HANDOFF)
FILL_RULES := $(PLATFORM)/fill.json

HANDOFF_VIEWS := $(HANDOFF)/tfp_top.gds $(HANDOFF)/tfp_top.lef $(HANDOFF)/tfp_top_pins.rst \
  $(HANDOFF)/tfp_top.v $(HANDOFF)/tfp_partition.v \
  $(foreach level,tfp_top tfp_partition,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
  $(foreach level,tfp_top tfp_partition,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tfp_top_$(mode)_$(corner).lib))

define handoff_level_rules
# Extracted as sign-off extracts, by the ECO stage's script.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) &: $(BUILD)/$(1)/$(LAST_$(1)).odb \
  $(FLOW_DIR)/eco_extract.tcl
	mkdir -p $(HANDOFF)/work
	ECO_ODB=$(BUILD)/$(1)/$(LAST_$(1)).odb ECO_SPEF=$(HANDOFF)/work/$(1) \
	  $(OPENROAD) -no_splash -exit -log $(HANDOFF)/work/extract_$(1).log $(FLOW_DIR)/eco_extract.tcl >/dev/null
	for corner in $(HANDOFF_CORNERS); do mv $(HANDOFF)/work/$(1)_$$$$corner.spef $(HANDOFF)/; done

$(HANDOFF)/$(1).%.sdc: $(HANDOFF)/$(1)_slow.spef $(FLOW_DIR)/handoff_sdc.tcl $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) \
  $(VIEW_FILES_$(1))
	DESIGN=$(1) BUILD=$(BUILD)/$(1) VIEW_STAGE=$(LAST_$(1)) CORNER=slow MODE=$$* \
	  SDC=$$(if $$(filter func,$$*),$(SDC_FUNC_$(1)),$(SDC_SHIFT_$(1))) $(HANDOFF_LEVEL_ENV) \
	  $(OPENROAD) -no_splash -exit -log $(HANDOFF)/work/sdc_$(1)_$$*.log $(FLOW_DIR)/handoff_sdc.tcl >/dev/null

# Density fill, written as shapes for the GDS
$(HANDOFF)/work/$(1).fill: $(BUILD)/$(1)/$(LAST_$(1)).odb $(FLOW_DIR)/handoff_fill.tcl $(FILL_RULES) $(VIEW_FILES_$(1))
	mkdir -p $(HANDOFF)/work
	$(HANDOFF_FILL_RULES_$(1))
	DESIGN=$(1) BUILD=$(BUILD)/$(1) VIEW_STAGE=$(LAST_$(1)) CORNER=typ FILL_RULES=$(HANDOFF)/work/$(1).fill.json \
	  FILL_REPORT=$(HANDOFF)/work/$(1).fill.txt FILL_SHAPES=$$@ $(HANDOFF_LEVEL_ENV) \
	  $(OPENROAD) -no_splash -exit -log $(HANDOFF)/work/fill_$(1).log $(FLOW_DIR)/handoff_fill.tcl >/dev/null
endef

# The partition's grid ends at TopMetal1 and the top's straps cross it on TopMetal2, so
# the partition is filled up to TopMetal1 and the top fills TopMetal2 over it.
HANDOFF_FILL_RULES_tfp_partition = jq 'del(.layers.TopMetal2)' $(FILL_RULES) > $(HANDOFF)/work/tfp_partition.fill.json
HANDOFF_FILL_RULES_tfp_top = cp $(FILL_RULES) $(HANDOFF)/work/tfp_top.fill.json

$(eval $(call handoff_level_rules,tfp_partition))
$(eval $(call handoff_level_rules,tfp_top))

# The flow's GDS of the top already holds the partition's, placed four times. The fill
# of each level goes into its own cell.
$(HANDOFF)/tfp_top.gds: $(BUILD)/tfp_top/final.gds $(HANDOFF)/work/tfp_partition.fill $(HANDOFF)/work/tfp_top.fill \
  $(FLOW_DIR)/handoff_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/handoff_gds.py -rd gds=$(BUILD)/tfp_top/final.gds -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd fills="tfp_partition=$(HANDOFF)/work/tfp_partition.fill tfp_top=$(HANDOFF)/work/tfp_top.fill" \
	  -rd out=$@ > $(HANDOFF)/work/gds.log

$(HANDOFF)/tfp_top.lef $(HANDOFF)/tfp_top_pins.rst &: $(BUILD)/tfp_top/patch.odb $(FLOW_DIR)/handoff_lef.tcl \
  $(VIEW_FILES_tfp_top)
	mkdir -p $(HANDOFF)/work
	DESIGN=tfp_top BUILD=$(BUILD)/tfp_top VIEW_STAGE=patch CORNER=typ $(HANDOFF_LEVEL_ENV) \
	  $(OPENROAD) -no_splash -exit -log $(HANDOFF)/work/lef.log $(FLOW_DIR)/handoff_lef.tcl >/dev/null

# NETLISTS
# The block's netlist holds the partition's module ahead of the top's.
$(HANDOFF)/tfp_partition.v: $(BUILD)/tfp_partition/eco.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD)/tfp_partition/eco.v $@

$(HANDOFF)/tfp_top.v: $(BUILD)/tfp_partition/eco.odb $(BUILD)/tfp_top/patch.odb
	mkdir -p $(HANDOFF)
	cat $(BUILD)/tfp_partition/eco.v $(BUILD)/tfp_top/patch.v > $@

# TIMING MODELS
# From the block's netlists and both levels' parasitics, linked flat as flat timing
# links them (scripts/flat_timing/load.tcl). This needs the sta binary, since
# OpenROAD links a hierarchy only with link_design -hier, which it marks as in
# development, and a trial there left most partition nets unannotated. One session per
# mode and corner, since a session with several corners writes the slow
# clock-to-output into every view.
STA ?= sta
HANDOFF_SDC_func := $(SDC_FUNC_tfp_top)
HANDOFF_SDC_shift := $(SDC_SHIFT_tfp_top)
# The SRAM views of the fast corner are characterized at -55 C, not -40 C.
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
handoff_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS_tfp_partition),$(SRAM_VIEWS)/lib/$(macro)_$(HANDOFF_SRAM_CORNER_$(1)).lib)

define handoff_model_rule
$(HANDOFF)/tfp_top_$(1)_$(2).lib: $(HANDOFF)/tfp_top.v $(HANDOFF)/tfp_partition.v $(HANDOFF)/tfp_top_$(2).spef \
  $(HANDOFF)/tfp_partition_$(2).spef $(HANDOFF_SDC_$(1)) $(FLOW_DIR)/handoff_model.tcl \
  $(FLOW_DIR)/clock_port_drivers.tcl scripts/flat_timing/load.tcl
	mkdir -p $(HANDOFF)/work
	FLAT_LIBS="$(call handoff_libs,$(2))" FLAT_SCRIPTS=scripts/flat_timing \
	  FLAT_TOP_NETLIST=$(HANDOFF)/tfp_top.v FLAT_PARTITION_NETLIST=$(HANDOFF)/tfp_partition.v \
	  FLAT_TOP_SPEF=$(HANDOFF)/tfp_top_$(2).spef FLAT_PARTITION_SPEF=$(HANDOFF)/tfp_partition_$(2).spef \
	  FLAT_SDC=$(HANDOFF_SDC_$(1)) FLAT_OUT=$(HANDOFF)/work FLAT_SESSION=model_$(1)_$(2) \
	  FLAT_RESULT=$(HANDOFF)/work/model_$(1)_$(2).tsv MODE=$(1) CORNER=$(2) FLOW_DIR=$(FLOW_DIR) HANDOFF=$(HANDOFF) \
	  $(STA) -no_splash -no_init -threads 4 -exit $(FLOW_DIR)/handoff_model.tcl > $(HANDOFF)/work/model_$(1)_$(2).log 2>&1
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

.PHONY: handoff handoff-compare handoff-compare-bad-input
handoff: $(HANDOFF_VIEWS)

# TIMING MODEL AGAINST FLAT TIMING
handoff-compare: $(HANDOFF_VIEWS)
	scripts/handoff_compare/run.sh

# A model that passes sync_in 0.3 ns early at the slow corner and has lost ro_valid's
# arc must fail on both.
handoff-compare-bad-input: $(HANDOFF_VIEWS)
	tclsh tests/cases/handoff_model_faults.tcl $(HANDOFF)/tfp_top_func_slow.lib $(BUILD)/handoff-compare-bad/models
	! COMPARE_MODELS=$(BUILD)/handoff-compare-bad/models COMPARE_MODES=func COMPARE_CORNERS=slow \
	  COMPARE_OUT=$(BUILD)/handoff-compare-bad/run scripts/handoff_compare/run.sh > $(BUILD)/handoff-compare-bad/run.txt
	grep -q '^FAIL func slow sync setup: ' $(BUILD)/handoff-compare-bad/run.txt
	grep -q '^FAIL func slow readout arrival max at ro_valid: model no arc' $(BUILD)/handoff-compare-bad/run.txt
