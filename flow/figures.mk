# Run figures and the documents' tables
# run-figures reads a whole build (both levels' sign-off, the own checks and the
# hand-off views) and writes runs/figures/runNNN.json, which is committed.
# doc-tables then writes every table between generated-table markers in the
# README and the integration notes from those files: the README's status table
# from PREVIOUS_RUN (016 unless given) and RELEASE_RUN, the notes' tables from
# RELEASE_RUN.
.PHONY: run-figures doc-tables check-doc-tables test-doc-tables test-run-figures
FIGURES := runs/figures

run-figures:
	@test -n "$(RUN)" -a -n "$(RELEASE)" || { echo "error: make run-figures needs RUN=NNN and RELEASE=X.Y"; exit 1; }
	$(PYTHON) flow/scripts/run_figures.py --build $(BUILD) --run $(RUN) --release $(RELEASE) \
	  --antenna-rules $(ANTENNA_RULES) --out $(FIGURES)/run$(RUN).json

doc-tables:
	@test -n "$(RELEASE_RUN)" || { echo "error: make doc-tables needs RELEASE_RUN=NNN"; exit 1; }
	$(PYTHON) flow/scripts/doc_tables.py --release-run $(RELEASE_RUN) $(if $(PREVIOUS_RUN),--previous-run $(PREVIOUS_RUN))

# Without RELEASE_RUN each table is rendered from the files that its marker names
check-doc-tables:
	$(PYTHON) flow/scripts/doc_tables.py --check $(if $(RELEASE_RUN),--release-run $(RELEASE_RUN))

# A README whose status table was edited by hand
test-checks: test-doc-tables
DOC_TABLES_TEST := $(CHECKS)/doc_tables_test
test-doc-tables: flow/scripts/doc_tables.py README.md
	@mkdir -p $(DOC_TABLES_TEST)
	sed '/^| core clock, slow corner/s/partition [-+]/partition -9/' README.md > $(DOC_TABLES_TEST)/README.md
	@$(call expect_failure,$(PYTHON) flow/scripts/doc_tables.py --check --root $(DOC_TABLES_TEST) README.md,$(DOC_TABLES_TEST)/run,the README with a hand-edited status table,differs from what)

# The top's sign-off report without its ir check
# The build is the real one through links, but for that report.
test-checks: test-run-figures
RUN_FIGURES_TEST := $(CHECKS)/run_figures_test
test-run-figures: flow/scripts/run_figures.py
	@rm -rf $(RUN_FIGURES_TEST) && mkdir -p $(RUN_FIGURES_TEST)/build/signoff/pen_processor
	@for entry in $(abspath $(BUILD))/*; do \
	  [ "$${entry##*/}" = signoff ] || ln -s $$entry $(RUN_FIGURES_TEST)/build/; done
	@ln -s $(abspath $(BUILD))/signoff/channel_group $(RUN_FIGURES_TEST)/build/signoff/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/pen_processor/report.json $(RUN_FIGURES_TEST)/build/signoff/pen_processor/report.json
	@$(call expect_failure,$(PYTHON) flow/scripts/run_figures.py --build $(RUN_FIGURES_TEST)/build --run 999 --release 0.0 \
	  --antenna-rules $(ANTENNA_RULES) --out $(RUN_FIGURES_TEST)/run999.json,$(RUN_FIGURES_TEST)/run,the top's report without its ir check,no ir check)
	@test ! -e $(RUN_FIGURES_TEST)/run999.json || { echo "FAIL run_figures.py wrote a figures file all the same"; exit 1; }
