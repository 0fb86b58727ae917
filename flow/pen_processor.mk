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
CG_ABSTRACT_SOURCE ?= $(BUILD)/channel_group/10_detail_place.odb
CG_ABSTRACT_STAGE ?= place
CG_ABSTRACT_SDC ?= constraints/channel_group_func.sdc
CG_ABSTRACT_SPEF_SLOW ?=
# Extracted capacitance by view: max RC at the slow corner, min RC at the fast
# one, about 11% from nominal, as sign-off times them.
CG_ABSTRACT_CAP_SCALE := slow:1.12,typ:1,fast:0.88
CG_ABSTRACT_SPEF_TYP ?=
CG_ABSTRACT_SPEF_FAST ?=
CG_ABSTRACT_VIEWS := $(CG_ABSTRACT_DIR)/channel_group.lef \
  $(foreach corner,slow typ fast,$(CG_ABSTRACT_DIR)/channel_group_$(corner).lib)

CG_CLOCK_SKIP_PORTS := rst_n scan_en test_mode scan_in* scan_out*
CG_ABSTRACT_ENV := DESIGN=channel_group CLOCK_SKIP_PORTS="$(CG_CLOCK_SKIP_PORTS)" THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  ABSTRACT_DIR=$(CG_ABSTRACT_DIR) ABSTRACT_ODB=$(CG_ABSTRACT_SOURCE) ABSTRACT_STAGE=$(CG_ABSTRACT_STAGE) \
  SDC=$(CG_ABSTRACT_SDC) EXTRACTION_CAP_SCALE=$(CG_ABSTRACT_CAP_SCALE) ABSTRACT_SPEF_SLOW=$(CG_ABSTRACT_SPEF_SLOW) \
  ABSTRACT_SPEF_TYP=$(CG_ABSTRACT_SPEF_TYP) ABSTRACT_SPEF_FAST=$(CG_ABSTRACT_SPEF_FAST) \
  MACRO_LIBS_SLOW="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_slow,$(macro)))" \
  MACRO_LIBS_TYP="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_typ,$(macro)))" \
  MACRO_LIBS_FAST="$(foreach macro,$(channel_group_MACROS),$(call sram_lib_fast,$(macro)))"

$(CG_ABSTRACT_DIR)/abstract.sha256: flow/scripts/abstract.tcl flow/scripts/view_arcs.tcl flow/scripts/view_tables.py $(CG_ABSTRACT_SOURCE) $(CG_ABSTRACT_SDC) $(KIT_OUTPUTS) \
  $(CG_ABSTRACT_SPEF_SLOW) $(CG_ABSTRACT_SPEF_TYP) $(CG_ABSTRACT_SPEF_FAST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) ABSTRACT_STAGE=$(CG_ABSTRACT_STAGE) EXTRACTION_CAP_SCALE=$(CG_ABSTRACT_CAP_SCALE) \
	  "CLOCK_SKIP_PORTS=$(CG_CLOCK_SKIP_PORTS)"

# One OpenROAD session for each view
$(CG_ABSTRACT_DIR)/channel_group.lef: $(CG_ABSTRACT_DIR)/abstract.sha256
	@mkdir -p $(CG_ABSTRACT_DIR)/logs
	env $(CG_ABSTRACT_ENV) ABSTRACT_VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(CG_ABSTRACT_DIR)/logs/abstract_lef.log

$(CG_ABSTRACT_DIR)/channel_group_%.lib: $(CG_ABSTRACT_DIR)/abstract.sha256
	@mkdir -p $(CG_ABSTRACT_DIR)/logs
	env $(CG_ABSTRACT_ENV) ABSTRACT_VIEW=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(CG_ABSTRACT_DIR)/logs/abstract_$*.log
	$(PYTHON) flow/scripts/view_tables.py --arcs $(CG_ABSTRACT_DIR)/channel_group_$*.arcs.tsv \
	  --lib $(CG_ABSTRACT_DIR)/channel_group_$*.model.lib --out $@ | tee -a $(CG_ABSTRACT_DIR)/logs/abstract_$*.log

# Each Liberty session also writes the latency of the registers behind the
# partition's ports.
$(CG_ABSTRACT_DIR)/channel_group_%.clock: $(CG_ABSTRACT_DIR)/channel_group_%.lib
	@test -f $@ || { echo "error: the $* view's session wrote no $@"; exit 1; }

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
PP_TEST_TREES := TREE_PORTS=scan_en,test_mode TREE_FANOUT=8 TREE_LEAF=sg13g2_buf_4 TREE_BRANCH=sg13g2_buf_8 TREE_REACH=400 TREE_NET_WIRE=800
PP_DETAIL := MAX_WIRE_LENGTH=500

