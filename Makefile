# Glandon-PEN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE cells synth-channel_group synth-pen_processor test-cell-check
.DEFAULT_GOAL := all
FORCE:

BUILD := build
PYTHON ?= python3

# make compares dates, and a fresh checkout dates every file anew, so each
# step depends on a stamp that changes only with its inputs' content.
STAMP := $(PYTHON) flow/scripts/stamp.py

# Tools, each held to four threads
THREADS := 4
export OMP_NUM_THREADS := $(THREADS)
YOSYS := yosys
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB_DIR := $(KIT)/sg13g2_stdcell/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_DIR := $(KIT)/sg13g2_sram
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_lib_slow = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_lib_fast = $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib

# Approved cell list
KIT_DIR := $(BUILD)/kit
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBS := $(foreach corner,$(KIT_CORNERS),$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib)
KIT_OUTPUTS := $(KIT_DIR)/approved_cells.txt $(KIT_DIR)/dont_use.txt $(KIT_LIBS)

cells: $(KIT_OUTPUTS)

$(KIT_DIR)/inputs.sha256: flow/scripts/approved_cells.py $(foreach corner,$(KIT_CORNERS),$(KIT_LIB_DIR)/sg13g2_stdcell_$(corner).lib) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(KIT_OUTPUTS) &: $(KIT_DIR)/inputs.sha256
	$(PYTHON) flow/scripts/approved_cells.py --kit-lib $(KIT_LIB_DIR) --out $(KIT_DIR) | tee $(KIT_DIR)/approved_cells.log

# The list check must reject a netlist with a four-input NAND
test-cell-check: $(KIT_DIR)/approved_cells.txt
	@if $(PYTHON) flow/scripts/check_cells.py --approved $< tests/cases/off_list_netlist.v; then \
	  echo "FAIL check_cells.py passed a netlist with sg13g2_nand4_1"; exit 1; \
	else \
	  echo "PASS check_cells.py rejected the off-list netlist"; \
	fi

# Synthesis
# A level's RTL list is designs/LEVEL.json's "files", else LEVEL_RTL from flow/LEVEL.mk.
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; files = [path for entry in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(entry))]; print(" ".join(dict.fromkeys(files)))' designs/$(1).json)
design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value if isinstance(value, list) else [f"{k}={v}" for k, v in value.items()]))' designs/$(1).json $(2))
rtl_files = $(if $(wildcard designs/$(1).json),$(call design_files,$(1)),$($(1)_RTL))
rtl_defines = $(if $(wildcard designs/$(1).json),$(call design_key,$(1),defines),$($(1)_DEFINES))

CLOCK_PERIOD_PS := 7270
ABC_SCRIPT ?= delay

channel_group_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
pen_processor_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
pen_processor_BLACKBOXES := channel_group

# The front end checks every wrapper in the file list, also those of the
# other level, so synthesis reads every macro of the project.
SYNTH_MACRO_LIBS := $(foreach macro,$(channel_group_MACROS) $(pen_processor_MACROS),$(call sram_lib_slow,$(macro)))

# Antennas by process step
# The kit's antenna deck counts a gate as protected when a diode joins its net
# at any metal, so a net that a diode reaches only on a higher layer passes.
# We derive a stricter copy at run time in which a layer's area counts against
# the gate unless the diode is already joined at that layer. Each level's
# antenna stage places diodes until it finds nothing, and make antenna-strict
# reads both levels' GDS with it.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RULES := Ant.a,Ant.b_Metal1,Ant.b_Metal5,Ant.b_TopMetal2,Ant.d_Via1,Ant.d_TopVia2,Ant.g
STRICT_ANTENNA_DECK := $(BUILD)/antenna/strict.drc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(STRICT_ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc FORCE
	@mkdir -p $(dir $@)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "error: the antenna deck did not take the four edits"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings of both levels' antenna stages: at most three rounds of diodes
STRICT_ANTENNA := STRICT_ANTENNA_ROUNDS=3 ANTENNA_DIODE=sg13g2_antennanp ANTENNA_RULES=$(ANTENNA_RULES) \
  STRICT_ANTENNA_DECK=$(STRICT_ANTENNA_DECK) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) PYTHON=$(PYTHON) \
  STREAM_TECH=$(PLATFORM_DIR)/sg13g2.lyt STREAM_MAP=$(PLATFORM_DIR)/sg13g2.map
