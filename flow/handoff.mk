# Hand-off views of both levels for the chip team

.PHONY: handoff handoff-channel_group handoff-pen_processor pin-table pin-table-channel_group \
  pin-table-pen_processor doc-pin-table check-partition-abstract test-handoff test-partition-abstract \
  test-pin-table test-handoff-sdc test-handoff-lef test-handoff-inputs handoff-timing test-handoff-timing

HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_THREADS := 2
HANDOFF_ENV := env THREADS=$(HANDOFF_THREADS) OMP_NUM_THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD := openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD_PYTHON := $(HANDOFF_ENV) openroad -python -no_splash -exit

# Corners
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C, as
# everywhere else in the flow.
HANDOFF_CORNERS := slow typ fast
handoff_kit_corner_slow := slow_1p08V_125C
handoff_kit_corner_typ := typ_1p20V_25C
handoff_kit_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C

handoff_libs_channel_group = $(KIT_DIR)/lib/sg13g2_stdcell_$(handoff_kit_corner_$(1)).lib \
  $(foreach macro,$(channel_group_MACROS),$(SRAM_DIR)/lib/$(macro)_$(handoff_sram_corner_$(1)).lib)
handoff_libs_pen_processor = $(KIT_DIR)/lib/sg13g2_stdcell_$(handoff_kit_corner_$(1)).lib \
  $(foreach macro,$(pen_processor_MACROS),$(SRAM_DIR)/lib/$(macro)_$(handoff_sram_corner_$(1)).lib) \
  $(BUILD)/channel_group/channel_group_$(1).lib

handoff_odb = $(BUILD)/$(1)/final.odb
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_kit_corner_$(2)).spef
handoff_report = $(HANDOFF_SIGNOFF)/$(1)/report.json
handoff_sdc = constraints/$(1)_$(2).sdc

# The partition hands off the abstract that the top was built on, the top
# writes its own.
HANDOFF_SUPPLY_LAYERS := TopMetal1,TopMetal2
HANDOFF_OBSTRUCTION_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5
handoff_lef_source_channel_group := $(BUILD)/channel_group/channel_group.lef
handoff_lef_source_pen_processor := $(BUILD)/pen_processor/final.odb
handoff_lib_source_channel_group = $(BUILD)/channel_group/channel_group_$(1).lib
handoff_lib_source_pen_processor = $(BUILD)/pen_processor/final.odb+$(call handoff_spef,pen_processor,$(1))

handoff_inputs = $(call handoff_odb,$(1)) $(BUILD)/$(1)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)) $(call handoff_spef,$(1),$(corner))) \
  $(foreach mode,func shift,$(call handoff_sdc,$(1),$(mode))) \
  $(if $(filter channel_group,$(1)),$(handoff_lef_source_channel_group))

