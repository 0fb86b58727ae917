# Checks of our own that sign-off does not run

.PHONY: tones6 fourstate scan-shift flat-timing

CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
SRAM_MODELS := $(SRAM_DIR)/verilog
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog

# Six tones
# The bench is built as sign-off builds it, with the kit's SRAM models and our
# own clock gate model, and its run of the workload and the timeout boundary must end in BENCH PASS.
TONES6 := $(CHECKS)/tones6
TONES6_RUN ?= +test=workload,timeout_boundary
TONES6_BENCH := model/pen_model_pkg.sv tb/pen_tb_pkg.sv \
  $(filter-out tb/pen_tb_pkg.sv tb/pen_tb.sv,$(sort $(wildcard tb/*.sv))) tb/pen_tb.sv
TONES6_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/sg13g2_slgcp_1.v

$(TONES6)/obj/bench: $(call rtl_files,pen_processor) $(TONES6_BENCH) $(TONES6_MODELS) tb/pen_tb_runs.svh
	@rm -rf $(TONES6)/obj && mkdir -p $(TONES6)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPEN_NUM_TONES=6 $(addprefix -D,$(call rtl_defines,pen_processor)) \
	  --x-initial unique --x-assign unique -j $(CHECK_THREADS) -Itb --top-module pen_tb -o bench \
	  --Mdir $(TONES6)/obj $(call rtl_files,pen_processor) $(TONES6_MODELS) $(TONES6_BENCH) \
	  > $(TONES6)/build.log 2>&1 || { grep -m5 "%Error" $(TONES6)/build.log; exit 1; }

tones6: $(TONES6)/obj/bench
	timeout 900 $< $(TONES6_RUN) +period_ns=7.27 > $(TONES6)/run.log 2>&1; echo "exit $$?" >> $(TONES6)/run.log
	$(PYTHON) flow/scripts/run_verdict.py --expect "BENCH PASS" --require ", 6 tones$$" $(TONES6)/run.log

# Kit cells with a Q delay
# The kit's flops switch Q in zero time, so a flop behind a clock gate or a
# clock buffer takes its neighbour's new value on the same edge. We give Q and
# Q_N 10 ps in a copy of the models, which puts every clock edge ahead of the
# data that it captures.
ICARUS_CELLS := $(CHECKS)/cells/sg13g2_stdcell.v
ICARUS_MODELS := $(ICARUS_CELLS) $(CELL_MODELS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(ICARUS_CELLS): $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed 's/buf (\(Q\|Q_N\), int_fwire_IQ/buf #(0.01) (\1, int_fwire_IQ/' $<; } > $@
	@test $$(grep -c 'buf #(0.01)' $@) -ge 20 || { echo "error: the flops of $< did not all take the delay"; exit 1; }

# Four states after reset
FOURSTATE := $(CHECKS)/fourstate
FOURSTATE_NETLISTS ?= $(BUILD)/pen_processor/synth/pen_processor.v $(BUILD)/channel_group/synth/channel_group.v
FOURSTATE_ARGS ?=

fourstate: tests/fourstate_tb.sv $(FOURSTATE_NETLISTS) $(ICARUS_MODELS)
	@mkdir -p $(FOURSTATE)
	iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $(FOURSTATE)/sim.vvp $^ > $(FOURSTATE)/build.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(FOURSTATE)/build.log | head -5; exit 1; }
	timeout 1200 vvp -n $(FOURSTATE)/sim.vvp $(FOURSTATE_ARGS) > $(FOURSTATE)/run.log 2>&1; echo "exit $$?" >> $(FOURSTATE)/run.log
	@grep "^unknown\|^checked\|^resets" $(FOURSTATE)/run.log || true
	$(PYTHON) flow/scripts/run_verdict.py --expect "FOURSTATE PASS" $(FOURSTATE)/run.log

# Netlists of the layout
# Each level's netlist, and parasitics estimated from its placement, come
# from the routed database once it exists and from the placed one until then.
CHECK_ODB_channel_group := $(firstword $(wildcard $(BUILD)/channel_group/final.odb) $(BUILD)/channel_group/10_detail_place.odb)
CHECK_ODB_pen_processor := $(firstword $(wildcard $(BUILD)/pen_processor/final.odb) $(BUILD)/pen_processor/9_detail_place.odb)
CHECK_LIBS_channel_group := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_lib_slow,$(channel_group_MACROS))
CHECK_LIBS_pen_processor := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_lib_slow,$(pen_processor_MACROS)) \
  $(BUILD)/channel_group/channel_group_slow.lib

define export_level
$(CHECKS)/$(1)/layout.v $(CHECKS)/$(1)/estimated.spef &: $(CHECK_ODB_$(1)) flow/scripts/export_level.tcl $(CHECK_LIBS_$(1))
	@mkdir -p $(CHECKS)/$(1)
	env ODB=$(CHECK_ODB_$(1)) NETLIST=$(CHECKS)/$(1)/layout.v SPEF=$(CHECKS)/$(1)/estimated.spef \
	  LIBS="$(CHECK_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) flow/scripts/export_level.tcl > $(CHECKS)/$(1)/export.log 2>&1 \
	  || { tail -5 $(CHECKS)/$(1)/export.log; exit 1; }
endef

$(foreach level,channel_group pen_processor,$(eval $(call export_level,$(level))))

# Scan shift
# LEVEL=pen_processor simulates the top's netlist with the partition's inside.
LEVEL ?= channel_group
SCAN ?= $(CHECKS)/scan_$(LEVEL)
SCAN_PARTITION_CHAINS ?= $(BUILD)/channel_group/scan_chains.txt
SCAN_TOP_CHAINS ?= $(firstword $(wildcard $(BUILD)/pen_processor/scan_chains.txt) $(BUILD)/pen_processor/logs/7_scan_stitch.log)
SCAN_NETLISTS_channel_group := $(CHECKS)/channel_group/layout.v
SCAN_NETLISTS_pen_processor := $(CHECKS)/pen_processor/layout.v $(CHECKS)/channel_group/layout.v
SCAN_NETLISTS ?= $(SCAN_NETLISTS_$(LEVEL))
SCAN_PLAN_channel_group := --partition-chains $(SCAN_PARTITION_CHAINS) --partition-netlist $(lastword $(SCAN_NETLISTS))
SCAN_PLAN_pen_processor := $(SCAN_PLAN_channel_group) --top-chains $(SCAN_TOP_CHAINS) --top-netlist $(firstword $(SCAN_NETLISTS))
SCAN_DEFINES_pen_processor := -DTOP_LEVEL

scan-shift: tests/scan_shift_tb.sv $(SCAN_NETLISTS) $(ICARUS_MODELS) flow/scripts/scan_plan.py
	@test -n "$(SCAN_NETLISTS_$(LEVEL))" || { echo "error: LEVEL must be channel_group or pen_processor"; exit 1; }
	@mkdir -p $(SCAN)
	$(PYTHON) flow/scripts/scan_plan.py $(SCAN_PLAN_$(LEVEL)) --out $(SCAN)/lengths.txt
	iverilog -g2012 -DFUNCTIONAL $(SCAN_DEFINES_$(LEVEL)) -s scan_shift_tb -o $(SCAN)/sim.vvp \
	  tests/scan_shift_tb.sv $(SCAN_NETLISTS) $(ICARUS_MODELS) > $(SCAN)/build.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(SCAN)/build.log | head -5; exit 1; }
	timeout 3600 vvp -n $(SCAN)/sim.vvp $$(cat $(SCAN)/lengths.txt) > $(SCAN)/run.log 2>&1; echo "exit $$?" >> $(SCAN)/run.log
	@grep "^chain" $(SCAN)/run.log || true
	$(PYTHON) flow/scripts/run_verdict.py --expect "SCAN PASS" $(SCAN)/run.log

# Flat timing
# The top and its four partitions are timed as one netlist. Once sign-off has
# extracted both routed levels we time the routed netlists with its
# parasitics, and until then the layout netlists with placement parasitics.
FLAT := $(CHECKS)/flat
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
FLAT_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

# Both Liberty revisions
# The flow builds on the kit's views (revision 0.1.4). Sign-off reads the
# platform's copy (revision 0.1.3) and that copy's single-port SRAM view, so
# the flat run is made on each, and both must pass.
FLAT_REVISIONS := kit platform
flat_libs_kit = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(pen_processor_MACROS) $(channel_group_MACROS),$(SRAM_DIR)/lib/$(macro)_$(FLAT_SRAM_CORNER_$(1)).lib)
flat_libs_platform = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(pen_processor_MACROS),$(PLATFORM_DIR)/lib/$(macro)_$(FLAT_SRAM_CORNER_$(1)).lib) \
  $(foreach macro,$(channel_group_MACROS),$(SRAM_DIR)/lib/$(macro)_$(FLAT_SRAM_CORNER_$(1)).lib)
FLAT_SDC_func ?= constraints/pen_processor_func.sdc
FLAT_SDC_shift ?= constraints/pen_processor_shift.sdc

SIGNOFF_OUT := $(BUILD)/signoff
FLAT_ROUTED := $(and $(wildcard $(SIGNOFF_OUT)/pen_processor/parasitics/*.spef),$(wildcard $(SIGNOFF_OUT)/channel_group/parasitics/*.spef))
flat_netlist = $(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v) $(BUILD)/$(1)/final.v)
ifneq ($(FLAT_ROUTED),)
FLAT_TOP_NETLIST := $(call flat_netlist,pen_processor)
FLAT_PARTITION_NETLIST := $(call flat_netlist,channel_group)
flat_top_spef = $(SIGNOFF_OUT)/pen_processor/parasitics/$(1).spef
flat_partition_spef_source = $(SIGNOFF_OUT)/channel_group/parasitics/$(1).spef
FLAT_CLOCK_TREE_BUILT := 1
else
FLAT_TOP_NETLIST := $(CHECKS)/pen_processor/layout.v
FLAT_PARTITION_NETLIST := $(CHECKS)/channel_group/layout.v
flat_top_spef = $(CHECKS)/pen_processor/estimated.spef
flat_partition_spef_source = $(CHECKS)/channel_group/estimated.spef
FLAT_CLOCK_TREE_BUILT := $(if $(filter %/final.odb,$(CHECK_ODB_pen_processor)),1,0)
endif

# The partition's parasitics as the flat sessions read them, with its coupling
# capacitance grounded (ground_coupling.py says why)
flat_partition_spef = $(CHECKS)/flat_spef/channel_group_$(1).spef
define flat_spef_rule
$(call flat_partition_spef,$(1)): $(call flat_partition_spef_source,$(1)) flow/scripts/ground_coupling.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/ground_coupling.py $$< $$@.new
	@mv $$@.new $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef_rule,$(corner))))

# A coupling capacitor with no node on the net that lists it must stop the copy
.PHONY: test-ground-coupling
test-checks: test-ground-coupling
test-ground-coupling:
	@mkdir -p $(CHECKS)/flat_spef/test
	@printf '*D_NET *1 0.002\n*CONN\n*I *5:X O\n*CAP\n1 *1:1 0.001\n2 *2:3 *3:4 0.001\n*RES\n1 *5:X *1:1 1.0\n*END\n' > $(CHECKS)/flat_spef/test/stray.spef
	@$(call expect_failure,$(PYTHON) flow/scripts/ground_coupling.py $(CHECKS)/flat_spef/test/stray.spef $(CHECKS)/flat_spef/test/out.spef,$(CHECKS)/flat_spef/test/run,a coupling capacitor between two other nets,has no node on it)

# Each partition's port registers within 0.3 ns of the top's core registers
FLAT_CLOCK_BOUND := 0.3

# One sta session for each revision, mode and corner
define flat_run
$(FLAT)/$(3)/$(1)_$(2).log: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(call flat_top_spef,$(2)) $(call flat_partition_spef,$(2)) \
  $(call flat_libs_$(3),$(2)) $(FLAT_SDC_$(1)) flow/scripts/flat_timing.tcl FORCE
	@mkdir -p $(FLAT)/$(3)/$(1)_$(2)
	@echo "flat timing, $(3) Liberty, $(1) mode, $(2)"
	@env LIBS="$(call flat_libs_$(3),$(2))" TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  TOP_SPEF=$(call flat_top_spef,$(2)) PARTITION_SPEF=$(call flat_partition_spef,$(2)) \
	  SDC=$(FLAT_SDC_$(1)) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) REPORT_DIR=$(FLAT)/$(3)/$(1)_$(2) \
	  CLOCK_SKIP_PORTS="$(CG_CLOCK_SKIP_PORTS)" PARTITION_CLOCK_BOUND=$(FLAT_CLOCK_BOUND) \
	  timeout 3600 sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/flat_timing.tcl > $$@ 2>&1; \
	  echo "exit $$$$?" >> $$@
	@grep "slack\|tns\|parasitics\|FAIL" $$@ || true
endef

$(foreach revision,$(FLAT_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner),$(revision))))))

FLAT_LOGS := $(foreach revision,$(FLAT_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(revision)/$(mode)_$(corner).log)))

flat-timing: $(FLAT_LOGS)
	@echo "flat timing of $(FLAT_TOP_NETLIST) with $(FLAT_PARTITION_NETLIST)"
	@status=0; for log in $^; do \
	  $(PYTHON) flow/scripts/run_verdict.py --expect PASS $$log || status=1; \
	done; exit $$status

# Bad inputs
# Each check must fail on an input that is known to be wrong, and for the
# reason that we expect.
.PHONY: test-checks test-tones6 test-fourstate test-scan-shift test-flat-timing test-flat-clock test-clock-report

test-checks: test-tones6 test-fourstate test-scan-shift test-flat-timing

expect_failure = if $(1) > $(2).out 2>&1; then echo "FAIL $(3) passed"; exit 1; \
  elif grep -q "$(4)" $(2).out; then echo "PASS $(3) failed as it should"; \
  else tail -5 $(2).out; echo "FAIL $(3) failed, but not with '$(4)'"; exit 1; fi

test-tones6: $(TONES6)/obj/bench
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tones6 TONES6_RUN="+test=workload +watchdog_us=50",$(TONES6)/test,the six-tone run with a 50 us watchdog,watchdog)

test-fourstate: $(FOURSTATE_NETLISTS) tests/cases/netlist_without_resets.sed
	@mkdir -p $(FOURSTATE)/test
	sed -f tests/cases/netlist_without_resets.sed $(firstword $(FOURSTATE_NETLISTS)) > $(FOURSTATE)/test/pen_processor.v
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate \
	  FOURSTATE_NETLISTS="$(FOURSTATE)/test/pen_processor.v $(lastword $(FOURSTATE_NETLISTS))",$(FOURSTATE)/test/run,the netlist without resets,unknown: rpt_valid)

test-scan-shift: $(CHECK_ODB_channel_group) tests/cases/scan_bypass_flop.tcl
	@mkdir -p $(CHECKS)/scan_test
	env ODB=$(CHECK_ODB_channel_group) CHAINS=$(SCAN_PARTITION_CHAINS) NETLIST=$(CHECKS)/scan_test/channel_group.v \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) tests/cases/scan_bypass_flop.tcl > $(CHECKS)/scan_test/bypass.log 2>&1
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=channel_group \
	  SCAN_NETLISTS=$(CHECKS)/scan_test/channel_group.v SCAN=$(CHECKS)/scan_test/shift,$(CHECKS)/scan_test/run,the chain that skips a flop,came out after)

# Every hundredth net of the partition loses its parasitics.
test-flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(CHECKS)/channel_group/estimated.spef flow/scripts/flat_timing.tcl
	@mkdir -p $(FLAT)/test
	awk '/^\*D_NET/ { count++; skip = (count % 100 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(CHECKS)/channel_group/estimated.spef > $(FLAT)/test/partition.spef
	@$(call expect_failure,env LIBS="$(call flat_libs_kit,slow_1p08V_125C)" TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_SPEF=$(call flat_top_spef,slow_1p08V_125C) \
	  PARTITION_SPEF=$(FLAT)/test/partition.spef SDC=$(FLAT_SDC_func) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
	  CLOCK_SKIP_PORTS="$(CG_CLOCK_SKIP_PORTS)" PARTITION_CLOCK_BOUND=$(FLAT_CLOCK_BOUND) \
	  REPORT_DIR=$(FLAT)/test sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/flat_timing.tcl,$(FLAT)/test/run,the partition SPEF without every hundredth net,nets have no parasitics)

# A bound of 10 ps on the partitions' clocks
test-checks: test-flat-clock
test-flat-clock: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) flow/scripts/flat_timing.tcl
	@mkdir -p $(FLAT)/test_clock
	@$(call expect_failure,env LIBS="$(call flat_libs_kit,fast_1p32V_m40C)" TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_SPEF=$(call flat_top_spef,fast_1p32V_m40C) \
	  PARTITION_SPEF=$(call flat_partition_spef,fast_1p32V_m40C) SDC=$(FLAT_SDC_func) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
	  CLOCK_SKIP_PORTS="$(CG_CLOCK_SKIP_PORTS)" PARTITION_CLOCK_BOUND=0.01 \
	  REPORT_DIR=$(FLAT)/test_clock sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/flat_timing.tcl,$(FLAT)/test_clock/run,flat timing with a 10 ps clock bound,clocked more than)

# The top's clock report with a bound of 1 ps
test-checks: test-clock-report
test-clock-report: $(BUILD)/pen_processor/10_clock_tree.odb
	@mkdir -p $(CHECKS)/clock_test
	@$(call expect_failure,env $(PP_ENV) CORNER=slow PARASITICS=-placement STAGE_IN=$< PARTITION_CLOCK_BOUND=0.001 \
	  REPORT_DIR=$(CHECKS)/clock_test $(OPENROAD) $(PP_FLOW)/clock_report.tcl,$(CHECKS)/clock_test/run,the clock report with a 1 ps bound,partition clock pins out of the)

# Congestion maps
# Each gcell's used tracks over the tracks that blockages and the stage's
# layer adjustments leave, as the global router stored them, for the run
# records. The adjustments are read from the stage settings, since the map
# must derate each layer exactly as the router did.
.PHONY: congestion test-congestion
pp_route_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(PP_ROUTE)))
CONGESTION_ADJUST_channel_group := $(patsubst ROUTING_ADJUSTMENTS=%,%,$(filter ROUTING_ADJUSTMENTS=%,$(CG_ROUTING)))
CONGESTION_ADJUST_pen_processor := Metal2:$(call pp_route_setting,ADJUST_METAL2),Metal3:$(call pp_route_setting,ADJUST_METAL3),$\
  Metal4:$(call pp_route_setting,ADJUST_UPPER),Metal5:$(call pp_route_setting,ADJUST_UPPER)
CONGESTION_ODB_channel_group := $(BUILD)/channel_group/12_global_route.odb
CONGESTION_ODB_pen_processor := $(BUILD)/pen_processor/11_global_route.odb

define congestion_map
$(BUILD)/$(1)/reports/congestion.png: flow/scripts/congestion_map.py $(CONGESTION_ODB_$(1))
	@mkdir -p $$(@D)
	$(OPENROAD_PYTHON) flow/scripts/congestion_map.py --odb $(CONGESTION_ODB_$(1)) --png $$@ \
	  --summary $$(@D)/congestion.txt --adjust $(CONGESTION_ADJUST_$(1)) --title "$(1) global route"
endef

$(foreach level,channel_group pen_processor,$(eval $(call congestion_map,$(level))))

congestion: $(BUILD)/channel_group/reports/congestion.png $(BUILD)/pen_processor/reports/congestion.png

# The placed partition has no global routes, and the routed one read with
# the top's Metal2 and Metal3 adjustments shows more free tracks than capacity.
CONGESTION_TEST := $(CHECKS)/congestion_test
CONGESTION_BAD_ODB ?= $(BUILD)/channel_group/11_clock_tree.odb
test-checks: test-congestion

test-congestion: flow/scripts/congestion_map.py $(CONGESTION_BAD_ODB) $(CONGESTION_ODB_channel_group)
	@mkdir -p $(CONGESTION_TEST)
	@$(call expect_failure,$(OPENROAD_PYTHON) flow/scripts/congestion_map.py --odb $(CONGESTION_BAD_ODB) \
	  --png $(CONGESTION_TEST)/placed.png --summary $(CONGESTION_TEST)/placed.txt \
	  --adjust $(CONGESTION_ADJUST_channel_group),$(CONGESTION_TEST)/placed,the map of a placed database,holds no global routes)
	@$(call expect_failure,$(OPENROAD_PYTHON) flow/scripts/congestion_map.py --odb $(CONGESTION_ODB_channel_group) \
	  --png $(CONGESTION_TEST)/adjust.png --summary $(CONGESTION_TEST)/adjust.txt \
	  --adjust $(CONGESTION_ADJUST_pen_processor),$(CONGESTION_TEST)/adjust,the map with the wrong adjustments,other adjustments than)

# Cell breakdown
# Each level's routed cells by function, from instance names and masters. An
# instance that fits no class stops the count.
.PHONY: cell-breakdown test-cell-breakdown
CELL_BREAKDOWN_ODB_channel_group := $(BUILD)/channel_group/final.odb
CELL_BREAKDOWN_ODB_pen_processor := $(BUILD)/pen_processor/final.odb

define cell_breakdown
$(BUILD)/$(1)/reports/cell_breakdown.txt: flow/scripts/cell_breakdown.py $(CELL_BREAKDOWN_ODB_$(1))
	@mkdir -p $$(@D)
	$(OPENROAD_PYTHON) flow/scripts/cell_breakdown.py --odb $(CELL_BREAKDOWN_ODB_$(1)) --out $$@ \
	  --title "$(1) cells in $(notdir $(CELL_BREAKDOWN_ODB_$(1)))"
endef

$(foreach level,channel_group pen_processor,$(eval $(call cell_breakdown,$(level))))

cell-breakdown: $(BUILD)/channel_group/reports/cell_breakdown.txt $(BUILD)/pen_processor/reports/cell_breakdown.txt

CELL_BREAKDOWN_TEST := $(CHECKS)/cell_breakdown_test
test-checks: test-cell-breakdown

test-cell-breakdown: flow/scripts/cell_breakdown.py tests/cases/unnamed_buffer.tcl $(CELL_BREAKDOWN_ODB_channel_group)
	@mkdir -p $(CELL_BREAKDOWN_TEST)
	env ODB=$(CELL_BREAKDOWN_ODB_channel_group) OUT=$(CELL_BREAKDOWN_TEST)/unnamed_buffer.odb \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) tests/cases/unnamed_buffer.tcl > $(CELL_BREAKDOWN_TEST)/add.log 2>&1
	@$(call expect_failure,$(OPENROAD_PYTHON) flow/scripts/cell_breakdown.py --odb $(CELL_BREAKDOWN_TEST)/unnamed_buffer.odb \
	  --out $(CELL_BREAKDOWN_TEST)/cells.txt,$(CELL_BREAKDOWN_TEST)/run,the partition with an unnamed buffer,spare_buffer_0)

# Test signal trees
# The routed databases keep the trees that 8_test_trees planned: no net of a
# test signal's buffer cone drives more than the tree's fanout, and no repair
# cell sits in it. The partition's database from before that stage must fail.
.PHONY: check-test-trees test-check-test-trees
TEST_TREES_PORTS := scan_en test_mode
TEST_TREES_FANOUT := 8
TEST_TREES := $(CHECKS)/test_trees
check-test-trees: $(CG)/final.odb $(PP)/final.odb flow/scripts/check_test_trees.py
	@mkdir -p $(TEST_TREES)
	@status=0; for level in channel_group pen_processor; do \
	  $(OPENROAD_PYTHON) flow/scripts/check_test_trees.py --odb $(BUILD)/$$level/final.odb --ports "$(TEST_TREES_PORTS)" \
	    --fanout $(TEST_TREES_FANOUT) 2>&1 | grep -v "ORD-0039" | tee $(TEST_TREES)/$$level.log; \
	  grep -q "^PASS" $(TEST_TREES)/$$level.log || status=1; done; exit $$status

test-checks: test-check-test-trees
test-check-test-trees: $(CG)/7_scan_stitch.odb flow/scripts/check_test_trees.py
	@mkdir -p $(TEST_TREES)/test
	@$(call expect_failure,$(OPENROAD_PYTHON) flow/scripts/check_test_trees.py --odb $(CG)/7_scan_stitch.odb \
	  --ports "$(TEST_TREES_PORTS)" --fanout $(TEST_TREES_FANOUT),$(TEST_TREES)/test/run,the partition before its trees,drives)

# Correlation of estimate and extraction
# The global-route database is routed again and timed on global-route
# parasitics, the detailed-route database on extracted wires, each as its own
# stage sets up libraries, constraints and wire RC. Both are compared on the
# worst setup endpoints at the slow corner and hold endpoints at the fast one.
.PHONY: correlation
CORRELATION := $(CHECKS)/correlation
CORRELATION_ENDPOINTS := 100
CORRELATION_GR_ODB_channel_group := $(BUILD)/channel_group/12_global_route.odb
CORRELATION_DR_ODB_channel_group := $(BUILD)/channel_group/13_detail_route.odb
CORRELATION_GR_ODB_pen_processor := $(BUILD)/pen_processor/11_global_route.odb
CORRELATION_DR_ODB_pen_processor := $(BUILD)/pen_processor/12_detail_route.odb
CORRELATION_ENV_channel_group = $(CG_ENV)
CORRELATION_ENV_pen_processor = $(PP_ENV)

define correlation
$(CORRELATION)/$(1)/estimate.txt: flow/scripts/correlation.tcl $(CORRELATION_GR_ODB_$(1))
	@mkdir -p $$(@D)
	env $(CORRELATION_ENV_$(1)) THREADS=$(CHECK_THREADS) OMP_NUM_THREADS=$(CHECK_THREADS) LEVEL=$(1) STEP=estimate \
	  STAGE_IN=$(CORRELATION_GR_ODB_$(1)) WORK_DIR=$$(@D) ENDPOINT_COUNT=$(CORRELATION_ENDPOINTS) ESTIMATE=$$@.partial \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) flow/scripts/correlation.tcl > $$(@D)/estimate.log 2>&1 \
	  || { tail -5 $$(@D)/estimate.log; exit 1; }
	@mv $$@.partial $$@

$(CORRELATION)/$(1)/correlation.txt: $(CORRELATION)/$(1)/estimate.txt $(CORRELATION_DR_ODB_$(1))
	env $(CORRELATION_ENV_$(1)) THREADS=$(CHECK_THREADS) OMP_NUM_THREADS=$(CHECK_THREADS) LEVEL=$(1) STEP=extract \
	  STAGE_IN=$(CORRELATION_DR_ODB_$(1)) WORK_DIR=$$(@D) ENDPOINT_COUNT=$(CORRELATION_ENDPOINTS) ESTIMATE=$$< REPORT=$$@.partial \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) flow/scripts/correlation.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -5 $$(@D)/extract.log; exit 1; }
	@mv $$@.partial $$@
	@sed -n '/^check /,$$$$p' $$@
endef

$(foreach level,channel_group pen_processor,$(eval $(call correlation,$(level))))

correlation: $(CORRELATION)/channel_group/correlation.txt $(CORRELATION)/pen_processor/correlation.txt

# The partition's global-route database in place of the detailed-route one
.PHONY: test-correlation
test-checks: test-correlation

test-correlation: $(CORRELATION)/channel_group/estimate.txt $(CORRELATION_GR_ODB_channel_group)
	@mkdir -p $(CORRELATION)/test
	@$(call expect_failure,env $(CORRELATION_ENV_channel_group) THREADS=$(CHECK_THREADS) OMP_NUM_THREADS=$(CHECK_THREADS) \
	  LEVEL=channel_group STEP=extract STAGE_IN=$(CORRELATION_GR_ODB_channel_group) WORK_DIR=$(CORRELATION)/test \
	  ENDPOINT_COUNT=$(CORRELATION_ENDPOINTS) ESTIMATE=$< REPORT=$(CORRELATION)/test/correlation.txt \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) flow/scripts/correlation.tcl,$(CORRELATION)/test/run,the unrouted partition,Nothing is extracted)

# Own benches on a copy of the RTL
# Built as the six-tone bench is, with the RTL files given as the second argument.
define check_bench
$(1)/obj/bench: $(2) $(TONES6_BENCH) $(TONES6_MODELS) tb/pen_tb_runs.svh
	@rm -rf $(1)/obj && mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(call rtl_defines,pen_processor)) \
	  --x-initial unique --x-assign unique -j $(CHECK_THREADS) -Itb --top-module pen_tb -o bench \
	  --Mdir $(1)/obj $(2) $(TONES6_MODELS) $(TONES6_BENCH) \
	  > $(1)/build.log 2>&1 || { grep -m5 "%Error" $(1)/build.log; exit 1; }
endef

# Reset entry without the output gating
# The top's AFE controls and rpt_valid lose their output enable, so the
# reset_entry run must see them after rst_n has fallen.
.PHONY: test-reset-entry
RESET_ENTRY := $(CHECKS)/reset_entry
RESET_ENTRY_RTL := $(filter-out rtl/pen_processor/pen_processor.sv,$(call rtl_files,pen_processor)) $(RESET_ENTRY)/pen_processor.sv

$(RESET_ENTRY)/pen_processor.sv: rtl/pen_processor/pen_processor.sv
	@mkdir -p $(@D)
	sed -e "s/= output_enable ?/= 1'b1 ?/" -e "s/report_valid && output_enable/report_valid/" $< > $@
	@test $$(grep -c "output_enable" $@) -eq 2 || { echo "error: the output gating is still in $@"; exit 1; }

$(eval $(call check_bench,$(RESET_ENTRY),$(RESET_ENTRY_RTL)))

test-reset-entry: $(RESET_ENTRY)/obj/bench
	@$(call expect_failure,timeout 600 $< +test=reset_entry +seed=9 +axi_delay_ps=250 +disp_phase_ps=5200 +period_ns=7.27,$(RESET_ENTRY)/run,the reset_entry run without the output gating,in cycle [0-9]* after)

test-checks: test-reset-entry

# AXI reset over a write
# The front end's request flops take the AXI reset straight from axi_aresetn
# instead of through their synchronizer, so a write that was handed to the
# core in the cycle before the reset falls is dropped; the reset_axi run must
# see it in THRESHOLD.
.PHONY: test-axi-reset-write
AXI_RESET_WRITE := $(CHECKS)/axi_reset_write
AXI_RESET_WRITE_RTL := $(filter-out rtl/pen_processor/reset_control.sv,$(call rtl_files,pen_processor)) \
  $(AXI_RESET_WRITE)/reset_control.sv

$(AXI_RESET_WRITE)/reset_control.sv: rtl/pen_processor/reset_control.sv
	@mkdir -p $(@D)
	sed "s/assign axi_rst_sync_n = test_mode ? axi_aresetn : axi_run;/assign axi_rst_sync_n = axi_aresetn;/" $< > $@
	@test $$(grep -c "assign axi_rst_sync_n = axi_aresetn;" $@) -eq 1 || { echo "error: the synchronizer bypass was not applied to $@"; exit 1; }

$(eval $(call check_bench,$(AXI_RESET_WRITE),$(AXI_RESET_WRITE_RTL)))

test-axi-reset-write: $(AXI_RESET_WRITE)/obj/bench
	@$(call expect_failure,timeout 600 $< +test=reset_axi +seed=10 +axi_delay_ps=600 +disp_phase_ps=100 +period_ns=7.27,$(AXI_RESET_WRITE)/run,the reset_axi run with the request flops reset straight from axi_aresetn,THRESHOLD reads [0-9a-f]* after an AXI reset met its write)

test-checks: test-axi-reset-write

# Long packet run
# Bit 11 of PACKET_COUNT first sets at the 2,048th good packet. At 40 slots a
# packet that is about 82,000 slots, far beyond the sign-off bench, so this
# run sends 2,050 packets back to back and reads the counters every 512
# packets and at the end. It takes about half an hour.
.PHONY: long-packets test-long-packets
LONG_PACKETS := $(CHECKS)/long_packets
LONG_PACKETS_RUN ?= +test=long_packets +seed=13 +axi_delay_ps=300 +disp_phase_ps=2900
LONG_PACKETS_BENCH ?= $(LONG_PACKETS)/obj/bench
LONG_PACKETS_LOG ?= $(LONG_PACKETS)/run.log

$(eval $(call check_bench,$(LONG_PACKETS),$(call rtl_files,pen_processor)))

long-packets: $(LONG_PACKETS_BENCH)
	@mkdir -p $(dir $(LONG_PACKETS_LOG))
	timeout 5400 $< $(LONG_PACKETS_RUN) +period_ns=7.27 > $(LONG_PACKETS_LOG) 2>&1; echo "exit $$?" >> $(LONG_PACKETS_LOG)
	@grep "packets sent\|^good packets" $(LONG_PACKETS_LOG) || true
	$(PYTHON) flow/scripts/run_verdict.py --expect "BENCH PASS" --require "^good packets 2050," $(LONG_PACKETS_LOG)

# The same run with bit 11 of the packet count dropped at every increment.
# It takes as long as the run itself, so it stays out of test-checks.
LONG_PACKETS_MUTANT := $(LONG_PACKETS)/mutant
LONG_PACKETS_MUTANT_RTL := $(filter-out rtl/pen_processor/register_file.sv,$(call rtl_files,pen_processor)) \
  $(LONG_PACKETS_MUTANT)/register_file.sv

$(LONG_PACKETS_MUTANT)/register_file.sv: rtl/pen_processor/register_file.sv
	@mkdir -p $(@D)
	sed "s/packet_count <= packet_count + 16'd1;/packet_count <= (packet_count + 16'd1) \& 16'hF7FF;/" $< > $@
	@test $$(grep -c "16'hF7FF" $@) -eq 1 || { echo "error: the packet count mutant was not applied to $@"; exit 1; }

$(eval $(call check_bench,$(LONG_PACKETS_MUTANT),$(LONG_PACKETS_MUTANT_RTL)))

test-long-packets: $(LONG_PACKETS_MUTANT)/obj/bench
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) long-packets \
	  LONG_PACKETS_BENCH=$< LONG_PACKETS_LOG=$(LONG_PACKETS_MUTANT)/run.log,$(LONG_PACKETS_MUTANT)/test,the long packet run with PACKET_COUNT bit 11 dropped,PACKET_COUNT (0054) reads)

# Mutant proofs
# Sign-off's proof on the whole top stops undecided on mutants that change no
# output, so each is proved here on its own module, against a copy of the RTL
# with the mutation, by induction from an all-zero start.
#
# In the peak search's mutant (#4) the ring column flag loads while the ring
# peak of the columns is interpolated, not when that is done. It loads the same
# value up to seven cycles early, and only the row pass reads it. Every register of the peak search
# resets to zero and its reset is a free input of the proof, so the start is
# the state that any core reset leaves. Equal outputs of the module then leave
# every output of the top unchanged. The flags can differ in unreachable
# states that stay hidden for any number of cycles, so plain induction never
# closes here. The harness asserts the invariants that hold instead, and the
# prover proves them along with the outputs.
.PHONY: mutant-proofs test-mutant-proofs
MUTANT_PROOFS := $(CHECKS)/mutant_proofs
MUTANT_PROOF = $(PYTHON) flow/scripts/mutant_proof.py

mutant-proofs:
	$(MUTANT_PROOF) --rtl rtl/pen_processor/strobe_capture.sv --top strobe_capture \
	  --find "hold <= hold - 2'd1;" --replace "hold <= (hold - 2'd1) ^ 2'b10;" --out $(MUTANT_PROOFS)/hold_decrement
	$(MUTANT_PROOF) --rtl rtl/channel_group/quadrature_mixer.sv --top quadrature_mixer \
	  --find "assign product[n] = (24'(partial_high[n]) <<< 5) + 24'(partial_low[n]);" \
	  --replace "assign product[n] = (24'(partial_high[n]) <<< 5) + 24'(n == 0 ? partial_low[n] & ~20'sd1 : partial_low[n]);" \
	  --out $(MUTANT_PROOFS)/mixer_partial_low
	$(MUTANT_PROOF) --rtl rtl/pen_processor/peak_search.sv --top peak_search \
	  --files rtl/pen_processor/peak_interpolator.sv rtl/pen_processor/peak_tracker.sv \
	  --harness tests/proofs/peak_search_pair.sv --steps 12 \
	  --find "ring_column_over <= ring_peak > limit;" --replace "" \
	  --find "INTERPOLATE: begin" --replace "INTERPOLATE: begin if (!interpolated && ring_turn && !axis) ring_column_over <= ring_peak > limit;" \
	  --out $(MUTANT_PROOFS)/ring_column_flag

# Bit 0 of the decrement ends the hold a cycle early, and a ring peak equal to
# THRESHOLD sets the flag, both of which show.
test-mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)/test $(MUTANT_PROOFS)/test_ring
	@$(call expect_failure,$(MUTANT_PROOF) --rtl rtl/pen_processor/strobe_capture.sv --top strobe_capture \
	  --find "hold <= hold - 2'd1;" --replace "hold <= (hold - 2'd1) ^ 2'b01;" --out $(MUTANT_PROOFS)/test,$(MUTANT_PROOFS)/test/run,the hold decrement with bit 0 inverted,not proved equivalent)
	@$(call expect_failure,$(MUTANT_PROOF) --rtl rtl/pen_processor/peak_search.sv --top peak_search \
	  --files rtl/pen_processor/peak_interpolator.sv rtl/pen_processor/peak_tracker.sv \
	  --harness tests/proofs/peak_search_pair.sv --steps 12 \
	  --find "ring_column_over <= ring_peak > limit;" --replace "ring_column_over <= ring_peak >= limit;" \
	  --out $(MUTANT_PROOFS)/test_ring,$(MUTANT_PROOFS)/test_ring/run,the ring column flag set at the threshold itself,not proved equivalent)

test-checks: test-mutant-proofs

# Port trace of a mutant
# Partition 0 with its reset retiming flop bypassed (#24) enters and leaves
# reset one cycle before the others. No port shows it, by our reading, but no
# proof covers it: in that cycle the original partition can still write a
# word to each accumulator SRAM, so after a reset in mid-slot its SRAMs differ
# from the mutant's, and only the rule that a slot starts every channel from
# zero hides that. These runs give the evidence we have. Over every run of
# sign-off's bench, every output port of the mutant must equal the RTL's in
# every clk cycle.
.PHONY: port-trace test-port-trace
PORT_TRACE := $(CHECKS)/port_trace
PORT_TRACE_RTL := $(call rtl_files,pen_processor) tests/port_trace.sv
PORT_TRACE_COMPARE = $(PYTHON) flow/scripts/compare_ports.py --design designs/pen_processor.json

$(eval $(call check_bench,$(PORT_TRACE)/rtl,$(PORT_TRACE_RTL)))

$(PORT_TRACE)/group0_reset/pen_processor.sv: rtl/pen_processor/pen_processor.sv
	@mkdir -p $(@D)
	sed "/channel_group u_group0 (/,/);/ s/\.test_mode       (test_mode),/.test_mode       (1'b1),/" $< > $@
	@test $$(grep -c "(1'b1)," $@) -eq 1 || { echo "error: the bypass was not applied to $@"; exit 1; }

$(eval $(call check_bench,$(PORT_TRACE)/group0_reset,$(filter-out rtl/pen_processor/pen_processor.sv,$(PORT_TRACE_RTL)) \
  $(PORT_TRACE)/group0_reset/pen_processor.sv))

port-trace: $(PORT_TRACE)/rtl/obj/bench $(PORT_TRACE)/group0_reset/obj/bench
	$(PORT_TRACE_COMPARE) --reference $(word 1,$^) --changed $(word 2,$^) --out $(PORT_TRACE)/group0_reset/runs

# Read data that changes while s_axi_rvalid is low, which the bench never
# looks at, so only the trace shows it.
$(PORT_TRACE)/read_data/axi_frontend.sv: rtl/pen_processor/axi_frontend.sv
	@mkdir -p $(@D)
	sed "s/assign s_axi_rdata = read_data;/assign s_axi_rdata = rvalid ? read_data : ~read_data;/" $< > $@
	@test $$(grep -c "~read_data" $@) -eq 1 || { echo "error: the read data change was not applied to $@"; exit 1; }

$(eval $(call check_bench,$(PORT_TRACE)/read_data,$(filter-out rtl/pen_processor/axi_frontend.sv,$(PORT_TRACE_RTL)) \
  $(PORT_TRACE)/read_data/axi_frontend.sv))

test-port-trace: $(PORT_TRACE)/rtl/obj/bench $(PORT_TRACE)/read_data/obj/bench
	@$(call expect_failure,$(PORT_TRACE_COMPARE) --reference $(word 1,$^) --changed $(word 2,$^) \
	  --out $(PORT_TRACE)/read_data/runs,$(PORT_TRACE)/read_data/test,the read data inverted while s_axi_rvalid is low,ports differ in cycle)

test-checks: test-port-trace

# Antennas by process step
# Both levels' GDS must come out without markers of the process-step deck
# (the main Makefile derives it). Sign-off reads no antenna values at the
# partition's edge, so this is our only check of the nets that cross it.
.PHONY: antenna-strict test-antenna-strict
ANTENNA := $(CHECKS)/antenna
ANTENNA_GDS_channel_group ?= $(BUILD)/channel_group/final.gds
ANTENNA_GDS_pen_processor ?= $(BUILD)/pen_processor/final.gds

define antenna_level
antenna-$(1): $(STRICT_ANTENNA_DECK) $(ANTENNA_GDS_$(1))
	@mkdir -p $(ANTENNA)/$(1)
	@echo "antennas by process step, $(1), $(ANTENNA_GDS_$(1))"
	timeout 7200 klayout -b -r $(STRICT_ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS_$(1))) -rd topcell=$(1) \
	  -rd report=$(abspath $(ANTENNA)/$(1)/antenna.lyrdb) -rd threads=$(CHECK_THREADS) > $(ANTENNA)/$(1)/antenna.log 2>&1; \
	  echo "exit $$$$?" >> $(ANTENNA)/$(1)/antenna.log
	$(PYTHON) flow/scripts/antenna_report.py --log $(ANTENNA)/$(1)/antenna.log --rules $(ANTENNA_RULES) \
	  $(ANTENNA)/$(1)/antenna.lyrdb
endef
$(foreach level,channel_group pen_processor,$(eval $(call antenna_level,$(level))))

antenna-strict: antenna-channel_group antenna-pen_processor

# The partition without its antenna diodes
test-checks: test-antenna-strict
test-antenna-strict: $(ANTENNA_GDS_channel_group) tests/cases/gds_without_diodes.py
	@mkdir -p $(ANTENNA)/test
	klayout -b -r tests/cases/gds_without_diodes.py -rd input=$(ANTENNA_GDS_channel_group) \
	  -rd output=$(ANTENNA)/test/channel_group.gds > $(ANTENNA)/test/strip.log 2>&1
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-channel_group \
	  ANTENNA=$(ANTENNA)/test ANTENNA_GDS_channel_group=$(ANTENNA)/test/channel_group.gds,$(ANTENNA)/test/run,the partition without diodes,markers of Ant)

# The partition's Liberty views against flat timing
# The worst setup and hold slack through each data pin of each partition, on
# the platform's Liberty that sign-off reads, once flat and once with the
# views that the top's sign-off reads, at the slow and fast corners. A
# measurement for the run records and the integration notes: flat-timing is
# the check.
.PHONY: view-correlation
VIEW_CORRELATION := $(CHECKS)/view_correlation
VIEW_CORNER_slow_1p08V_125C := slow
VIEW_CORNER_fast_1p32V_m40C := fast

define view_run
$(VIEW_CORRELATION)/$(2)_$(1).tsv: $(FLAT_TOP_NETLIST) $(call flat_top_spef,$(1)) $(call flat_libs_platform,$(1)) \
  $(if $(filter flat,$(2)),$(FLAT_PARTITION_NETLIST) $(call flat_partition_spef,$(1)) $(VIEW_CORRELATION)/view_$(1).tsv,$(CG_ABSTRACT_DIR)/channel_group_$(VIEW_CORNER_$(1)).lib) \
  $(FLAT_SDC_func) flow/scripts/view_slacks.tcl FORCE
	@mkdir -p $(VIEW_CORRELATION)
	@echo "slack through the partition pins, $(2), $(1)"
	@env LIBS="$(call flat_libs_platform,$(1)) $(if $(filter view,$(2)),$(CG_ABSTRACT_DIR)/channel_group_$(VIEW_CORNER_$(1)).lib)" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(1)) SDC=$(FLAT_SDC_func) \
	  PARTITION_NETLIST=$(if $(filter flat,$(2)),$(FLAT_PARTITION_NETLIST)) PARTITION_SPEF=$(call flat_partition_spef,$(1)) \
	  SKIP_PORTS="clk $(CG_CLOCK_SKIP_PORTS)" REFERENCE_FILE=$(VIEW_CORRELATION)/reference_$(1).txt OUT=$$@.new \
	  timeout 3600 sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/view_slacks.tcl > $(VIEW_CORRELATION)/$(2)_$(1).log 2>&1
	@grep -q "pins written" $(VIEW_CORRELATION)/$(2)_$(1).log || { tail -3 $(VIEW_CORRELATION)/$(2)_$(1).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach kind,flat view,$(eval $(call view_run,$(corner),$(kind)))))

view-correlation: $(foreach corner,$(FLAT_CORNERS),$(VIEW_CORRELATION)/flat_$(corner).tsv $(VIEW_CORRELATION)/view_$(corner).tsv)
	$(PYTHON) flow/scripts/view_correlation.py --limit 0.010 $(foreach corner,$(FLAT_CORNERS),--corner $(corner) \
	  $(VIEW_CORRELATION)/flat_$(corner).tsv $(VIEW_CORRELATION)/view_$(corner).tsv) | tee $(VIEW_CORRELATION)/summary.md

# The comparison must refuse tables that do not cover the same pins
.PHONY: test-view-correlation
test-checks: test-view-correlation
test-view-correlation:
	@mkdir -p $(VIEW_CORRELATION)/test
	@printf 'pin\tdirection\tsetup\tsetup_from\tsetup_to\thold\thold_from\thold_to\nu_group0/cfg_valid\tinput\t4.88\ta/Q\tb/D\t1.28\ta/Q\tb/D\n' > $(VIEW_CORRELATION)/test/flat.tsv
	@printf 'pin\tdirection\tsetup\tsetup_from\tsetup_to\thold\thold_from\thold_to\nu_group0/cfg_write\tinput\t5.10\ta/Q\tu_group0/cfg_write\t1.26\ta/Q\tu_group0/cfg_write\n' > $(VIEW_CORRELATION)/test/view.tsv
	@$(call expect_failure,$(PYTHON) flow/scripts/view_correlation.py --limit 0.010 --corner test $(VIEW_CORRELATION)/test/flat.tsv $(VIEW_CORRELATION)/test/view.tsv,$(VIEW_CORRELATION)/test/run,a view table with other pins,pins only in the view)
	@printf 'pin\tdirection\tsetup\tsetup_from\tsetup_to\thold\thold_from\thold_to\nu_group0/cfg_valid\tinput\t4.891\ta/Q\tu_group0/cfg_valid\t1.26\ta/Q\tu_group0/cfg_valid\n' > $(VIEW_CORRELATION)/test/optimistic.tsv
	@$(call expect_failure,$(PYTHON) flow/scripts/view_correlation.py --limit 0.010 --corner test $(VIEW_CORRELATION)/test/flat.tsv $(VIEW_CORRELATION)/test/optimistic.tsv,$(VIEW_CORRELATION)/test/optimistic,a view 11 ps optimistic at setup,more than 10 ps optimistic)

# The antenna report, which the flow's antenna stages also read: a sound run
# with a marker ends with status 1 and gives the marker's box, a log without
# the run's exit status ends with status 2
.PHONY: test-antenna-report
test-checks: test-antenna-report
ANTENNA_REPORT_TEST := $(ANTENNA)/report_test
test-antenna-report: tests/cases/antenna_marker.lyrdb flow/scripts/antenna_report.py
	@mkdir -p $(ANTENNA_REPORT_TEST)
	@echo "exit 0" > $(ANTENNA_REPORT_TEST)/sound.log
	@echo "Executing rule Ant.a" > $(ANTENNA_REPORT_TEST)/cut.log
	@$(PYTHON) flow/scripts/antenna_report.py --log $(ANTENNA_REPORT_TEST)/sound.log --rules Ant.a,Ant.b_Metal3 \
	  --markers $(ANTENNA_REPORT_TEST)/markers.tsv $< > $(ANTENNA_REPORT_TEST)/marker.out 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && [ "$$(cat $(ANTENNA_REPORT_TEST)/markers.tsv)" = "$$(printf 'Ant.b_Metal3\tchannel_group\t266.130\t595.425\t266.260\t596.410')" ]; then \
	    echo "PASS the report with a marker failed with status 1 and gave its box"; \
	  else cat $(ANTENNA_REPORT_TEST)/marker.out; echo "FAIL the report with a marker gave status $$status"; exit 1; fi
	@$(PYTHON) flow/scripts/antenna_report.py --log $(ANTENNA_REPORT_TEST)/cut.log --rules Ant.a,Ant.b_Metal3 \
	  $< > $(ANTENNA_REPORT_TEST)/cut.out 2>&1; status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "the log has no exit status" $(ANTENNA_REPORT_TEST)/cut.out; then \
	    echo "PASS the run without an exit status failed with status 2"; \
	  else cat $(ANTENNA_REPORT_TEST)/cut.out; echo "FAIL the run without an exit status gave status $$status"; exit 1; fi

# Worst setup and hold path per mode and corner, for the run records, from
# each level's whole sign-off run
.PHONY: worst-paths test-worst-paths test-worst-paths-scan
define worst_paths
$(BUILD)/$(1)/reports/worst_paths.rst: $(BUILD)/signoff/$(1)/report.json flow/scripts/worst_paths.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/worst_paths.py $$< > $$@.new && mv $$@.new $$@
endef
$(foreach level,channel_group pen_processor,$(eval $(call worst_paths,$(level))))
worst-paths: $(BUILD)/channel_group/reports/worst_paths.rst $(BUILD)/pen_processor/reports/worst_paths.rst

# A report whose fast corner has no hold item
test-checks: test-worst-paths
test-worst-paths: flow/scripts/worst_paths.py tests/cases/report_missing_hold.json
	@mkdir -p $(CHECKS)/worst_paths_test
	@$(call expect_failure,$(PYTHON) flow/scripts/worst_paths.py tests/cases/report_missing_hold.json,$(CHECKS)/worst_paths_test/missing_hold,a report without the fast corner's hold item,no hold item for mode func)

# A shift run whose scan_en was held by case analysis
test-checks: test-worst-paths-scan
test-worst-paths-scan: flow/scripts/worst_paths.py tests/cases/scan_en_constant/report.json
	@mkdir -p $(CHECKS)/worst_paths_test
	@$(call expect_failure,$(PYTHON) flow/scripts/worst_paths.py tests/cases/scan_en_constant/report.json,$(CHECKS)/worst_paths_test/scan_en_constant,a shift run with scan_en held constant,no scan enable setup path in mode shift)

# Reset steering
# A flop that a reset does not clear must not take an input that the same
# reset changes at once, or it loads in the middle of the change. The check
# reads the flattened RTL in functional mode. A gated clock counts as the clock
# it gates, clock gate enables and SRAM inputs are checked like flop inputs,
# and latches are traced through as logic. Each exemption gives its reason.
.PHONY: reset-steering test-reset-steering
RESET_STEERING := $(CHECKS)/reset_steering
RESET_STEERING_CHECK = $(PYTHON) flow/scripts/reset_steering.py --design designs/pen_processor.json \
  --libs $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SYNTH_MACRO_LIBS) --exemptions flow/reset_steering.txt

reset-steering:
	$(RESET_STEERING_CHECK) --out $(RESET_STEERING)

# The strobe capture with its hold counter and pending flags cleared at once
test-checks: test-reset-steering
test-reset-steering:
	@mkdir -p $(RESET_STEERING)/test
	@$(call expect_failure,$(RESET_STEERING_CHECK) --replace rtl/pen_processor/strobe_capture.sv tests/cases/strobe_capture_async_clear.sv \
	  --out $(RESET_STEERING)/test,$(RESET_STEERING)/test/run,the strobe capture cleared by the display reset,> u_strobe_capture.word\[2:0\])
	@grep -q -- "-> u_strobe_capture.word_toggle" $(RESET_STEERING)/test/run.out || { echo "FAIL the check did not name u_strobe_capture.word_toggle"; exit 1; }
