# pen_processor: top flow through detailed placement, and the partition's abstract

.PHONY: abstract-channel_group floorplan-pen_processor pins-pen_processor scan-pen_processor \
  pdn-pen_processor place-pen_processor report-pen_processor check-floorplan-pen_processor

PP := $(BUILD)/pen_processor
PP_FLOW := flow/pen_processor
PP_NETLIST ?= $(PP)/synth/pen_processor.v

# Constraints by mode
PEN_PROCESSOR_SDC ?= constraints/pen_processor_func.sdc
PEN_PROCESSOR_SHIFT_SDC ?= constraints/pen_processor_shift.sdc

sram_lib_typ ?= $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib

# Partition abstract
# The views come from the partition's placed database until it is routed.
CG_ABSTRACT_DIR ?= $(BUILD)/channel_group
CG_ABSTRACT_SOURCE ?= $(BUILD)/channel_group/9_detail_place.odb
CG_ABSTRACT_STAGE ?= place
CG_ABSTRACT_SDC ?= constraints/channel_group_func.sdc
CG_ABSTRACT_SPEF_SLOW ?=
CG_ABSTRACT_SPEF_TYP ?=
CG_ABSTRACT_SPEF_FAST ?=
CG_ABSTRACT_VIEWS := $(CG_ABSTRACT_DIR)/channel_group.lef \
  $(foreach corner,slow typ fast,$(CG_ABSTRACT_DIR)/channel_group_$(corner).lib)

CG_ABSTRACT_ENV := DESIGN=channel_group THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  ABSTRACT_DIR=$(CG_ABSTRACT_DIR) ABSTRACT_ODB=$(CG_ABSTRACT_SOURCE) ABSTRACT_STAGE=$(CG_ABSTRACT_STAGE) \
  SDC=$(CG_ABSTRACT_SDC) ABSTRACT_SPEF_SLOW=$(CG_ABSTRACT_SPEF_SLOW) \
  ABSTRACT_SPEF_TYP=$(CG_ABSTRACT_SPEF_TYP) ABSTRACT_SPEF_FAST=$(CG_ABSTRACT_SPEF_FAST) \
  MACRO_LIBS_SLOW="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_slow,$(macro)))" \
  MACRO_LIBS_TYP="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_typ,$(macro)))" \
  MACRO_LIBS_FAST="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_fast,$(macro)))"

$(CG_ABSTRACT_DIR)/abstract.sha256: flow/scripts/abstract.tcl $(CG_ABSTRACT_SOURCE) $(CG_ABSTRACT_SDC) $(KIT_OUTPUTS) \
  $(CG_ABSTRACT_SPEF_SLOW) $(CG_ABSTRACT_SPEF_TYP) $(CG_ABSTRACT_SPEF_FAST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) ABSTRACT_STAGE=$(CG_ABSTRACT_STAGE)

# One OpenROAD session for each view
$(CG_ABSTRACT_DIR)/channel_group.lef: $(CG_ABSTRACT_DIR)/abstract.sha256
	@mkdir -p $(CG_ABSTRACT_DIR)/logs
	env $(CG_ABSTRACT_ENV) ABSTRACT_VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(CG_ABSTRACT_DIR)/logs/abstract_lef.log

$(CG_ABSTRACT_DIR)/channel_group_%.lib: $(CG_ABSTRACT_DIR)/abstract.sha256
	@mkdir -p $(CG_ABSTRACT_DIR)/logs
	env $(CG_ABSTRACT_ENV) ABSTRACT_VIEW=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(CG_ABSTRACT_DIR)/logs/abstract_$*.log

abstract-channel_group: $(CG_ABSTRACT_VIEWS)

# Kit and partition views at the top
PP_MACRO_LEFS := $(foreach macro,$(pen_processor_MACROS),$(call sram_lef,$(macro))) $(CG_ABSTRACT_DIR)/channel_group.lef
PP_MACRO_LIBS_SLOW := $(foreach macro,$(pen_processor_MACROS),$(call sram_lib_slow,$(macro))) $(CG_ABSTRACT_DIR)/channel_group_slow.lib
PP_MACRO_LIBS_FAST := $(foreach macro,$(pen_processor_MACROS),$(call sram_lib_fast,$(macro))) $(CG_ABSTRACT_DIR)/channel_group_fast.lib

# Settings by stage
PP_FLOORPLAN := SRAM_ORDER="u_noise_floor u_slot_bank0 u_slot_bank1" ASPECT=2.5 PARTITION_CHANNEL=40 SIDE_MARGIN=20 SOUTH_BAND=30.24 CORE_MARGIN=7.56 \
  SRAM_HALO=5 SRAM_PIN_HALO=7.56 PARTITION_HALO=3.78
