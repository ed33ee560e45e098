VIEWS := $(BUILD)/views
VIEWS_BAD := $(BUILD)/views_bad
STA := $(shell command -v sta)

# every view named must exist and hold something
check_views = @for view in $(1); do \
	if [ ! -s $(VIEWS)/$$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
done

# hand-off views of the routed design
.PHONY: views views-layout views-slow views-typ views-fast views-func views-shift views-check views-check-bad
views: views-check

views-layout: final
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/lubeck_ibc.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl VIEWS_DIR=$(VIEWS) RUN_LOG_NAME_STEM=views
	$(call check_views,lubeck_ibc.gds lubeck_ibc.lef lubeck_ibc.v lubeck_ibc_slow.spef lubeck_ibc_typ.spef lubeck_ibc_fast.spef)

# Each corner is written in a session of its own.
views-slow views-typ views-fast: views-%: views-layout
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_timing_view.tcl VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		RUN_LOG_NAME_STEM=views_$*
	$(call check_views,lubeck_ibc_$*.lib)

views-func views-shift: views-%: views-layout
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_constraint_view.tcl VIEWS_DIR=$(VIEWS) VIEW_MODE=$* \
		RUN_LOG_NAME_STEM=views_$*
	$(call check_views,lubeck_ibc_$*.sdc)

# Each SDC is read in a fresh sta session that has only the kit's Liberty
# and the hand-off netlist, and must give no warning.
views-check: views-slow views-typ views-fast views-func views-shift
	openroad -python -no_splash -exit scripts/check_views.py $(RESULTS)/6_final.odb $(VIEWS)
	VIEWS_DIR=$(VIEWS) $(STA) -no_splash -exit scripts/read_timing_views.tcl > $(BUILD)/logs/views_check_lib.out 2>&1 || \
		{ cat $(BUILD)/logs/views_check_lib.out; exit 1; }
	@if grep -E '^(Warning|Error)' $(BUILD)/logs/views_check_lib.out; then \
		echo "views: a timing model does not read cleanly"; exit 1; \
	fi
	@grep '^views:' $(BUILD)/logs/views_check_lib.out
	@for mode in func shift; do \
		$(ORFS) run OPENROAD_EXE=$(STA) RUN_SCRIPT=$(CURDIR)/scripts/check_sdc_view.tcl VIEWS_DIR=$(VIEWS) \
			VIEW_MODE=$$mode RUN_LOG_NAME_STEM=views_check_$$mode > $(BUILD)/logs/views_check_$$mode.out 2>&1 || \
			{ cat $(BUILD)/logs/views_check_$$mode.out; exit 1; }; \
		if sed -n '/^views: reading/,$$p' $(BUILD)/logs/views_check_$$mode.out | grep -E '^(Warning|Error)'; then \
			echo "views: lubeck_ibc_$$mode.sdc does not read cleanly on its own"; exit 1; \
		fi; \
		grep '^views:' $(BUILD)/logs/views_check_$$mode.out; \
	done

# An abstract without the port ilf_valid must fail the view check, and the
# project's own functional SDC, which sources the sign-off helper, must fail
# the standalone read.
views-check-bad: views-check
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(VIEWS)/lubeck_ibc.v $(VIEWS)/lubeck_ibc_*.lib $(VIEWS_BAD)/
	sed '/^  PIN ilf_valid$$/,/^  END ilf_valid$$/d' $(VIEWS)/lubeck_ibc.lef > $(VIEWS_BAD)/lubeck_ibc.lef
	cp flow/lubeck_ibc_func.sdc $(VIEWS_BAD)/lubeck_ibc_func.sdc
	@if cmp -s $(VIEWS)/lubeck_ibc.lef $(VIEWS_BAD)/lubeck_ibc.lef; then \
		echo "no pin was removed, so the bad case is void"; exit 1; \
	fi
	@if openroad -python -no_splash -exit scripts/check_views.py $(RESULTS)/6_final.odb $(VIEWS_BAD) \
		> $(VIEWS_BAD)/check_views.log 2>&1; then \
		echo "the view check passed an abstract without ilf_valid"; exit 1; \
	fi
	@if grep -q '^FAIL lef pins: .*missing ilf_valid' $(VIEWS_BAD)/check_views.log; then \
		echo "the view check rejected the abstract without ilf_valid, as it must"; \
	else \
		cat $(VIEWS_BAD)/check_views.log; echo "the view check failed without naming ilf_valid"; exit 1; \
	fi
	@if $(ORFS) run OPENROAD_EXE=$(STA) RUN_SCRIPT=$(CURDIR)/scripts/check_sdc_view.tcl VIEWS_DIR=$(VIEWS_BAD) \
		VIEW_MODE=func RUN_LOG_NAME_STEM=views_check_bad > $(VIEWS_BAD)/check_sdc.log 2>&1; then \
		echo "the SDC check passed an SDC that sources another file"; exit 1; \
	fi
	@if grep -q 'reads another file: source' $(VIEWS_BAD)/check_sdc.log; then \
		echo "the SDC check rejected the project SDC, which sources another file, as it must"; \
	else \
		cat $(VIEWS_BAD)/check_sdc.log; echo "the SDC check failed without naming the source command"; exit 1; \
	fi
