# AXI clock window, measured flat

.PHONY: clock-window test-clock-window

CLOCK_WINDOW := $(CHECKS)/clock_window

# The divider's promise at the ports, as the functional SDC models it
CLOCK_WINDOW_REQUIRED := 0.0 0.6

define clock_window_run
$(CLOCK_WINDOW)/$(3)_$(2)_$(1).tsv: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(call flat_top_spef,$(1)) $(call flat_partition_spef,$(1)) \
  $(call flat_libs_$(3),$(1)) $(FLAT_SDC_$(2)) flow/scripts/clock_window.tcl FORCE
	@mkdir -p $(CLOCK_WINDOW)
	@rm -f $$@
	@echo "clock window, $(3) Liberty, $(2) mode, $(1)"
	@env LIBS="$(call flat_libs_$(3),$(1))" TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  TOP_SPEF=$(call flat_top_spef,$(1)) PARTITION_SPEF=$(call flat_partition_spef,$(1)) SDC=$(FLAT_SDC_$(2)) OUT=$$@.new \
	  timeout 3600 sta -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/clock_window.tcl > $(CLOCK_WINDOW)/$(3)_$(2)_$(1).log 2>&1; \
	  echo "exit $$$$?" >> $(CLOCK_WINDOW)/$(3)_$(2)_$(1).log
	@grep "edge\|tolerated\|FAIL" $(CLOCK_WINDOW)/$(3)_$(2)_$(1).log || true
	@$(PYTHON) flow/scripts/run_verdict.py --expect PASS $(CLOCK_WINDOW)/$(3)_$(2)_$(1).log
	@mv $$@.new $$@
endef
$(foreach revision,$(FLAT_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(eval $(call clock_window_run,$(corner),$(mode),$(revision))))))

CLOCK_WINDOW_RUNS := $(foreach revision,$(FLAT_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(revision):$(mode):$(corner))))
clock_window_args = --required $(1) $(foreach run,$(CLOCK_WINDOW_RUNS),--run $(run)=$(2)/$(subst :,_,$(run)).tsv)

# make -k keeps the other runs going when one fails, and the table then
# names the missing run.
clock-window:
	@-$(MAKE) --no-print-directory -k $(foreach run,$(CLOCK_WINDOW_RUNS),$(CLOCK_WINDOW)/$(subst :,_,$(run)).tsv)
	$(PYTHON) flow/scripts/clock_window.py $(call clock_window_args,$(CLOCK_WINDOW_REQUIRED),$(CLOCK_WINDOW)) \
	  --source "$(FLAT_TOP_NETLIST) with $(FLAT_PARTITION_NETLIST)" --out $(CLOCK_WINDOW)/window.tsv

# A required window of -0.3 to 0.9 ns, which no run tolerates, and a table
# with one run missing
test-checks: test-clock-window
test-clock-window: $(foreach run,$(CLOCK_WINDOW_RUNS),$(CLOCK_WINDOW)/$(subst :,_,$(run)).tsv)
	@mkdir -p $(CLOCK_WINDOW)/test
	@$(call expect_failure,$(PYTHON) flow/scripts/clock_window.py $(call clock_window_args,-0.3 0.9,$(CLOCK_WINDOW)) \
	  --out $(CLOCK_WINDOW)/test/window.tsv,$(CLOCK_WINDOW)/test/wide,the required window of -0.3 to 0.9 ns,does not hold)
	@rm -f $(CLOCK_WINDOW)/test/missing.tsv
	@$(call expect_failure,$(PYTHON) flow/scripts/clock_window.py $(call clock_window_args,$(CLOCK_WINDOW_REQUIRED),$(CLOCK_WINDOW)) \
	  --run platform:func:typ_1p20V_25C=$(CLOCK_WINDOW)/test/missing.tsv --out $(CLOCK_WINDOW)/test/window.tsv,$(CLOCK_WINDOW)/test/missing,the table with a run missing,no result)

# Clock tables of the integration notes
# The run's name goes into the notes with every figure, so it has no default.
.PHONY: notes-clocks
NOTES_LIBERTY ?= $(HANDOFF)/pen_processor/pen_processor_CORNER.lib
notes-clocks:
	@test -n "$(NOTES_RUN)" || { echo "FAIL name the build's run, as in NOTES_RUN=\"run 016\""; exit 1; }
	$(PYTHON) flow/scripts/notes_clocks.py --run "$(NOTES_RUN)" --report $(SIGNOFF_OUT)/pen_processor/report.json \
	  --timing $(SIGNOFF_OUT)/pen_processor/timing/func --handoff-sdc $(HANDOFF)/pen_processor/pen_processor_func.sdc \
	  --window $(CLOCK_WINDOW)/window.tsv --liberty $(NOTES_LIBERTY) --liberty-run "$(or $(NOTES_LIBERTY_RUN),$(NOTES_RUN))" \
	  --rst doc/integration.rst


# A view whose clk pin has a max clock tree path of its own
test-checks: test-notes-clocks
.PHONY: test-notes-clocks
test-notes-clocks:
	@mkdir -p $(CLOCK_WINDOW)/test
	@for corner in slow typ fast; do \
	  awk '/pin\("clk"\)/ { clock = 1 } clock && /max_clock_tree_path/ { tree = 1 } \
	    tree && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"9.99999\")"); tree = 0; clock = 0 } { print }' \
	    $(subst CORNER,$$corner,$(NOTES_LIBERTY)) > $(CLOCK_WINDOW)/test/view_$$corner.lib || exit 1; \
	done
	@cp doc/integration.rst $(CLOCK_WINDOW)/test/integration.rst
	@$(call expect_failure,$(PYTHON) flow/scripts/notes_clocks.py --run test --report $(SIGNOFF_OUT)/pen_processor/report.json \
	  --timing $(SIGNOFF_OUT)/pen_processor/timing/func --handoff-sdc $(HANDOFF)/pen_processor/pen_processor_func.sdc \
	  --window $(CLOCK_WINDOW)/window.tsv --liberty $(CLOCK_WINDOW)/test/view_CORNER.lib --liberty-run test \
	  --rst $(CLOCK_WINDOW)/test/integration.rst,$(CLOCK_WINDOW)/test/notes,the view with a second clk tree path,not one balance point)