# One level
# Every step writes into a fresh folder, one OpenROAD session at a time.
define handoff_level
handoff-$(1):
	@$(PYTHON) flow/scripts/handoff_manifest.py --level $(1) --build $(BUILD) --report $(call handoff_report,$(1)) \
	  inputs --spef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) -- $(sort $(call handoff_inputs,$(1)))
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/logs
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds

	$(if $(filter channel_group,$(1)),cp $(handoff_lef_source_channel_group) $(HANDOFF)/$(1)/$(1).lef,\
	  $(HANDOFF_ENV) ODB=$(call handoff_odb,$(1)) OUT=$(HANDOFF)/$(1)/$(1).lef $(HANDOFF_OPENROAD) flow/scripts/handoff_lef.tcl \
	  > $(HANDOFF)/$(1)/logs/lef.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/logs/lef.log; exit 1; })
	$(HANDOFF_OPENROAD_PYTHON) flow/scripts/handoff_abstract_check.py --lef $(HANDOFF)/$(1)/$(1).lef --odb $(call handoff_odb,$(1)) \
	  --supply-layers $(HANDOFF_SUPPLY_LAYERS) --obstruction-layers $(HANDOFF_OBSTRUCTION_LAYERS) 2>&1 \
	  | grep -v "ORD-0039\|memory leak" | tee $(HANDOFF)/$(1)/logs/lef_check.log

	# The top's corners run side by side, each in a session of its own.
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(filter channel_group,$(1)),\
	  cp $(call handoff_lib_source_channel_group,$(corner)) $(HANDOFF)/$(1)/$(1)_$(corner).lib;,\
	  { $(HANDOFF_ENV) DESIGN=$(1) CORNER=$(corner) ODB=$(call handoff_odb,$(1)) \
	    LIBS="$(call handoff_libs_$(1),$(corner))" SPEF=$(call handoff_spef,$(1),$(corner)) SDC=$(call handoff_sdc,$(1),func) \
	    VIEW_SDC=$(HANDOFF)/$(1)/logs/liberty_$(corner).sdc MODEL=$(HANDOFF)/$(1)/logs/liberty_$(corner).model.lib \
	    VIEW_ARCS=$(HANDOFF)/$(1)/logs/liberty_$(corner).arcs.tsv $(HANDOFF_OPENROAD) flow/scripts/handoff_liberty.tcl \
	    > $(HANDOFF)/$(1)/logs/liberty_$(corner).log 2>&1 && \
	  $(PYTHON) flow/scripts/view_tables.py --arcs $(HANDOFF)/$(1)/logs/liberty_$(corner).arcs.tsv \
	    --lib $(HANDOFF)/$(1)/logs/liberty_$(corner).model.lib --out $(HANDOFF)/$(1)/$(1)_$(corner).lib \
	    >> $(HANDOFF)/$(1)/logs/liberty_$(corner).log 2>&1; \
	  echo $$$$? > $(HANDOFF)/$(1)/logs/liberty_$(corner).status; } &)) wait
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(filter channel_group,$(1)),,\
	  test "$$$$(cat $(HANDOFF)/$(1)/logs/liberty_$(corner).status 2>/dev/null)" = 0 \
	    || { tail -5 $(HANDOFF)/$(1)/logs/liberty_$(corner).log; exit 1; };)\
	  grep -q '^library *($(1)_$(corner))' $(HANDOFF)/$(1)/$(1)_$(corner).lib && grep -q '^ *cell *("$(1)")' $(HANDOFF)/$(1)/$(1)_$(corner).lib \
	    || { echo "FAIL $(HANDOFF)/$(1)/$(1)_$(corner).lib is no $(corner) view of $(1)"; exit 1; };)

	$(HANDOFF_ENV) ODB=$(call handoff_odb,$(1)) PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v \
	  LOGICAL_NETLIST=$(HANDOFF)/$(1)/$(1).v $(HANDOFF_OPENROAD) flow/scripts/handoff_netlist.tcl > $(HANDOFF)/$(1)/logs/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF)/$(1)/logs/netlist.log; exit 1; }
	@grep "FLW-0072" $(HANDOFF)/$(1)/logs/netlist.log || true
	@! grep -qE '^\s+sg13g2_(fill|decap|antenna)' $(HANDOFF)/$(1)/$(1).v \
	  || { echo "FAIL $(HANDOFF)/$(1)/$(1).v still holds physical cells"; exit 1; }
	@grep -q '\.VDD(VDD)' $(HANDOFF)/$(1)/$(1)_physical.v \
	  || { echo "FAIL $(HANDOFF)/$(1)/$(1)_physical.v has no supply connections"; exit 1; }

	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(1),$(corner)) $(HANDOFF)/$(1)/$(1)_$(corner).spef || exit 1;)

	$(foreach mode,func shift,\
	  $(HANDOFF_ENV) ODB=$(call handoff_odb,$(1)) SDC=$(call handoff_sdc,$(1),$(mode)) OUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	      SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF)/$(1)/logs/sdc_$(mode).log 2>&1 \
	    || { tail -5 $(HANDOFF)/$(1)/logs/sdc_$(mode).log; exit 1; };\
	  $(PYTHON) flow/scripts/handoff_sdc_check.py --source $(call handoff_sdc,$(1),$(mode)) \
	    --written $(HANDOFF)/$(1)/$(1)_$(mode).sdc | tee $(HANDOFF)/$(1)/logs/sdc_$(mode)_check.log || exit 1;)

	$(MAKE) --no-print-directory pin-table-$(1)

	$(PYTHON) flow/scripts/handoff_manifest.py --level $(1) --build $(BUILD) --report $(call handoff_report,$(1)) \
	  manifest --folder $(HANDOFF)/$(1) $(1).gds=$(BUILD)/$(1)/final.gds $(1).lef=$(handoff_lef_source_$(1)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(call handoff_lib_source_$(1),$(corner)) \
	    $(1)_$(corner).spef=$(call handoff_spef,$(1),$(corner))) \
	  $(1).v=$(call handoff_odb,$(1)) $(1)_physical.v=$(call handoff_odb,$(1)) \
	  $(foreach mode,func shift,$(1)_$(mode).sdc=$(call handoff_sdc,$(1),$(mode))+$(call handoff_odb,$(1))) \
	  pins.csv=$(call handoff_odb,$(1))