STRICT_ANTENNA_SCRIPTS := flow/scripts/eco.tcl flow/scripts/antenna_rounds.tcl flow/scripts/antenna_diodes.tcl \
  flow/scripts/stream_gds.py flow/scripts/antenna_report.py $(STRICT_ANTENNA_DECK)

# Levels
# They come ahead of the synthesis rules, which read their RTL lists.
include flow/channel_group.mk
-include flow/pen_processor.mk

define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: flow/scripts/synth.tcl flow/scripts/synth_summary.py $$(call rtl_files,$(1)) \
  $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/dont_use.txt $(SYNTH_MACRO_LIBS) FORCE
	@test -n "$$(strip $$(call rtl_files,$(1)))" || { echo "error: no RTL list for $(1)"; exit 1; }
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  "DEFINES=$$(call rtl_defines,$(1))" "BLACKBOXES=$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth KIT_DIR=$(KIT_DIR) \
	  RTL_FILES="$$(call rtl_files,$(1))" RTL_DEFINES="$$(call rtl_defines,$(1))" \
	  MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  BLACKBOXES="$($(1)_BLACKBOXES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_SCRIPT=$(ABC_SCRIPT) \
	  $(YOSYS) -c flow/scripts/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	$(PYTHON) flow/scripts/synth_summary.py $(BUILD)/$(1)/synth/stat.json | tee $(BUILD)/$(1)/synth/summary.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,channel_group pen_processor,$(eval $(call synth_level,$(level))))

# Continuous integration
# Each step appends one line to the tally, and the summary fails on any miss
# or on a step that left no line.
CI := $(BUILD)/ci
CI_STEPS := lock function-pen_processor function-channel_group flow-channel_group \
  early-channel_group early-pen_processor floorplan-channel_group
SIGNOFF := signoff

.PHONY: ci ci-clean $(addprefix ci-,$(CI_STEPS))

ci-clean:
	@rm -rf $(CI) && mkdir -p $(CI)

ci-lock: ci-clean
	@$(SIGNOFF) lock > $(CI)/lock.log 2>&1; echo "lock $$?" >> $(CI)/tally

ci-function-pen_processor: ci-clean
	@$(SIGNOFF) run signoff/pen_processor.toml --only lock,design,bench,mutants,coverage --out $(CI)/pen_processor_function \
	  > $(CI)/function-pen_processor.log 2>&1; echo "function-pen_processor $$?" >> $(CI)/tally

ci-function-channel_group: ci-clean
	@$(SIGNOFF) run signoff/channel_group.toml --only lock,design --out $(CI)/channel_group_function \
	  > $(CI)/function-channel_group.log 2>&1; echo "function-channel_group $$?" >> $(CI)/tally

ci-flow-channel_group: ci-clean
	@$(MAKE) --no-print-directory ci-flow > $(CI)/flow-channel_group.log 2>&1; echo "flow-channel_group $$?" >> $(CI)/tally

ci-early-channel_group: ci-flow-channel_group
	@$(SIGNOFF) run signoff/channel_group.toml --early $(CG)/7_scan_stitch.odb --out $(CI)/channel_group_early \
	  > $(CI)/early-channel_group.log 2>&1; echo "early-channel_group $$?" >> $(CI)/tally

ci-early-pen_processor: ci-flow-channel_group
	@{ $(MAKE) --no-print-directory synth-pen_processor && \
	  $(SIGNOFF) run signoff/pen_processor.toml --early $(BUILD)/pen_processor/synth/pen_processor.v --out $(CI)/pen_processor_early; } \
	  > $(CI)/early-pen_processor.log 2>&1; echo "early-pen_processor $$?" >> $(CI)/tally

