SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
FLOW_DIR := flow
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
STAGE_KEY := $(FLOW_DIR)/stage_key.sh
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CLOCK_PS := 8333
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

# FILES PER LEVEL
rtl_files = $(shell jq -r '.files[]' designs/$(1).json)
sram_libs = $(foreach macro,$(2),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)

SDC_FUNC_tfp_partition ?= constraints/tfp_partition.func.sdc
SDC_SHIFT_tfp_partition ?= constraints/tfp_partition.shift.sdc
SDC_FUNC_tfp_top ?= constraints/tfp_top.func.sdc
SDC_SHIFT_tfp_top ?= constraints/tfp_top.shift.sdc

MACROS_tfp_partition := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACROS_tfp_top := $(MACROS_tfp_partition)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LEF_FILES_tfp_partition := $(foreach macro,$(MACROS_tfp_partition),$(SRAM_VIEWS)/lef/$(macro).lef)
GDS_FILES_tfp_partition := $(foreach macro,$(MACROS_tfp_partition),$(SRAM_VIEWS)/gds/$(macro).gds)
LEF_FILES_tfp_top := $(LEF_FILES_tfp_partition) $(BUILD)/tfp_partition/views/tfp_partition.lef
GDS_FILES_tfp_top := $(GDS_FILES_tfp_partition) $(BUILD)/tfp_partition/final.gds
HARD_BLOCKS_tfp_partition :=
HARD_BLOCKS_tfp_top := tfp_partition
BLOCK_VIEWS := $(BUILD)/tfp_partition/views
VIEW_FILES_tfp_partition :=
# The top's stages follow the content of the partition's views, not the partition's
# stage keys, so that a partition rebuilt to the same views leaves the top alone.
VIEW_FILES_tfp_top := $(BLOCK_VIEWS)/tfp_partition.lef \
  $(foreach corner,slow typ fast,$(BLOCK_VIEWS)/tfp_partition_$(corner).lib)

# STAGES
# Each stage reads the database of the one before it.
# The partition ends with the ECO stage on its routed database; at the top that
# stage is still a trial (make eco-trial-top).
# The top's final stage runs in two sessions, detailed routing and then the antenna
# rounds on its saved database (flow/final.tcl).
SPLIT_FINAL := tfp_top
split_final = $(and $(filter final,$(2)),$(filter $(1),$(SPLIT_FINAL)))
STAGES_tfp_partition := floorplan pdn place repair cts shift route final eco
STAGES_tfp_top := floorplan pdn place repair cts shift route final patch
LAST_tfp_partition := eco
LAST_tfp_top := patch
previous_floorplan := synth
previous_pdn := floorplan
previous_place := pdn
previous_repair := place
previous_cts := repair
previous_shift := cts
previous_route := shift
previous_final := route
previous_eco := final
previous_patch := final
SCRIPTS_floorplan := $(FLOW_DIR)/floorplan.tcl
SCRIPTS_pdn := $(FLOW_DIR)/pdn.tcl
SCRIPTS_place := $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/clocks.tcl
SCRIPTS_repair := $(FLOW_DIR)/repair.tcl
SCRIPTS_cts := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clocks.tcl
SCRIPTS_shift := $(FLOW_DIR)/shift.tcl
SCRIPTS_route := $(FLOW_DIR)/route.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/diodes.tcl
SCRIPTS_final := $(FLOW_DIR)/final.tcl $(FLOW_DIR)/antennas.tcl
SCRIPTS_eco := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/eco_repair.tcl $(FLOW_DIR)/diodes.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/channels.tcl
SCRIPTS_patch := $(FLOW_DIR)/patch.tcl $(FLOW_DIR)/patch_window.tcl $(FLOW_DIR)/patch_shift.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/eco_repair.tcl $(FLOW_DIR)/diodes.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/channels.tcl
COMMON_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/report.tcl