endef

$(foreach level,channel_group pen_processor,$(eval $(call handoff_level,$(level))))

# The levels one after the other, to keep within the thread budget
handoff:
	$(MAKE) --no-print-directory handoff-channel_group
	$(MAKE) --no-print-directory handoff-pen_processor

# Pin order tables
# The top's table also goes through the display bus order check.
define pin_table_level
pin-table-$(1):
	@test -f $(call handoff_odb,$(1)) || { echo "FAIL missing input $(call handoff_odb,$(1))"; exit 1; }
	@mkdir -p $(HANDOFF)/$(1)
	$(HANDOFF_OPENROAD_PYTHON) flow/scripts/pin_table.py write --odb $(call handoff_odb,$(1)) \
	  --label build/$(1)/final.odb --out $(HANDOFF)/$(1)/pins.csv 2>&1 | grep -v "ORD-0039"
	@test -s $(HANDOFF)/$(1)/pins.csv
	$(if $(filter pen_processor,$(1)),$(PYTHON) flow/scripts/pin_table.py check-display $(HANDOFF)/$(1)/pins.csv)
endef

$(foreach level,channel_group pen_processor,$(eval $(call pin_table_level,$(level))))

pin-table: pin-table-channel_group pin-table-pen_processor

# The top's table is committed in doc/, refreshed by this target after a
# layout change.
doc-pin-table: pin-table-pen_processor
	cp $(HANDOFF)/pen_processor/pins.csv doc/pen_processor_pins.csv

# Partition abstract against the routed partition
check-partition-abstract:
	$(HANDOFF_OPENROAD_PYTHON) flow/scripts/handoff_abstract_check.py --lef $(BUILD)/channel_group/channel_group.lef \
	  --odb $(BUILD)/channel_group/final.odb 2>&1 | grep -v "ORD-0039\|memory leak"

# Bad inputs
# Each check must fail on an input that is known to be wrong, and for the
# reason that we expect.
handoff_expect_failure = if $(1) > $(2).out 2>&1; then echo "FAIL $(3) passed"; exit 1; \
  elif grep -q "$(4)" $(2).out; then echo "PASS $(3) failed as it should"; \
  else tail -5 $(2).out; echo "FAIL $(3) failed, but not with '$(4)'"; exit 1; fi

HANDOFF_TEST := $(HANDOFF)/test

test-partition-abstract: tests/cases/abstract_moved_pin.awk
	@mkdir -p $(HANDOFF_TEST)
	awk -f $< $(BUILD)/channel_group/channel_group.lef > $(HANDOFF_TEST)/channel_group_moved.lef
	@! cmp -s $(BUILD)/channel_group/channel_group.lef $(HANDOFF_TEST)/channel_group_moved.lef
	@$(call handoff_expect_failure,$(HANDOFF_OPENROAD_PYTHON) flow/scripts/handoff_abstract_check.py \
	  --lef $(HANDOFF_TEST)/channel_group_moved.lef --odb $(BUILD)/channel_group/final.odb,$(HANDOFF_TEST)/abstract,the \
	  abstract with afe_channel[0] moved,afe_channel\[0\]: 1 shapes only in the LEF)

# disp_vsync and disp_hsync trade places.
test-pin-table: pin-table-pen_processor
	@mkdir -p $(HANDOFF_TEST)
	sed 's/^disp_vsync,/disp_swap,/; s/^disp_hsync,/disp_vsync,/; s/^disp_swap,/disp_hsync,/' \
	  $(HANDOFF)/pen_processor/pins.csv > $(HANDOFF_TEST)/pins_swapped.csv
	@! cmp -s $(HANDOFF)/pen_processor/pins.csv $(HANDOFF_TEST)/pins_swapped.csv
	@$(call handoff_expect_failure,$(PYTHON) flow/scripts/pin_table.py check-display $(HANDOFF_TEST)/pins_swapped.csv,\
	  $(HANDOFF_TEST)/pins,the table with disp_vsync and disp_hsync swapped,west edge position 100 holds disp_hsync)

# The top's functional SDC with the sign-off helper sourced again
test-handoff-sdc:
	@mkdir -p $(HANDOFF_TEST)
	@test -f $(HANDOFF)/pen_processor/pen_processor_func.sdc || { echo "FAIL run make handoff first"; exit 1; }
	{ cat $(HANDOFF)/pen_processor/pen_processor_func.sdc; grep -m1 '^source ' constraints/pen_processor_func.sdc; } \
	  > $(HANDOFF_TEST)/sourced.sdc
	@$(call handoff_expect_failure,$(PYTHON) flow/scripts/handoff_sdc_check.py --source constraints/pen_processor_func.sdc \
	  --written $(HANDOFF_TEST)/sourced.sdc,$(HANDOFF_TEST)/sdc,the SDC that sources a file,is source)