# Estimated wire capacitance by corner, as sign-off's extraction scales it
PP_WIRE_CAP_SCALE := slow:1.12,fast:0.88
PP_LAYER_CAP_SCALE := Metal5:2.0

PP_ENV := DESIGN=pen_processor THREADS=$(THREADS) WIRE_CAP_SCALE=$(PP_WIRE_CAP_SCALE) LAYER_CAP_SCALE=$(PP_LAYER_CAP_SCALE) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(PP_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$(PP_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(PP_MACRO_LIBS_FAST)" \
  NETLIST=$(PP_NETLIST) SDC=$(PEN_PROCESSOR_SDC) SHIFT_SDC=$(PEN_PROCESSOR_SHIFT_SDC) \
  $(PP_FLOORPLAN) $(PP_PINS) $(PP_SCAN) $(PP_PDN) $(PP_PLACE) $(PP_TEST_TREES) $(PP_DETAIL)

PP_COMMON := $(PP_FLOW)/setup.tcl $(KIT_OUTPUTS) $(PEN_PROCESSOR_SDC) $(CG_ABSTRACT_VIEWS)

pp_tool = $(if $(filter %.py,$(1)),$(OPENROAD_PYTHON),openroad -no_splash -exit -threads $(2))

# One stage: name, script, input database or netlist, settings
define pp_stage
$(PP)/$(1).sha256: $(PP_FLOW)/$(2) $(3) $(PP_COMMON) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) $(4) WIRE_CAP_SCALE=$(PP_WIRE_CAP_SCALE) LAYER_CAP_SCALE=$(PP_LAYER_CAP_SCALE)

$(PP)/$(1).odb: $(PP)/$(1).sha256
	@mkdir -p $(PP)/logs
	env $(PP_ENV) THREADS=$(or $(5),$(THREADS)) STAGE_IN=$(3) STAGE_OUT=$$@ $(call pp_tool,$(2),$(or $(5),$(THREADS))) \
	  $(PP_FLOW)/$(2) 2>&1 | tee $(PP)/logs/$(1).log
	@test -f $$@ || { echo "error: $(2) wrote no $$@"; exit 1; }
endef

$(eval $(call pp_stage,1_synth,read.tcl,$(PP_NETLIST),))
$(eval $(call pp_stage,2_floorplan,floorplan.py,$(PP)/1_synth.odb,$(PP_FLOORPLAN)))
$(eval $(call pp_stage,3_pins,pins.py,$(PP)/2_floorplan.odb,$(PP_PINS)))
$(eval $(call pp_stage,4_scan_swap,scan_swap.tcl,$(PP)/3_pins.odb,$(PP_SCAN)))
$(eval $(call pp_stage,5_pdn,pdn.tcl,$(PP)/4_scan_swap.odb,$(PP_PDN)))
$(eval $(call pp_stage,6_global_place,global_place.tcl,$(PP)/5_pdn.odb,$(PP_PLACE)))
$(eval $(call pp_stage,7_scan_stitch,scan_stitch.py,$(PP)/6_global_place.odb,$(PP_SCAN)))
$(eval $(call pp_stage,8_test_trees,../scripts/test_trees.py,$(PP)/7_scan_stitch.odb,$(PP_TEST_TREES)))
$(eval $(call pp_stage,9_detail_place,detail_place.tcl,$(PP)/8_test_trees.odb,$(PP_DETAIL)))

# The pin file is a hand-off view, written with the pins
$(PP)/pen_processor_display_pins.csv: $(PP)/3_pins.odb

floorplan-pen_processor: $(PP)/2_floorplan.odb
pins-pen_processor: $(PP)/3_pins.odb
scan-pen_processor: $(PP)/4_scan_swap.odb
pdn-pen_processor: $(PP)/5_pdn.odb
place-pen_processor: $(PP)/9_detail_place.odb

# Floorplan and scan targets on the placed top
$(PP)/reports/check_floorplan.log: $(PP)/9_detail_place.odb flow/scripts/check_floorplan.py FORCE
	@mkdir -p $(PP)/reports
	env $(PP_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --level pen_processor $< 2>&1 | tee $@

check-floorplan-pen_processor: $(PP)/reports/check_floorplan.log

$(PP)/reports/%.log: $(PP)/9_detail_place.odb $(PP_FLOW)/report.tcl $(PP_COMMON) $(PEN_PROCESSOR_SHIFT_SDC)
	@mkdir -p $(PP)/reports
	env $(PP_ENV) SDC=$(if $(filter shift,$*),$(PEN_PROCESSOR_SHIFT_SDC),$(PEN_PROCESSOR_SDC)) MODE=$* \
	  STAGE_IN=$< REPORT_DIR=$(PP)/reports $(OPENROAD) $(PP_FLOW)/report.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

report-pen_processor: $(PP)/reports/func.log $(PP)/reports/shift.log $(PP)/reports/check_floorplan.log

# Clock trees through the routed top
.PHONY: clock-pen_processor route-pen_processor check-route-pen_processor gds-pen_processor signoff-pen_processor

# The placed abstract is timed with ideal clocks, so its arcs carry no latency
# and the partitions are clocked with the top's flops. A routed partition's
# port registers see the clock the latency that its view's session wrote.
PP_PARTITION_INSERTION := $(if $(filter place,$(CG_ABSTRACT_STAGE)),0,view)
PP_PARTITION_CLOCK = $(CG_ABSTRACT_DIR)/channel_group_$(1).clock

# Settings by stage
# Both repair stages aim 0.3 ns over setup and 0.1 ns over hold, because the
# last routed top lost 0.28 ns of setup and 0.10 ns of hold from global route
# to its extraction, and the ECO that followed could not win it back.
# The SRAMs' DOUT pins allow 64 fF, and extraction read up to 96 fF on nets
# that the estimates passed, so repair aims 40% under every capacitance limit.
# Every net is held to 0.5 ns of slew, as in the partition.
PP_REPAIR := SETUP_MARGIN=0.3 HOLD_MARGIN=0.1 CAP_MARGIN=40 MAX_TRANSITION=0.5
# Partition clock trunks: a buf_8 every 300 um from the clock port, and the
# register tree's root delayed to match, so that each partition's registers
# come within 0.3 ns of the top's.
PP_TRUNK := TRUNK_BUFFER_DISTANCE=300 TRUNK_PORT_OFFSET=15 TRUNK_RUN_HEIGHT=15 TRUNK_PIN_OFFSET=10 \
  TRUNK_TOLERANCE=0.05 ROOT_DELAY_MAX_BUFFERS=20 PARTITION_CLOCK_BOUND=0.3
PP_CLOCK := CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_BUFFERS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=60 CTS_BUFFER_DISTANCE=100 CTS_TAP_BUFFER=sg13g2_buf_8 SRAM_CLOCK_LEAD=0.1 \
  PARTITION_INSERTION=$(PP_PARTITION_INSERTION) AXI_MAX_ROOT_BUFFERS=40 AXI_BUFFER_DELAY=0.1 $(PP_TRUNK) $(PP_REPAIR)
PP_ROUTE := $(PP_REPAIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ADJUST_METAL2=0.65 ADJUST_METAL3=0.5 ADJUST_UPPER=0.15 \
  HOLD_MEND_CELL=sg13g2_dlygate4sd1_1 HOLD_MEND_SETUP=1.0 ANTENNA_MARGIN=30 ANTENNA_ROUNDS=2 DETAIL_ROUTE_ITERATIONS=64
# The ECO repairs on extracted wires with margins for the wires that its own
# buffers bring, and gives a buffer to any clock sink that hangs farther than
# five cluster diameters from its driver.
PP_ECO := ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  EXTRACTION_CAP_SCALE=slow:1.12,fast:0.88 \
  CLOCK_SINK_REACH=300 CLOCK_SINK_BUFFER=sg13g2_buf_4
PP_FINISH := FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

PP_ENV += SRAM_MASTER=$(pen_processor_MACROS) PARTITION_CLOCK_DIR=$(CG_ABSTRACT_DIR) \
  REPORT_DIR=$(PP)/reports FINAL_DEF=$(PP)/final.def FINAL_NETLIST=$(PP)/final.v \
  $(PP_CLOCK) $(PP_ROUTE) $(PP_ECO) $(PP_FINISH)

$(eval $(call pp_stage,10_clock_tree,clock_tree.tcl,$(PP)/9_detail_place.odb,$(PP_CLOCK)))
$(PP)/10_clock_tree.sha256: $(call PP_PARTITION_CLOCK,slow)
$(eval $(call pp_stage,11_global_route,global_route.tcl,$(PP)/10_clock_tree.odb,$(PP_ROUTE)))
$(eval $(call pp_stage,12_detail_route,detail_route.tcl,$(PP)/11_global_route.odb,$(PP_ROUTE) flow/scripts/antenna_rounds.tcl))
# The ECO routes on eight threads.
$(eval $(call pp_stage,13_eco,eco.tcl,$(PP)/12_detail_route.odb,$(PP_ECO) $(PP_ROUTE) flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/antenna_rounds.tcl,8))
# A second round repairs what the new wires of the first left. On run 011's
# top the first round left hold at +0.01 ns on the kit's views (scan hops into
# the link entries); a second round on its database changed 35 cells and 70
# nets, routed clean and left +0.04 ns (run 013).
$(eval $(call pp_stage,14_eco2,eco.tcl,$(PP)/13_eco.odb,$(PP_ECO) $(PP_ROUTE) flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/antenna_rounds.tcl,8))
# The antenna stage streams the top with its partitions' layouts, routes on
# eight threads, and starts diodes 1 um past the SRAMs' pin keep-out.
PP_STREAM_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(CG_ABSTRACT_DIR)/final.gds \
  $(foreach macro,$(pen_processor_MACROS) $(channel_group_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PP_STRICT_ANTENNA := $(STRICT_ANTENNA) DIODE_GAP=8.5
PP_ENV += $(PP_STRICT_ANTENNA) STREAM_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(PP_MACRO_LEFS)" STREAM_GDS="$(PP_STREAM_GDS)"
$(eval $(call pp_stage,15_antenna,antenna.tcl,$(PP)/14_eco2.odb,$(PP_STRICT_ANTENNA) $(PP_ROUTE),8))
$(PP)/15_antenna.sha256: $(STRICT_ANTENNA_SCRIPTS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
  $(TECH_LEF) $(STDCELL_LEF) $(PP_MACRO_LEFS) $(PP_STREAM_GDS)
$(eval $(call pp_stage,final,finish.tcl,$(PP)/15_antenna.odb,$(PP_FINISH)))

$(PP)/final.def $(PP)/final.v: $(PP)/final.odb

# Clock reports, one corner a session

$(PP)/reports/clock_%.rpt: $(PP)/10_clock_tree.odb $(PP_FLOW)/clock_report.tcl $(call PP_PARTITION_CLOCK,%)
	@mkdir -p $(PP)/reports
	env $(PP_ENV) CORNER=$* PARASITICS=-placement STAGE_IN=$< $(OPENROAD) $(PP_FLOW)/clock_report.tcl 2>&1 \
	  | tee $(PP)/logs/clock_report_$*.log

clock-pen_processor: $(PP)/reports/clock_slow.rpt $(PP)/reports/clock_fast.rpt

# Floorplan targets again on the routed top, TopMetal2 spacing among them
$(PP)/reports/check_floorplan_final.log: $(PP)/final.odb flow/scripts/check_floorplan.py
	@mkdir -p $(PP)/reports
	env $(PP_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --level pen_processor $< 2>&1 | tee $@.tmp
	@mv $@.tmp $@

check-route-pen_processor: $(PP)/reports/check_floorplan_final.log
route-pen_processor: $(PP)/final.odb clock-pen_processor

# GDS
# KLayout streams the DEF with the partition's GDS, the SRAMs' and the kit's
# cells.
PP_GDS_INPUTS := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(TECH_LEF) $(STDCELL_LEF) $(PP_MACRO_LEFS) \
  $(CG_ABSTRACT_DIR)/final.gds $(foreach macro,$(pen_processor_MACROS) $(channel_group_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(PP)/gds.sha256: flow/scripts/stream_gds.py $(PP)/final.def $(PP_GDS_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PP)/final.gds: $(PP)/gds.sha256
	@mkdir -p $(PP)/logs
	$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(PP)/final.def --top pen_processor \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(PP_MACRO_LEFS) \
	  --gds $(filter %.gds,$(PP_GDS_INPUTS)) --out $@ 2>&1 | tee $(PP)/logs/gds.log

gds-pen_processor: $(PP)/final.gds

signoff-pen_processor: $(PP)/final.gds $(PP)/final.odb
	$(SIGNOFF) run signoff/pen_processor.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pen_processor