ci-floorplan-channel_group: ci-flow-channel_group
	@$(MAKE) --no-print-directory $(CG)/10_detail_place.odb > $(CI)/place-channel_group.log 2>&1 || true
	@env $(CG_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --level channel_group $(CG)/10_detail_place.odb \
	  > $(CI)/floorplan-channel_group.log 2>&1; echo "floorplan-channel_group $$?" >> $(CI)/tally

ci: $(addprefix ci-,$(CI_STEPS))
	@$(PYTHON) flow/scripts/ci_summary.py $(CI) $(CI_STEPS)

# Extra options of both levels' whole sign-off runs (make signoff)
SIGNOFF_FLAGS ?=
# Own checks side by side in make signoff: each timing session takes
# CHECK_THREADS threads, so three stay within the machine's cores.
OWN_CHECK_JOBS := 3

# Own checks that sign-off does not make
-include flow/checks.mk
-include flow/clock_window.mk
-include flow/handoff.mk
-include flow/figures.mk
-include flow/topview.mk

# Whole sign-off of both levels from a clean checkout, then our own checks
# The partition's run must pass before the top's check of its levels. The
# specification measures the partition's utilization after placement, so its
# floorplan check reads the placed database; the routed one holds the tree,
# hold buffers and diodes besides.
# Each own check is a prerequisite of its own, so that make -k runs every one
# of them even where an earlier one failed.
.PHONY: signoff own-checks own-scan-shift own-floorplan-channel_group own-approved-cells own-topview-correlation
own-checks: tones6 fourstate flat-timing view-correlation clock-window mutant-proofs port-trace antenna-strict own-scan-shift check-test-trees \
  own-floorplan-channel_group check-floorplan-pen_processor check-route-pen_processor clock-pen_processor \
  own-approved-cells own-topview-correlation reset-steering
own-scan-shift:
	$(MAKE) scan-shift LEVEL=channel_group
	$(MAKE) scan-shift LEVEL=pen_processor
own-floorplan-channel_group: $(CG)/10_detail_place.odb
	env $(CG_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --level channel_group $(CG)/10_detail_place.odb
# The top's hand-off Liberty is written here already, so that its comparison
# with flat timing is part of the sign-off.
own-topview-correlation: $(foreach corner,$(FLAT_CORNERS),$(call flat_partition_spef,$(corner)))
	$(MAKE) handoff-pen_processor
	$(MAKE) topview-correlation
own-approved-cells: $(CG)/final.v $(BUILD)/pen_processor/final.v
	$(PYTHON) flow/scripts/check_cells.py --approved $(KIT_DIR)/approved_cells.txt $(CG)/final.v $(BUILD)/pen_processor/final.v

# Three passes, each a make of its own: the partition's sign-off runs beside
# the top's flow (two jobs), the top's sign-off then reads the partition's
# verdict, and the own checks are read in after both, since flat timing picks
# the sign-off parasitics only where they exist when make reads its files.
# Every pass runs, and the target fails where any of them failed.
# SIGNOFF_FLAGS goes to both levels' sign-off: --record writes the run's
# figures to runs/signoff.csv, for a run whose figures are to be committed.
signoff:
	@status=0; \
	$(MAKE) -j2 signoff-channel_group route-pen_processor gds-pen_processor || status=1; \
	$(MAKE) signoff-pen_processor || status=1; \
	$(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status

# Release runs
# Both levels' sign-off with the release bars, side by side, then the hand-off
# views, and each level timed from its hand-off set alone. Every step runs,
# and the target fails where any of them failed.
.PHONY: release
release:
	@status=0; \
	$(SIGNOFF) run signoff/channel_group.toml --release --out $(BUILD)/signoff/release_channel_group \
	  > $(BUILD)/release_channel_group.log 2>&1 & partition=$$!; \
	$(SIGNOFF) run signoff/pen_processor.toml --release --out $(BUILD)/signoff/release_pen_processor \
	  > $(BUILD)/release_pen_processor.log 2>&1 || status=1; \
	wait $$partition || status=1; \
	tail -n 3 $(BUILD)/release_channel_group.log $(BUILD)/release_pen_processor.log; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-timing || status=1; \
	exit $$status