define level_rules
$(BUILD)/$(1)/synth.key: FORCE
	@echo "$(TOOLS) $(CLOCK_PS) $(HARD_BLOCKS_$(1))" | $(STAGE_KEY) $$@ designs/$(1).json $(call rtl_files,$(1)) \
	  $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	DESIGN=$(1) BUILD=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) CLOCK_PS=$(CLOCK_PS) \
	  RTL_FILES="$(call rtl_files,$(1))" HARD_BLOCKS="$(HARD_BLOCKS_$(1))" \
	  MACRO_LIBS="$(call sram_libs,$(1),$(MACROS_$(1)))" \
	  $(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c $(FLOW_DIR)/synth.tcl >/dev/null

$(foreach stage,$(STAGES_$(1)),$(eval $(call stage_rules,$(1),$(stage))))

$(BUILD)/$(1)/gds.key: $(BUILD)/$(1)/$(LAST_$(1)).key $(GDS_FILES_$(1)) FORCE
	@echo "$(shell $(KLAYOUT) -v)" | $(STAGE_KEY) $$@ $$(filter-out FORCE,$$^) $(FLOW_DIR)/gds.py

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.key | $(BUILD)/$(1)/$(LAST_$(1)).odb
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(BUILD)/$(1)/$(LAST_$(1)).def -rd top=$(1) \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LEF_FILES_$(1))" \
	  -rd gds="$(STDCELL_GDS) $(GDS_FILES_$(1))" -rd out=$$@ > $(BUILD)/$(1)/gds.log
endef

