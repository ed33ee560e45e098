# clock tree targets on the database after clock tree synthesis, or on a
# later one (CLOCK_ODB=5_route.odb) once its own target has built it
CLOCK_ODB ?= 4_cts.odb
CLOCK_BAD := $(BUILD)/clock_tree_bad

.PHONY: check-clock check-clock-bad
check-clock: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_clock_tree.tcl CHECK_ODB=$(CLOCK_ODB) RUN_LOG_NAME_STEM=check_clock

# A copy with three delay cells before one SRAM clock pin and twelve more
# registers on the largest leaf net must fail, and name both faults.
check-clock-bad: cts
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	BAD_ODB=$(CLOCK_BAD)/4_cts.odb BAD_REASONS=$(CLOCK_BAD)/reasons \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_tree_bad/damage.tcl CHECK_ODB=4_cts.odb \
		RUN_LOG_NAME_STEM=clock_tree_bad > $(CLOCK_BAD)/damage.log 2>&1
	@if [ ! -s $(CLOCK_BAD)/reasons ]; then \
		echo "the damage script named no fault, so the bad case is void"; exit 1; \
	fi
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_clock_tree.tcl CHECK_ODB=$(CLOCK_BAD)/4_cts.odb \
		RUN_LOG_NAME_STEM=check_clock_bad > $(CLOCK_BAD)/check.log 2>&1; then \
		echo "the clock tree check passed a damaged tree"; exit 1; \
	fi
	@verdict=$$(grep '^CLOCK TREE FAIL: ' $(CLOCK_BAD)/check.log); \
	while read -r reason; do \
		case "$$verdict" in *"$$reason"*) ;; *) echo "the clock tree check missed '$$reason'"; exit 1 ;; esac; \
	done < $(CLOCK_BAD)/reasons; \
	echo "the clock tree check rejected the damaged tree for the expected reasons"