PP_PINS := PIN_EDGE_GAP=10 DISPLAY_PIN_FILE=$(PP)/pen_processor_display_pins.csv
PP_SCAN := SCAN_CORE_CHAINS=4
PP_PDN := STRAP_PITCH=75.6 TM2_WIDTH=4.0 TM2_PITCH=60.48 TM2_SPACING=6.0
PP_PLACE := PLACE_DENSITY=0.60
PP_DETAIL := MAX_WIRE_LENGTH=500

PP_ENV := DESIGN=pen_processor THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(PP_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$(PP_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(PP_MACRO_LIBS_FAST)" \
  NETLIST=$(PP_NETLIST) SDC=$(PEN_PROCESSOR_SDC) SHIFT_SDC=$(PEN_PROCESSOR_SHIFT_SDC) \
  $(PP_FLOORPLAN) $(PP_PINS) $(PP_SCAN) $(PP_PDN) $(PP_PLACE) $(PP_DETAIL)

PP_COMMON := $(PP_FLOW)/setup.tcl $(KIT_OUTPUTS) $(PEN_PROCESSOR_SDC) $(CG_ABSTRACT_VIEWS)

pp_tool = $(if $(filter %.py,$(1)),$(OPENROAD_PYTHON),$(OPENROAD))

# One stage: name, script, input database or netlist, settings
define pp_stage
$(PP)/$(1).sha256: $(PP_FLOW)/$(2) $(3) $(PP_COMMON) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) $(4)

$(PP)/$(1).odb: $(PP)/$(1).sha256
	@mkdir -p $(PP)/logs
	env $(PP_ENV) STAGE_IN=$(3) STAGE_OUT=$$@ $(call pp_tool,$(2)) $(PP_FLOW)/$(2) 2>&1 | tee $(PP)/logs/$(1).log
	@test -f $$@ || { echo "error: $(2) wrote no $$@"; exit 1; }
endef

$(eval $(call pp_stage,1_synth,read.tcl,$(PP_NETLIST),))
$(eval $(call pp_stage,2_floorplan,floorplan.py,$(PP)/1_synth.odb,$(PP_FLOORPLAN)))
$(eval $(call pp_stage,3_pins,pins.py,$(PP)/2_floorplan.odb,$(PP_PINS)))
$(eval $(call pp_stage,4_scan_swap,scan_swap.tcl,$(PP)/3_pins.odb,$(PP_SCAN)))
$(eval $(call pp_stage,5_pdn,pdn.tcl,$(PP)/4_scan_swap.odb,$(PP_PDN)))
$(eval $(call pp_stage,6_global_place,global_place.tcl,$(PP)/5_pdn.odb,$(PP_PLACE)))
$(eval $(call pp_stage,7_scan_stitch,scan_stitch.py,$(PP)/6_global_place.odb,$(PP_SCAN)))
$(eval $(call pp_stage,8_detail_place,detail_place.tcl,$(PP)/7_scan_stitch.odb,$(PP_DETAIL)))

# The pin file is a hand-off view, written with the pins
$(PP)/pen_processor_display_pins.csv: $(PP)/3_pins.odb

floorplan-pen_processor: $(PP)/2_floorplan.odb
pins-pen_processor: $(PP)/3_pins.odb
scan-pen_processor: $(PP)/4_scan_swap.odb
pdn-pen_processor: $(PP)/5_pdn.odb
place-pen_processor: $(PP)/8_detail_place.odb

# Floorplan and scan targets on the placed top
$(PP)/reports/check_floorplan.log: $(PP)/8_detail_place.odb flow/scripts/check_floorplan.py FORCE
	@mkdir -p $(PP)/reports
	env $(PP_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --level pen_processor $< 2>&1 | tee $@

check-floorplan-pen_processor: $(PP)/reports/check_floorplan.log

$(PP)/reports/%.log: $(PP)/8_detail_place.odb $(PP_FLOW)/report.tcl $(PP_COMMON) $(PEN_PROCESSOR_SHIFT_SDC)
	@mkdir -p $(PP)/reports
	env $(PP_ENV) SDC=$(if $(filter shift,$*),$(PEN_PROCESSOR_SHIFT_SDC),$(PEN_PROCESSOR_SDC)) MODE=$* \
	  STAGE_IN=$< REPORT_DIR=$(PP)/reports $(OPENROAD) $(PP_FLOW)/report.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

report-pen_processor: $(PP)/reports/func.log $(PP)/reports/shift.log $(PP)/reports/check_floorplan.log
