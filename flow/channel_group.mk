# channel_group: partition flow from synthesis to the routed partition and its GDS

.PHONY: floorplan-channel_group place-channel_group route-channel_group gds-channel_group \
  signoff-channel_group ci-flow

all: place-channel_group

CG := $(BUILD)/channel_group
CG_FLOW := flow/channel_group
CG_NETLIST := $(CG)/synth/channel_group.v

# RTL when designs/channel_group.json does not list it
channel_group_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/channel_group/*.sv))

# Constraints by mode
CHANNEL_GROUP_SDC ?= constraints/channel_group_func.sdc
CHANNEL_GROUP_SHIFT_SDC ?= constraints/channel_group_shift.sdc

# Kit views of the partition's macros
CG_MACRO_LEFS := $(foreach macro,$(channel_group_MACROS),$(call sram_lef,$(macro)))
CG_MACRO_LIBS_SLOW := $(foreach macro,$(channel_group_MACROS),$(call sram_lib_slow,$(macro)))
CG_MACRO_LIBS_FAST := $(foreach macro,$(channel_group_MACROS),$(call sram_lib_fast,$(macro)))

# Settings by stage
# Nothing crosses an SRAM below Metal5, so every north-south wire of the
# partition passes through the two side margins. At 45 um they overflowed at
# global route by over 700 gcells, at 60 um by none.
CG_GROWTH := CELL_ALLOWANCE=1.20
CG_FLOORPLAN := CORE_UTILIZATION=0.52 SIDE_MARGIN=70 CORE_MARGIN=10 $(CG_GROWTH)
CG_MACROS := NORTH_BAND=15.12 CHANNEL_UTILIZATION=0.65 MACRO_HALO=5 $(CG_GROWTH)
CG_PINS := PIN_PITCH_TRACKS=2
CG_SCAN := SCAN_CHAINS=4
# The partition keeps run 017's scan enable tree, names included: no
# repeaters, loads placed at their cells' centres, and the cells and nets
# named as that run's stage named them.
# With repeaters (a reach of 400 um and 800 um of wire a net), a clean run of
# 39806e4 put 24 of them on the tree and the ECO stage's global route then
# stopped on congestion (GRT-0116); without them but with new names, a clean
# run of ede90dd came to the ECO at -1.00 ns, where run 017 came at
# -0.39 ns, and the ECO's repair stopped in the resizer (RSZ-0074). The
# placement follows the names, so only the same names give back run 017's
# partition, which routed clean and which its electrical repair left alone.
CG_TEST_TREES := TREE_PORTS=scan_en,test_mode TREE_FANOUT=8 TREE_LEAF=sg13g2_buf_4 TREE_BRANCH=sg13g2_buf_8 TREE_REACH=10000 \
  TREE_NET_WIRE=100000 TREE_NAMES=scan_en:scan_enable TREE_PLACE=cell
CG_PLACE := PLACE_DENSITY=0.62
CG_HOLD := HOLD_MARGIN=0.1
CG_SLEW := MAX_TRANSITION=0.5
CG_CLOCK_TREE := CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=60 CTS_BUF_DISTANCE=100 CLOCK_LEAF_SPAN=100 \
  SRAM_CLOCK_LEAD=0.08 $(CG_SLEW) $(CG_HOLD)
CG_ANTENNA := ANTENNA_MARGIN=30
CG_ROUTING := ROUTING_LAYERS=Metal2-Metal5 ROUTING_ADJUSTMENTS=Metal2:0.3,Metal3:0.3,Metal4:0.15,Metal5:0.15
CG_GLOBAL_ROUTE := $(CG_ROUTING) \
  ELECTRICAL_MARGIN=20 SETUP_MARGIN=0.1 $(CG_ANTENNA) $(CG_SLEW) $(CG_HOLD)
CG_DETAIL_ROUTE := ROUTING_LAYERS=Metal2-Metal5 ANTENNA_ROUNDS=3 $(CG_ANTENNA)
# The ECO repairs on extracted wires, with margins for the wires that its own
# buffers bring and for the hold that flat timing loses across the hierarchy.
CG_ECO := ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.08 EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  EXTRACTION_CAP_SCALE=slow:1.12,fast:0.88 \
  $(CG_ROUTING) ANTENNA_ROUNDS=3 $(CG_ANTENNA)
# The antenna stage streams the routed partition as the GDS step does.
CG_GDS_INPUTS := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(TECH_LEF) $(STDCELL_LEF) $(CG_MACRO_LEFS) \
  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(channel_group_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
# Diodes start 1 um past the SRAMs' 5 um halo.
CG_STRICT_ANTENNA := $(STRICT_ANTENNA) DIODE_GAP=6 DETAIL_ROUTE_ITERATIONS=64 $(CG_ROUTING) ANTENNA_ROUNDS=3 $(CG_ANTENNA)
CG_STREAM := STREAM_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CG_MACRO_LEFS)" STREAM_GDS="$(filter %.gds,$(CG_GDS_INPUTS))"
CG_FINISH := FILL_CELLS=sg13g2_fill_8,sg13g2_fill_4,sg13g2_fill_2,sg13g2_fill_1

# Routing takes six threads, the earlier stages the project's four.
CG_ROUTE_THREADS := 6

CG_ENV := DESIGN=channel_group THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(CG_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$(CG_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(CG_MACRO_LIBS_FAST)" \
  NETLIST=$(CG_NETLIST) SDC=$(CHANNEL_GROUP_SDC) REPORT_DIR=$(CG)/reports \
  $(sort $(CG_FLOORPLAN) $(CG_MACROS) $(CG_PINS) $(CG_SCAN) $(CG_TEST_TREES) $(CG_PLACE) \
    $(CG_CLOCK_TREE) $(CG_GLOBAL_ROUTE) $(CG_DETAIL_ROUTE) $(CG_ECO) $(CG_FINISH) $(CG_STRICT_ANTENNA)) $(CG_STREAM)

CG_COMMON := $(CG_FLOW)/setup.tcl $(KIT_OUTPUTS) $(CHANNEL_GROUP_SDC) $(TECH_LEF) $(STDCELL_LEF) \
  $(CG_MACRO_LEFS) $(CG_MACRO_LIBS_SLOW) $(CG_MACRO_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl

cg_tool = $(if $(filter %.py,$(1)),$(OPENROAD_PYTHON),openroad -no_splash -exit -threads $(2))

# One stage: name, script, input database or netlist, settings, threads if
# not the project's, other scripts that it sources
define cg_stage
$(CG)/$(1).sha256: $(CG_FLOW)/$(2) $(3) $(CG_COMMON) $(6) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) $(4)

$(CG)/$(1).odb: $(CG)/$(1).sha256
	@mkdir -p $(CG)/logs
	@echo "channel_group $(1): $(CG_FLOW)/$(2) on $(3), log in $(CG)/logs/$(1).log"
	@env $(CG_ENV) THREADS=$(or $(5),$(THREADS)) OMP_NUM_THREADS=$(or $(5),$(THREADS)) STAGE_IN=$(3) STAGE_OUT=$$@ \
	  $(call cg_tool,$(2),$(or $(5),$(THREADS))) $(CG_FLOW)/$(2) 2>&1 | tee $(CG)/logs/$(1).log
	@test -f $$@ || { echo "error: $(2) wrote no $$@"; exit 1; }
endef

$(eval $(call cg_stage,1_floorplan,floorplan.tcl,$(CG_NETLIST),$(CG_FLOORPLAN)))
$(eval $(call cg_stage,2_macros,macros.py,$(CG)/1_floorplan.odb,$(CG_MACROS)))
$(eval $(call cg_stage,3_pins,pins.py,$(CG)/2_macros.odb,$(CG_PINS)))
$(eval $(call cg_stage,4_scan_swap,scan_swap.tcl,$(CG)/3_pins.odb,$(CG_SCAN)))
$(eval $(call cg_stage,5_pdn,pdn.tcl,$(CG)/4_scan_swap.odb,$(CG_MACROS)))
$(eval $(call cg_stage,6_global_place,global_place.tcl,$(CG)/5_pdn.odb,$(CG_PLACE)))
$(eval $(call cg_stage,7_scan_stitch,scan_stitch.py,$(CG)/6_global_place.odb,$(CG_SCAN)))
$(eval $(call cg_stage,8_test_trees,../scripts/test_trees.py,$(CG)/7_scan_stitch.odb,$(CG_TEST_TREES)))
$(eval $(call cg_stage,9_resize,resize.tcl,$(CG)/8_test_trees.odb,))
$(eval $(call cg_stage,10_detail_place,detail_place.tcl,$(CG)/9_resize.odb,))
$(eval $(call cg_stage,11_clock_tree,clock_tree.tcl,$(CG)/10_detail_place.odb,$(CG_CLOCK_TREE),$(CG_ROUTE_THREADS),$(CG_FLOW)/clock_figures.tcl))
$(eval $(call cg_stage,12_global_route,global_route.tcl,$(CG)/11_clock_tree.odb,$(CG_GLOBAL_ROUTE),$(CG_ROUTE_THREADS)))
$(eval $(call cg_stage,13_detail_route,detail_route.tcl,$(CG)/12_global_route.odb,$(CG_DETAIL_ROUTE),$(CG_ROUTE_THREADS),flow/scripts/antenna_rounds.tcl))
$(eval $(call cg_stage,14_eco,eco.tcl,$(CG)/13_detail_route.odb,$(CG_ECO),$(CG_ROUTE_THREADS),flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/antenna_rounds.tcl))
$(eval $(call cg_stage,15_antenna,antenna.tcl,$(CG)/14_eco.odb,$(CG_STRICT_ANTENNA),$(CG_ROUTE_THREADS),$(STRICT_ANTENNA_SCRIPTS) $(CG_GDS_INPUTS)))
$(eval $(call cg_stage,final,finish.tcl,$(CG)/15_antenna.odb,$(CG_FINISH),$(CG_ROUTE_THREADS)))

floorplan-channel_group: $(CG)/5_pdn.odb

# Placed-design checks that CI holds every landing to, in both modes
$(CG)/ci/%.pass: $(CG)/7_scan_stitch.odb $(CG_FLOW)/checks.tcl $(CG_COMMON) FORCE
	@mkdir -p $(CG)/ci
	@rm -f $@
	@echo "channel_group checks in $* mode on $<, log in $(CG)/ci/$*.log"
	@env $(CG_ENV) SDC=$(if $(filter shift,$*),$(CHANNEL_GROUP_SHIFT_SDC),$(CHANNEL_GROUP_SDC)) MODE=$* \
	  STAGE_IN=$< $(OPENROAD) $(CG_FLOW)/checks.tcl 2>&1 | tee $(CG)/ci/$*.log
	$(PYTHON) flow/scripts/check_cells.py --approved $(KIT_DIR)/approved_cells.txt $< | tee -a $(CG)/ci/$*.log
	@touch $@

ci-flow: test-cell-check $(CG)/ci/func.pass $(CG)/ci/shift.pass

# Reports on the placed partition
$(CG)/reports/inputs.sha256: $(CG)/10_detail_place.odb $(CG_FLOW)/report.tcl $(CG_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(CG)/reports/report.log: $(CG)/reports/inputs.sha256
	@echo "channel_group reports in $(CG)/reports"
	@env $(CG_ENV) STAGE_IN=$(CG)/10_detail_place.odb REPORT_DIR=$(CG)/reports \
	  $(OPENROAD) $(CG_FLOW)/report.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

place-channel_group: $(CG)/reports/report.log

# Routed partition
$(CG)/final.def $(CG)/final.v: $(CG)/final.odb

route-channel_group: $(CG)/final.odb

# GDS
# KLayout streams the DEF with the kit's cell layouts and the SRAMs'.
$(CG)/gds.sha256: flow/scripts/stream_gds.py $(CG)/final.def $(CG_GDS_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(CG)/final.gds: $(CG)/gds.sha256
	@mkdir -p $(CG)/logs
	$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(CG)/final.def --top channel_group \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(CG_MACRO_LEFS) \
	  --gds $(filter %.gds,$(CG_GDS_INPUTS)) --out $@ 2>&1 | tee $(CG)/logs/gds.log

gds-channel_group: $(CG)/final.gds

# Partition abstract from the routed database
# Each Liberty view extracts the routed wires in a session of its own corner.
CG_ABSTRACT_SOURCE := $(CG)/final.odb
CG_ABSTRACT_STAGE := route

# Sign-off of the partition
signoff-channel_group: $(CG)/final.odb $(CG)/final.gds
	$(SIGNOFF) run signoff/channel_group.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/channel_group
