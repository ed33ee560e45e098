POWER_SOURCES := signoff/lubeck_ibc_power_$(VARIANT).toml
POWER_SOURCES_BAD := $(BUILD)/power_sources_bad

# ir feed points on the TopMetal1 straps of the routed design
.PHONY: power-sources power-sources-bad
power-sources: final
	openroad -python -no_splash -exit scripts/power_sources.py $(RESULTS)/6_final.odb $(POWER_SOURCES)

# The routed design without the TopMetal1 straps of VSS must be refused for
# exactly that reason, not for a missing file or a crash.
power-sources-bad: final
	@rm -rf $(POWER_SOURCES_BAD) && mkdir -p $(POWER_SOURCES_BAD)
	openroad -python -no_splash -exit tests/cases/power_sources_bad/remove_straps.py \
		$(RESULTS)/6_final.odb $(POWER_SOURCES_BAD)/6_final.odb
	@if openroad -python -no_splash -exit scripts/power_sources.py $(POWER_SOURCES_BAD)/6_final.odb \
		$(POWER_SOURCES_BAD)/power.toml > $(POWER_SOURCES_BAD)/power_sources.log 2>&1; then \
		echo "the feed point script accepted a design without VSS straps"; exit 1; \
	fi
	@if grep -qx "power_sources: VSS has no TopMetal1 strap" $(POWER_SOURCES_BAD)/power_sources.log; then \
		echo "the feed point script rejected a design without VSS straps, as it must"; \
	else \
		cat $(POWER_SOURCES_BAD)/power_sources.log; \
		echo "the feed point script failed without naming the missing VSS straps"; exit 1; \
	fi