define stage_rules
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(previous_$(2)).key $(VIEW_FILES_$(1)) FORCE
	@echo "$(TOOLS)" | $(STAGE_KEY) $$@ $$(filter-out FORCE,$$^) $(COMMON_SCRIPTS) $(SCRIPTS_$(2)) \
	  $(wildcard $(FLOW_DIR)/$(1)/*.tcl) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key | $(BUILD)/$(1)/$(previous_$(2)).$(if $(filter floorplan,$(2)),v,odb)
	$(if $(call split_final,$(1),$(2)),DESIGN=$(1) BUILD=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) PREVIOUS=$(previous_$(2)) FINAL_PART=route \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/$(1)/$(2)_route.log $(firstword $(SCRIPTS_$(2))) > $(BUILD)/$(1)/$(2)_route.out 2>&1)
	$(if $(call split_final,$(1),$(2)),FINAL_PART=antennas) DESIGN=$(1) BUILD=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) PREVIOUS=$(previous_$(2)) \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/$(1)/$(2).log $(firstword $(SCRIPTS_$(2))) > $(BUILD)/$(1)/$(2).out 2>&1
endef

$(eval $(call level_rules,tfp_partition))
$(eval $(call level_rules,tfp_top))

# PARTITION VIEWS
# One OpenROAD session per corner, because a session with several corners writes the
# slow clock-to-output into every view. TIMING_VIEW leaves the clock drivers and the
# clk_smp pin skew out of the constraints, since the top times its own clock branches.
VIEW_CORNERS := slow typ fast
$(BUILD)/tfp_partition/views.key: $(BUILD)/tfp_partition/eco.key FORCE
	@echo "$(TOOLS) $(VIEW_CORNERS)" | $(STAGE_KEY) $@ $(filter-out FORCE,$^) $(FLOW_DIR)/views.tcl

$(BUILD)/tfp_partition/views/tfp_partition.lef: $(BUILD)/tfp_partition/views.key | $(BUILD)/tfp_partition/eco.odb
	mkdir -p $(BLOCK_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=tfp_partition BUILD=$(BUILD)/tfp_partition FLOW_DIR=$(FLOW_DIR) CORNER=$$corner \
	    VIEW_STAGE=eco TIMING_VIEW=1 SDC_FUNC=$(SDC_FUNC_tfp_partition) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	    $(OPENROAD) -no_splash -exit -log $(BUILD)/tfp_partition/views_$$corner.log $(FLOW_DIR)/views.tcl >/dev/null; \
	done

$(foreach corner,slow typ fast,$(BLOCK_VIEWS)/tfp_partition_$(corner).lib): $(BLOCK_VIEWS)/tfp_partition.lef ;

$(BUILD)/tfp_top/floorplan.odb: $(BUILD)/tfp_partition/views/tfp_partition.lef

# ECO TRIAL AT THE TOP
# The ECO stage's script on the top's routed database, writing eco.odb, eco.def and
# eco.v beside final.odb. Not a stage of the top: there it left more routing
# violations than it began with (run top-eco-1).
.PHONY: eco-trial-top
eco-trial-top: $(BUILD)/tfp_top/final.odb
	DESIGN=tfp_top BUILD=$(BUILD)/tfp_top FLOW_DIR=$(FLOW_DIR) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  SDC_FUNC=$(SDC_FUNC_tfp_top) SDC_SHIFT=$(SDC_SHIFT_tfp_top) \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/tfp_top/eco.log $(FLOW_DIR)/eco.tcl >/dev/null

# TARGETS
.PHONY: synth-partition floorplan-partition place-partition cts-partition route-partition final-partition views-partition
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top ci-flow pictures handoff

synth-partition: $(BUILD)/tfp_partition/synth.v
floorplan-partition: $(BUILD)/tfp_partition/pdn.odb
place-partition: $(BUILD)/tfp_partition/repair.odb
cts-partition: $(BUILD)/tfp_partition/cts.odb
route-partition: $(BUILD)/tfp_partition/route.odb
final-partition: $(BUILD)/tfp_partition/final.gds
views-partition: $(BUILD)/tfp_partition/views/tfp_partition.lef
synth-top: $(BUILD)/tfp_top/synth.v
floorplan-top: $(BUILD)/tfp_top/pdn.odb
place-top: $(BUILD)/tfp_top/repair.odb
cts-top: $(BUILD)/tfp_top/cts.odb
route-top: $(BUILD)/tfp_top/route.odb
final-top: $(BUILD)/tfp_top/final.gds

include flow/handoff.mk

# The CI gate: the partition through global placement, then the legality and
# constraint checks, each of which fails the target.
ci-flow: $(BUILD)/tfp_partition/place.odb
	DESIGN=tfp_partition BUILD=$(BUILD)/tfp_partition FLOW_DIR=$(FLOW_DIR) \
	  SDC_FUNC=$(SDC_FUNC_tfp_partition) SDC_SHIFT=$(SDC_SHIFT_tfp_partition) \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/tfp_partition/checks.log $(FLOW_DIR)/checks.tcl >/dev/null
	! grep -H -E 'WARNING STA-[0-9]+.*(not found|no valid objects)' $(BUILD)/tfp_partition/checks.log

pictures: runs/tfp_partition_place.png runs/tfp_top_place.png runs/tfp_partition_final.png runs/tfp_top_final.png

runs/%_final.png: $(BUILD)/%/final.gds $(FLOW_DIR)/gds_picture.py
	$(KLAYOUT) -zz -rd gds=$< -rd layer_properties=$(PLATFORM)/sg13g2.lyp -rd out=$@ -r $(FLOW_DIR)/gds_picture.py

runs/%_place.png: $(BUILD)/%/repair.odb $(FLOW_DIR)/picture_boxes.tcl $(FLOW_DIR)/picture.py
	BUILD=$(BUILD)/$* $(OPENROAD) -no_splash -exit -log $(BUILD)/$*/picture.log $(FLOW_DIR)/picture_boxes.tcl >/dev/null
	$(KLAYOUT) -zz -rd boxes=$(BUILD)/$*/picture.boxes -rd out=$@ -r $(FLOW_DIR)/picture.py

# VERIFICATION
.PHONY: cases bench soak reset-x reset-x-final check-floorplan early signoff-function ci signoff scan-shift scan-shift-bad-input

cases:
	python3 model/generate_cases.py

bench:
	tb/run_bench.sh

# Bench runs too long for the sign-off list
soak:
	tb/run_soak.sh

# Four-state check on both synthesized netlists
reset-x: $(BUILD)/tfp_partition/synth.v $(BUILD)/tfp_top/synth.v
	scripts/reset_x/run.sh $(BUILD)/tfp_top/synth.v $(BUILD)/tfp_partition/synth.v

# Utilization is read at the start of placement, the rest on the placed database.
check-floorplan: $(BUILD)/tfp_partition/place.odb
	DESIGN=tfp_partition START_ODB=$(BUILD)/tfp_partition/pdn.odb ODB=$(BUILD)/tfp_partition/place.odb \
	  scripts/check_floorplan

early: $(BUILD)/tfp_partition/place.odb $(BUILD)/tfp_top/synth.v
	signoff run signoff/tfp_partition.toml --early $(BUILD)/tfp_partition/place.odb
	signoff run signoff/tfp_top.toml --early $(BUILD)/tfp_top/synth.v

signoff-function:
	signoff run signoff/tfp_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/tfp_partition.toml --only lock,design,bench,coverage,mutants

# The landing gate. Each step runs even when an earlier one failed, and the
# summary line counts them.
CI_STEPS := signoff-function ci-flow check-floorplan early reset-x antenna-gds-bad-input
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Shift through every chain of the final netlists
scan-shift: $(BUILD)/tfp_partition/eco.odb $(BUILD)/tfp_top/patch.odb
	scripts/scan_shift/run.sh tfp_partition $(BUILD)/tfp_partition/eco.v
	scripts/scan_shift/run.sh tfp_top $(BUILD)/tfp_top/patch.v $(BUILD)/tfp_partition/eco.v

# Four-state check on the final netlists
reset-x-final: $(BUILD)/tfp_partition/eco.odb $(BUILD)/tfp_top/patch.odb
	scripts/reset_x/run.sh $(BUILD)/tfp_top/patch.v $(BUILD)/tfp_partition/eco.v

# The same check on a partition netlist with one lockup latch held in reset must fail.
# A scan flop off the chains passes only when it holds its value in shift.
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
scan-shift-bad-input: $(BUILD)/tfp_partition/repair.odb
	tests/cases/scan_lockup_in_reset.sh
	! scripts/scan_shift/run.sh tfp_partition build/scan-shift/lockup_in_reset/tfp_partition.v
	mkdir -p $(BUILD)/scan-shift/off_chain
	python3 scripts/scan_shift/trace_chains.py scan_off_chain_holds $(BUILD)/scan-shift/off_chain/holds.plusargs \
	  tests/cases/scan_off_chain_holds.v -- $(SCAN_CELLS)
	! python3 scripts/scan_shift/trace_chains.py scan_off_chain_free $(BUILD)/scan-shift/off_chain/free.plusargs \
	  tests/cases/scan_off_chain_free.v -- $(SCAN_CELLS)

# TOPMETAL2 AND CHANNELS
# The partition's grid ends at TopMetal1, so it may have no TopMetal2 at all.
.PHONY: tm2-spacing tm2-spacing-bad-input channel-width channel-width-bad-input
tm2-spacing: $(BUILD)/tfp_top/final.gds $(BUILD)/tfp_partition/final.gds
	$(KLAYOUT) -b -r scripts/tm2_spacing/check.py -rd gds=$(BUILD)/tfp_top/final.gds -rd top=tfp_top
	$(KLAYOUT) -b -r scripts/tm2_spacing/check.py -rd gds=$(BUILD)/tfp_partition/final.gds -rd top=tfp_partition \
	  -rd allow_empty=1

# Wide lines 4 um apart for 60 um must fail, with one wide side or two. The same lines
# 6 um apart, two 4 um lines and a 40 um run must pass.
tm2-spacing-bad-input:
	rm -rf $(BUILD)/tm2-spacing-cases
	$(PYTHON_EXE) tests/cases/tm2_spacing_cases.py $(BUILD)/tm2-spacing-cases
	for case in wide_close wide_beside_narrow; do \
	  if $(KLAYOUT) -b -r scripts/tm2_spacing/check.py -rd gds=$(BUILD)/tm2-spacing-cases/$$case.gds -rd top=$$case; then \
	    exit 1; \
	  fi; \
	  grep -q '^FAIL tm2_spacing 1 violations' $(BUILD)/tm2-spacing-cases/$$case.tm2_spacing.rpt; \
	done
	for case in wide_apart narrow_close wide_short; do \
	  $(KLAYOUT) -b -r scripts/tm2_spacing/check.py -rd gds=$(BUILD)/tm2-spacing-cases/$$case.gds -rd top=$$case; \
	done

# ANTENNAS ON THE GDS
# The kit's antenna rules on each level's GDS, with the metal and gates inside the SRAMs
# and the partitions, where a diode or driver counts only from the layer that joins it.
# The top takes about half an hour.
.PHONY: antenna-gds antenna-gds-bad-input
antenna-gds: $(BUILD)/tfp_partition/final.gds $(BUILD)/tfp_top/final.gds
	@status=0; \
	scripts/antenna_gds/run.sh $(BUILD)/tfp_partition/final.gds tfp_partition $(BUILD)/antenna-gds/tfp_partition || status=1; \
	scripts/antenna_gds/run.sh $(BUILD)/tfp_top/final.gds tfp_top $(BUILD)/antenna-gds/tfp_top || status=1; \
	exit $$status

# An inverter on a 500 um Metal2 line must fail bare and with a diode that only Metal3
# joins, and so must a 280 um line. A diode on the line, a 20 um line and a 250 um
# line inside the allowance pass.
antenna-gds-bad-input:
	rm -rf $(BUILD)/antenna-gds-cases
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(BUILD)/antenna-gds-cases
	for case in bare_line diode_on_metal3 line_over_allowance; do \
	  ! scripts/antenna_gds/run.sh $(BUILD)/antenna-gds-cases/$$case.gds $$case $(BUILD)/antenna-gds-cases/$$case || exit 1; \
	  grep -q "^FAIL antenna_gds $$case: 2 gates on 1 nets over" $(BUILD)/antenna-gds-cases/$$case/antenna.rpt; \
	done
	for case in diode_on_metal2 short_line line_in_allowance; do \
	  scripts/antenna_gds/run.sh $(BUILD)/antenna-gds-cases/$$case.gds $$case $(BUILD)/antenna-gds-cases/$$case; \
	done

channel-width: $(BUILD)/tfp_top/patch.odb
	ODB=$(BUILD)/tfp_top/patch.odb scripts/channel_width

# The check passes on the top's grid database and fails on a copy with u_partition_1
# moved 20 um east.
channel-width-bad-input: $(BUILD)/tfp_top/pdn.odb
	ODB=$(BUILD)/tfp_top/pdn.odb scripts/channel_width
	mkdir -p $(BUILD)/channel-width
	IN=$(BUILD)/tfp_top/pdn.odb OUT=$(BUILD)/channel-width/moved_partition.odb \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/channel-width/moved_partition.log tests/cases/channel_moved_partition.tcl >/dev/null
	! ODB=$(BUILD)/channel-width/moved_partition.odb scripts/channel_width

# FLAT TIMING
# Both levels flat at every corner and mode, on the sign-off run's final netlists and
# parasitics. The hold-buffer check reads the flat sessions' hold slack.
.PHONY: flat-timing flat-clocks hold-buffers flat-timing-bad-input flat-clocks-bad-input hold-buffers-bad-input
flat-timing:
	scripts/flat_timing/run.sh slack

flat-clocks:
	scripts/flat_timing/run.sh clocks

hold-buffers: $(BUILD)/tfp_partition/eco.odb $(BUILD)/tfp_top/patch.odb
	scripts/hold_buffers/run.sh

flat-timing-bad-input:
	tests/cases/flat_tight_clock.sh
	! FLAT_SDC_FUNC=$(BUILD)/flat-timing-bad/tfp_top.func.sdc FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_OUT=$(BUILD)/flat-timing-bad/tight scripts/flat_timing/run.sh slack > $(BUILD)/flat-timing-bad/tight.txt
	grep -q '^FAIL setup func slow' $(BUILD)/flat-timing-bad/tight.txt
	! FLAT_PARTITION_PARASITICS=$(BUILD)/flat-timing-bad/no-parasitics FLAT_OUT=$(BUILD)/flat-timing-bad/missing \
	  scripts/flat_timing/run.sh slack > $(BUILD)/flat-timing-bad/missing.txt
	grep -q '^FAIL flat slack: missing input' $(BUILD)/flat-timing-bad/missing.txt

flat-clocks-bad-input:
	tclsh tests/cases/flat_smp_delay.tcl $(BUILD)/signoff/tfp_top/layout/final.v \
	  $(BUILD)/signoff/tfp_top/parasitics $(BUILD)/flat-clocks-bad
	! FLAT_TOP_NETLIST=$(BUILD)/flat-clocks-bad/tfp_top.v FLAT_TOP_PARASITICS=$(BUILD)/flat-clocks-bad/parasitics \
	  FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(BUILD)/flat-clocks-bad/run \
	  scripts/flat_timing/run.sh clocks > $(BUILD)/flat-clocks-bad/run.txt
	grep -q '^FAIL func slow clk_smp skew' $(BUILD)/flat-clocks-bad/run.txt
	tclsh tests/cases/flat_smp_delay.tcl $(BUILD)/signoff/tfp_top/layout/final.v \
	  $(BUILD)/signoff/tfp_top/parasitics $(BUILD)/flat-clocks-bad/shift 1
	! FLAT_TOP_NETLIST=$(BUILD)/flat-clocks-bad/shift/tfp_top.v FLAT_TOP_PARASITICS=$(BUILD)/flat-clocks-bad/shift/parasitics \
	  FLAT_MODES=shift FLAT_CORNERS=slow FLAT_OUT=$(BUILD)/flat-clocks-bad/shift/run \
	  scripts/flat_timing/run.sh clocks > $(BUILD)/flat-clocks-bad/shift/run.txt
	grep -q '^FAIL shift slow clk_scan u_partition_2 clk_smp after clk_core' $(BUILD)/flat-clocks-bad/shift/run.txt
	! tclsh scripts/flat_timing/verdict.tcl clocks $(BUILD)/flat-clocks-bad/shift/run shift slow \
	  constraints/tfp_partition.func.sdc > $(BUILD)/flat-clocks-bad/shift/no-allowance.txt
	grep -q 'sets no early and late source latency on clk_scan' $(BUILD)/flat-clocks-bad/shift/no-allowance.txt

hold-buffers-bad-input: $(BUILD)/tfp_partition/eco.odb
	mkdir -p $(BUILD)/hold-buffers-bad
	ODB=$(BUILD)/tfp_partition/eco.odb BAD_ODB=$(BUILD)/hold-buffers-bad/tfp_partition.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/hold_renamed_buffers.tcl
	! HOLD_PARTITION_ODB=$(BUILD)/hold-buffers-bad/tfp_partition.odb HOLD_OUT=$(BUILD)/hold-buffers-bad/run \
	  scripts/hold_buffers/run.sh > $(BUILD)/hold-buffers-bad/run.txt
	grep -q '^FAIL tfp_partition hold buffers' $(BUILD)/hold-buffers-bad/run.txt
	ODB=$(BUILD)/tfp_partition/eco.odb BAD_ODB=$(BUILD)/hold-buffers-bad/shift/tfp_partition.odb PREFIX=shift_hold \
	  $(OPENROAD) -no_splash -exit tests/cases/hold_renamed_buffers.tcl
	! HOLD_PARTITION_ODB=$(BUILD)/hold-buffers-bad/shift/tfp_partition.odb HOLD_OUT=$(BUILD)/hold-buffers-bad/shift/run \
	  scripts/hold_buffers/run.sh > $(BUILD)/hold-buffers-bad/shift/run.txt
	grep -q '^FAIL tfp_partition hold buffers' $(BUILD)/hold-buffers-bad/shift/run.txt

# PROOFS OF MUTANT SURVIVORS
# Most proofs in formal/ show a mutant that the bench cannot catch equal to the
# RTL, and loader_wait holds the configuration port to the loader's wait rule.
# A mutant is a patch applied to a copy of its RTL file. The tasks whose names
# start with proof must pass, and those that start with bad_input run on a
# faulty patch from tests/cases, where they must fail.
.PHONY: formal formal-bad-input
FORMAL_PROOFS := partition_6 partition_90 partition_96_sum partition_96_pass top_91 partition_99_top loader_wait
FORMAL_MUTANTS := partition_6 partition_90 partition_96 partition_99 top_91
FORMAL_BAD := formal_sum_start formal_update_after_load formal_matrix_address_bits formal_matrix_gate_enable \
  formal_read_select_stuck formal_pretrigger_on_channel_write formal_loader_pending_one_cycle
FORMAL_JOBS ?= 4

$(BUILD)/formal/partition_%/mutant.sv: formal/partition_%.patch FORCE
	mkdir -p $(@D)
	cp $$(sed -n '1s/^--- //p' $<) $@
	patch -s $@ $<

$(BUILD)/formal/top_%/mutant.sv: formal/top_%.patch FORCE
	mkdir -p $(@D)
	cp $$(sed -n '1s/^--- //p' $<) $@
	patch -s $@ $<

$(BUILD)/formal/formal_%/mutant.sv: tests/cases/formal_%.patch FORCE
	mkdir -p $(@D)
	cp $$(sed -n '1s/^--- //p' $<) $@
	patch -s $@ $<

# sby exits with 0 only on the status that a task expects: PASS for a proof,
# FAIL for a bad input. A time-out or an undecided proof is neither.
formal: $(foreach mutant,$(FORMAL_MUTANTS),$(BUILD)/formal/$(mutant)/mutant.sv)
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  tasks=$$(sby --dumptasks formal/$$proof.sby 2>/dev/null | grep '^proof' || true); \
	  log=$(BUILD)/formal/$$proof.proof.log; \
	  if [ -z "$$tasks" ]; then status=1; echo "FAIL $$proof: no proof task in formal/$$proof.sby"; \
	  elif sby -f -j $(FORMAL_JOBS) --prefix $(BUILD)/formal/run/$$proof formal/$$proof.sby $$tasks > $$log 2>&1; then \
	    echo "PASS $$proof:" $$tasks; \
	  else status=1; echo "FAIL $$proof: $$(grep -o '[a-z0-9_]*\] DONE (.*' $$log | tr '\n' ' ')see $$log"; fi; \
	done; \
	exit $$status

formal-bad-input: $(foreach bad,$(FORMAL_BAD),$(BUILD)/formal/$(bad)/mutant.sv)
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  tasks=$$(sby --dumptasks formal/$$proof.sby 2>/dev/null | grep '^bad_input' || true); \
	  log=$(BUILD)/formal/$$proof.bad_input.log; \
	  if [ -z "$$tasks" ]; then status=1; echo "$$proof has no bad_input task in formal/$$proof.sby"; \
	  elif sby -f -j $(FORMAL_JOBS) --prefix $(BUILD)/formal/run/$$proof formal/$$proof.sby $$tasks > $$log 2>&1; then \
	    echo "FAIL $$proof on its bad input, as it must:" $$tasks; \
	  else status=1; echo "$$proof did not fail on its bad input: $$(grep -o '[a-z0-9_]*\] DONE (.*' $$log | tr '\n' ' ')see $$log"; fi; \
	done; \
	exit $$status

signoff: $(BUILD)/tfp_partition/final.gds $(BUILD)/tfp_top/final.gds
	@status=0; \
	signoff run signoff/tfp_partition.toml || status=1; \
	signoff run signoff/tfp_top.toml || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-clocks || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory scan-shift reset-x-final tm2-spacing channel-width || status=1; \
	$(MAKE) --no-print-directory antenna-gds || status=1; \
	$(MAKE) --no-print-directory soak || status=1; \
	$(MAKE) --no-print-directory handoff-compare || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	exit $$status
