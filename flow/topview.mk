# The top's hand-off Liberty against flat timing
# The worst setup and hold slack at every data port of the top, once flat on
# the platform's Liberty that sign-off reads, with sign-off's parasitics of
# both levels, and once from the hand-off view of the top in a wrapper, under
# the same budgets, at the slow and fast corners. The check fails where a
# port reads more than 10 ps more slack in the view than flat.
#
# Budgets count from the register that the top on its partition views picks
# (at_mean_arrival), since flat the mean would also count the partitions'
# registers. The view has no registers, so its budgets are moved by the flat
# clock arrival at that register.

.PHONY: topview-correlation test-topview-correlation
TOPVIEW := $(CHECKS)/topview_correlation
TOPVIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TOPVIEW_LIB_DIR ?= $(HANDOFF)/pen_processor
topview_lib = $(TOPVIEW_LIB_DIR)/pen_processor_$(VIEW_CORNER_$(1)).lib
TOPVIEW_SDC := $(FLAT_SDC_func)

# The hand-off view is written on the kit's Liberty. TOPVIEW_REVISION=kit
# times the flat side on it too, which parts the revision from the view.
TOPVIEW_REVISION ?= platform

# $(1) corner, $(2) mode, $(3) libraries, $(4) further settings
topview_run = env MODE=$(2) LIBS="$(3)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(1)) \
  SDC=$(TOPVIEW_SDC) REFERENCE_FILE=$(TOPVIEW)/reference_$(1).txt ARRIVAL_FILE=$(TOPVIEW)/arrival_$(1).txt $(4) \
  timeout 3600 sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/topview_slacks.tcl > $(TOPVIEW)/$(2)_$(1).log 2>&1; \
  rc=$$$$?; grep "^FAIL" $(TOPVIEW)/$(2)_$(1).log; test $$$$rc -eq 0 && ! grep -q "^FAIL" $(TOPVIEW)/$(2)_$(1).log \
  || { tail -3 $(TOPVIEW)/$(2)_$(1).log; exit 1; }

define topview_corner
$(TOPVIEW)/reference_$(1).txt: $(FLAT_TOP_NETLIST) $(call flat_top_spef,$(1)) $(call flat_libs_platform,$(1)) \
  $(CG_ABSTRACT_DIR)/channel_group_$(VIEW_CORNER_$(1)).lib $(TOPVIEW_SDC) flow/scripts/topview_slacks.tcl
	@mkdir -p $(TOPVIEW)
	@echo "budget registers of the top on its partition views, $(1)"
	@$(call topview_run,$(1),reference,$(call flat_libs_platform,$(1)) $(CG_ABSTRACT_DIR)/channel_group_$(VIEW_CORNER_$(1)).lib,OUT=$(TOPVIEW)/reference_$(1))

$(TOPVIEW)/flat_$(1).tsv: $(TOPVIEW)/reference_$(1).txt $(FLAT_PARTITION_NETLIST) $(call flat_partition_spef,$(1)) \
  $(call flat_libs_$(TOPVIEW_REVISION),$(1))
	@echo "port slacks flat, $(TOPVIEW_REVISION) Liberty, $(1)"
	@$(call topview_run,$(1),flat,$(call flat_libs_$(TOPVIEW_REVISION),$(1)),PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  PARTITION_SPEF=$(call flat_partition_spef,$(1)) OUT=$$@.new)
	@mv $$@.new $$@

$(TOPVIEW)/wrapper_$(1).v: $(call topview_lib,$(1)) flow/scripts/topview_wrapper.py
	@mkdir -p $(TOPVIEW)
	$(PYTHON) flow/scripts/topview_wrapper.py --lib $$< --cell pen_processor --module pen_processor_wrapper --out $$@

$(TOPVIEW)/view_$(1).tsv: $(TOPVIEW)/flat_$(1).tsv $(TOPVIEW)/wrapper_$(1).v $(call topview_lib,$(1))
	@echo "port slacks on the hand-off view, $(1)"
	@$(call topview_run,$(1),view,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(call topview_lib,$(1)),\
	  WRAPPER=$(TOPVIEW)/wrapper_$(1).v OUT=$$@.new)
	@mv $$@.new $$@
endef
$(foreach corner,$(TOPVIEW_CORNERS),$(eval $(call topview_corner,$(corner))))

# The wrappers come first, so that a build without the hand-off views stops
# before the flat sessions.
topview-correlation: $(foreach corner,$(TOPVIEW_CORNERS),$(TOPVIEW)/wrapper_$(corner).v) \
  $(foreach corner,$(TOPVIEW_CORNERS),$(TOPVIEW)/flat_$(corner).tsv $(TOPVIEW)/view_$(corner).tsv)
	$(PYTHON) flow/scripts/topview_correlation.py --supplies VDD VSS $(foreach corner,$(TOPVIEW_CORNERS),--corner $(corner) \
	  $(TOPVIEW)/flat_$(corner).tsv $(TOPVIEW)/view_$(corner).tsv) | tee $(TOPVIEW)/summary.md

# A view table whose rpt_ready reads 50 ps more setup slack than flat
test-checks: test-topview-correlation
test-topview-correlation:
	@mkdir -p $(TOPVIEW)/test
	@printf 'port\tdirection\tsetup\tsetup_clock\thold\thold_clock\nrpt_ready\tinput\t1.2000\tclk\t0.3000\tclk\nrpt_valid\toutput\t2.0000\tclk\t0.4000\tclk\n' \
	  > $(TOPVIEW)/test/flat.tsv
	@printf 'port\tdirection\tsetup\tsetup_clock\thold\thold_clock\nrpt_ready\tinput\t1.2500\tclk\t0.3000\tclk\nrpt_valid\toutput\t2.0000\tclk\t0.3900\tclk\n' \
	  > $(TOPVIEW)/test/view.tsv
	@$(call expect_failure,$(PYTHON) flow/scripts/topview_correlation.py --corner test $(TOPVIEW)/test/flat.tsv \
	  $(TOPVIEW)/test/view.tsv,$(TOPVIEW)/test/run,the view table with 50 ps more slack at rpt_ready,1 port checks read more than 10 ps)