# The top's abstract without its power pin
test-handoff-lef:
	@mkdir -p $(HANDOFF_TEST)
	@test -f $(HANDOFF)/pen_processor/pen_processor.lef || { echo "FAIL run make handoff first"; exit 1; }
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF)/pen_processor/pen_processor.lef > $(HANDOFF_TEST)/no_power.lef
	@$(call handoff_expect_failure,$(HANDOFF_OPENROAD_PYTHON) flow/scripts/handoff_abstract_check.py \
	  --lef $(HANDOFF_TEST)/no_power.lef --odb $(call handoff_odb,pen_processor) --supply-layers $(HANDOFF_SUPPLY_LAYERS),\
	  $(HANDOFF_TEST)/lef,the abstract without VDD,no pin with USE POWER)

# A build folder without the partition's sign-off extraction
test-handoff-inputs:
	@mkdir -p $(HANDOFF_TEST)
	@$(call handoff_expect_failure,$(MAKE) --no-print-directory handoff-channel_group HANDOFF_SIGNOFF=$(HANDOFF_TEST)/no_signoff \
	  HANDOFF=$(HANDOFF_TEST)/no_handoff,$(HANDOFF_TEST)/inputs,the hand-off without sign-off's files,missing input)

test-handoff: test-partition-abstract test-pin-table test-handoff-sdc test-handoff-lef test-handoff-inputs

# Hand-off timing
# Each level timed from its hand-off set alone, as a chip team would read it:
# the physical netlist, the SPEF of each corner and the SDC of each mode, with
# the kit's Liberty and, for the top, the partition's hand-off views. It fails
# where a level does not link, where a driver with a load lacks parasitics, or
# where setup or hold slack is negative. The kit's Liberty is the newer
# revision, so the slacks differ from sign-off's, which reads the platform's
# copy.
.PHONY: handoff-timing test-handoff-timing
HANDOFF_TIMING := $(HANDOFF)/timing
handoff_timing_libs = $(filter-out $(BUILD)/channel_group/channel_group_$(2).lib,$(call handoff_libs_$(1),$(2))) \
  $(if $(filter pen_processor,$(1)),$(HANDOFF)/channel_group/channel_group_$(2).lib)

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
handoff_timing_run = env LIBS="$(call handoff_timing_libs,$(1),$(3))" NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v TOP=$(1) \
  SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(4) LABEL="$(1) $(2) $(3)" SUPPLIES="VDD VSS" \
  timeout 1200 sta -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_timing.tcl > $(5) 2>&1; rc=$$?; \
  grep -v "Warning 201" $(5) | grep "worst setup\|^FAIL\|no parasitics"; \
  test $$rc -eq 0 && grep -qx "PASS $(1) $(2) $(3)" $(5)

handoff-timing:
	@test -f $(HANDOFF)/pen_processor/pen_processor_func.sdc || { echo "FAIL run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	@status=0; $(foreach level,channel_group pen_processor,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	  { $(call handoff_timing_run,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner).log); } \
	  || { echo "FAIL $(level) $(mode) $(corner), log in $(HANDOFF_TIMING)/$(level)_$(mode)_$(corner).log"; status=1; };))) \
	exit $$status

# The top's functional SDC with the core clock's period halved
test-handoff-timing:
	@mkdir -p $(HANDOFF_TEST)
	@test -f $(HANDOFF)/pen_processor/pen_processor_func.sdc || { echo "FAIL run make handoff first"; exit 1; }
	sed 's/^create_clock -name clk -period 7.2700 /create_clock -name clk -period 3.6350 /' \
	  $(HANDOFF)/pen_processor/pen_processor_func.sdc > $(HANDOFF_TEST)/half_period.sdc
	@grep -q "period 3.6350" $(HANDOFF_TEST)/half_period.sdc || { echo "FAIL the period was not halved"; exit 1; }
	@$(call handoff_expect_failure,{ $(call handoff_timing_run,pen_processor,func,slow,$(HANDOFF_TEST)/half_period.sdc,$(HANDOFF_TEST)/timing.log); },\
	  $(HANDOFF_TEST)/timing,the top's hand-off timed at half the core period,negative slack)

test-handoff: test-handoff-timing
