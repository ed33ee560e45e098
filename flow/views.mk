VIEWS := $(BUILD)/views

# every view named must exist and hold something
check_views = @for view in $(1); do \
	if [ ! -s $(VIEWS)/$$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
done

# hand-off views of the routed design
.PHONY: views views-layout views-slow views-typ views-fast
views: views-layout views-slow views-typ views-fast

views-layout: final
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/lubeck_ibc.gds
	cp flow/lubeck_ibc_func.sdc flow/lubeck_ibc_shift.sdc $(VIEWS)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl VIEWS_DIR=$(VIEWS) RUN_LOG_NAME_STEM=views
	$(call check_views,lubeck_ibc.gds lubeck_ibc_func.sdc lubeck_ibc_shift.sdc lubeck_ibc.lef lubeck_ibc.v lubeck_ibc.spef)

# Each corner is written in a session of its own.
views-slow views-typ views-fast: views-%: views-layout
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_timing_view.tcl VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		RUN_LOG_NAME_STEM=views_$*
	$(call check_views,lubeck_ibc_$*.lib)
