VARIANT ?= base
RES_FIFO_DEPTH ?= 8

# The placer, the tree builder and the routers give results that depend on
# the thread count, so every stage runs at eight threads, whatever the
# command line says, and a clean checkout rebuilds the signed-off database.
override NUM_CORES := 8

BUILD := $(CURDIR)/build/$(VARIANT)
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL))

# a variant other than the base reads its own settings, which include the base's
DESIGN_CONFIG := $(CURDIR)/flow/$(if $(filter base,$(VARIANT)),config.mk,config_$(VARIANT).mk)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) FLOW_VARIANT=$(VARIANT) WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) RES_FIFO_DEPTH=$(RES_FIFO_DEPTH) VERILOG_FILES="$(VERILOG_FILES)"

# stage inputs
SYNTH_INPUTS := $(VERILOG_FILES) design.json flow/lubeck_ibc_func.sdc flow/lubeck_ibc_flow.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/floorplan.tcl flow/zones.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/passthru_regions.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := $(STAMPS)/floorplan flow/scan_stitch.tcl flow/detail_place.tcl
CTS_INPUTS := $(STAMPS)/place flow/post_cts.tcl
ROUTE_INPUTS := $(STAMPS)/cts flow/global_route.tcl flow/macro_diodes.tcl
ECO_INPUTS := $(STAMPS)/route flow/eco.tcl flow/macro_diodes.tcl flow/eco_parasitics.tcl flow/extract.tcl flow/cut_resistance.tcl flow/fastroute.tcl flow/global_route.tcl
ECO_FINISH_INPUTS := $(STAMPS)/eco flow/eco_finish.tcl flow/eco_parasitics.tcl flow/cut_resistance.tcl
ECO_FIX_INPUTS := $(STAMPS)/eco_finish flow/eco_fix.tcl flow/macro_diodes.tcl flow/eco_fix_clock.tcl flow/eco_fix_repair.tcl flow/eco_parasitics.tcl flow/extract.tcl flow/cut_resistance.tcl flow/fastroute.tcl flow/global_route.tcl
ECO_FIX_FINISH_INPUTS := $(STAMPS)/eco_fix flow/eco_finish.tcl flow/eco_parasitics.tcl flow/cut_resistance.tcl
ROUTE_CHECK_INPUTS := $(STAMPS)/eco_fix_finish flow/route_check.tcl flow/fastroute.tcl flow/global_route.tcl
FINAL_INPUTS := $(STAMPS)/route_check

# The reduced outline cuts the north strip off the base floorplan, with its
# settings over the base's.
ifeq ($(VARIANT),reduced)
FLOORPLAN_INPUTS += flow/reduced_outline.tcl
PLACE_INPUTS += $(CURDIR)/build/base/stamps/place scripts/scan_order.py scripts/check_floorplan.py
CTS_INPUTS += flow/reduced_pre_cts.tcl flow/reduced_post_cts.tcl
ROUTE_INPUTS += flow/reduced_global_route.tcl
endif
# The base outline's global route takes the lighter layer adjustments of its
# own script (flow/base_global_route.tcl). It is named here, and not in the
# routing section of flow/config.mk, which the reduced outline reads too.
ifeq ($(VARIANT),base)
ROUTE_INPUTS += flow/base_global_route.tcl
BASE_ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/base_global_route.tcl
endif
CONFIG_FILES := flow/config.mk $(if $(filter base,$(VARIANT)),,flow/config_$(VARIANT).mk)

# Each stage hashes only its own part of the settings, so that a placement
# setting does not send the design back through synthesis.
SECTION := ^\# (sources|macros and corners|synthesis|floorplan|placement|clock tree|routing|finishing)$$
SETTINGS = awk 'FNR == 1 { on = 0 } /$(SECTION)/ { on = ($$0 == "\# $(1)") } on' $(CONFIG_FILES)
SYNTH_SETTINGS := awk '/^\# floorplan/ { exit } 1' flow/config.mk

# A stage runs again only when the hash of its inputs differs from the one
# stored by its last successful run. The hash covers file contents and the
# settings given on the command line, never dates. A fifth argument replaces
# the flow's targets by a command of its own.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); $(4); echo "$(VARIANT) $(RES_FIFO_DEPTH) $(VERILOG_FILES)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(if $(5),$(5),$(ORFS) $(3)) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place cts route eco eco_finish eco_fix eco_fix_finish route_check final
all: final

ifeq ($(VARIANT),base)
synth:
	$(call stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(SYNTH_SETTINGS))
else
# Another outline places the base's netlist. Its synthesis stage brings the
# base's synthesis up to date and copies the result, and its hash covers the
# base's, so both outlines always start from one netlist.
BASE_RESULTS := $(CURDIR)/build/base/results
SYNTH_COPY := mkdir -p $(RESULTS) && cp $(addprefix $(BASE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt) $(RESULTS)/

synth:
	@$(MAKE) --no-print-directory VARIANT=base synth
	$(call stage,synth,$(CURDIR)/build/base/stamps/synth,,$(SYNTH_SETTINGS),$(SYNTH_COPY))
endif

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,$(call SETTINGS,floorplan))

place: floorplan $(if $(filter base,$(VARIANT)),,scan-order)
	$(call stage,place,$(PLACE_INPUTS),do-place,$(call SETTINGS,placement))

# Another outline stitches its scan chains in the order of the base's
# placement, which scripts/scan_order.py writes for it.
.PHONY: scan-order
scan-order:
	@$(MAKE) --no-print-directory VARIANT=base place
	@mkdir -p $(RESULTS)
	openroad -python -no_splash -exit scripts/scan_order.py $(CURDIR)/build/base/results/3_place.odb $(RESULTS)/base_scan_order.txt

cts: place
	$(call stage,cts,$(CTS_INPUTS),do-cts,$(call SETTINGS,clock tree))

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(BASE_ROUTE_SETTINGS) do-route,$(call SETTINGS,routing))

# The ECO step repairs the routed design against its extracted wires at the
# three corners of sign-off and writes 5_4_eco_routed.odb.
eco: route
	$(call stage,eco,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS="slow typ fast",$(call SETTINGS,routing))

# Antenna repair and fill run on the ECO's routed database in a session of
# their own, which writes 5_5_eco_finish.odb.
eco_finish: eco
	$(call stage,eco_finish,$(ECO_FINISH_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_5_eco_finish ECO_FINISH_SOURCE=5_4_eco_routed ECO_FINISH_RESULT=5_5_eco_finish CORNERS="slow typ fast",$(call SETTINGS,finishing))

# The last misses of the finished layout are fixed where they lie, and only
# the nets that change are routed again; antenna repair and fill then run
# once more and write 5_8_eco_fix_finish.odb. The fix runs in five passes. Two clock passes take late port
# registers' tree buffers out and move late clock gate entries and SRAM clock
# buffers up the tree, by hand and in sessions of their own; the second reads
# the first one's routed layout, extracted, and keeps it where nothing is
# left to fix. The first repair pass then mends slew, capacitance and hold on
# that layout, extracted; the second and third each read the one before's
# routed layout, extracted, and repair it only where it still misses.
ECO_FIX_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl CORNERS="slow typ fast"
ECO_FIX_PASSES := $(ECO_FIX_RUN) RUN_LOG_NAME_STEM=5_6_eco_fix_clock_first ECO_FIX_PASS=clock \
	ECO_FIX_SOURCE=5_5_eco_finish ECO_FIX_RESULT=5_6_eco_fix_clock_first && \
	$(ECO_FIX_RUN) RUN_LOG_NAME_STEM=5_6_eco_fix_clock ECO_FIX_PASS=clock_second \
	ECO_FIX_SOURCE=5_6_eco_fix_clock_first ECO_FIX_RESULT=5_6_eco_fix_clock && \
	$(ECO_FIX_RUN) RUN_LOG_NAME_STEM=5_6_eco_fix ECO_FIX_PASS=first \
	ECO_FIX_SOURCE=5_6_eco_fix_clock ECO_FIX_RESULT=5_6_eco_fix_first && \
	$(ECO_FIX_RUN) RUN_LOG_NAME_STEM=5_6_eco_fix_second ECO_FIX_PASS=second \
	ECO_FIX_SOURCE=5_6_eco_fix_first ECO_FIX_RESULT=5_6_eco_fix_second && \
	$(ECO_FIX_RUN) RUN_LOG_NAME_STEM=5_6_eco_fix_third ECO_FIX_PASS=third \
	ECO_FIX_SOURCE=5_6_eco_fix_second ECO_FIX_RESULT=5_6_eco_fix_routed

eco_fix: eco_finish
	$(call stage,eco_fix,$(ECO_FIX_INPUTS),,$(call SETTINGS,routing),$(ECO_FIX_PASSES))

eco_fix_finish: eco_fix
	$(call stage,eco_fix_finish,$(ECO_FIX_FINISH_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_7_eco_fix_finish ECO_FINISH_SOURCE=5_6_eco_fix_routed ECO_FINISH_RESULT=5_8_eco_fix_finish CORNERS="slow typ fast",$(call SETTINGS,finishing))

# The router's own check over the whole finished layout; the nets that its
# markers name are routed again (flow/route_check.tcl). It writes 6_1_fill.odb,
# from which the final report and the GDS are made.
route_check: eco_fix_finish
	$(call stage,route_check,$(ROUTE_CHECK_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=5_8_route_check ROUTE_CHECK_SOURCE=5_8_eco_fix_finish ROUTE_CHECK_RESULT=6_1_fill,$(call SETTINGS,finishing))

final: route_check
	$(call stage,final,$(FINAL_INPUTS),do-6_final.sdc do-6_report do-gds,$(call SETTINGS,finishing))

# placed timing at both corners, read afresh from the committed SDC
.PHONY: place-timing
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=place_timing

# global routing of the placed design, to judge floorplan changes early
PROBE_ODB ?= 3_place.odb
.PHONY: route-probe
route-probe: place
	@mkdir -p $(BUILD)/route_probe
	PROBE_ODB=$(RESULTS)/$(PROBE_ODB) PROBE_DIR=$(BUILD)/route_probe MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		openroad -threads $(NUM_CORES) -no_splash -exit flow/route_probe.tcl > $(BUILD)/route_probe/route_probe.log 2>&1
	grep -A 9 'Final congestion report' $(BUILD)/route_probe/route_probe.log

# pins of the reduced outline against the base, on the placed databases or on
# later ones (PINS_ODB=6_final.odb)
PINS_ODB ?= 3_place.odb
PINS_BASE := $(CURDIR)/build/base/results/$(PINS_ODB)
PINS_REDUCED := $(CURDIR)/build/reduced/results/$(PINS_ODB)
PINS_BAD := $(CURDIR)/build/reduced/pins_bad

.PHONY: check-pins check-pins-bad
check-pins:
	openroad -python -exit scripts/compare_pins.py $(PINS_BASE) $(PINS_REDUCED)

# The reduced database with res_valid one track higher must fail the
# comparison, on that pin alone.
check-pins-bad:
	@rm -rf $(PINS_BAD) && mkdir -p $(PINS_BAD)
	REDUCED_ODB=$(PINS_REDUCED) BAD_ODB=$(PINS_BAD)/$(PINS_ODB) \
		openroad -no_splash -exit tests/cases/pins_bad/damage.tcl > $(PINS_BAD)/damage.log
	@if openroad -python -exit scripts/compare_pins.py $(PINS_BASE) $(PINS_BAD)/$(PINS_ODB) \
		> $(PINS_BAD)/compare.log 2>&1; then \
		echo "the pin comparison passed a moved pin"; exit 1; \
	fi
	@grep '^DIFF' $(PINS_BAD)/compare.log || true
	@if [ "$$(grep -c '^DIFF' $(PINS_BAD)/compare.log)" = 1 ] && \
		grep -q '^DIFF west pin res_valid moved' $(PINS_BAD)/compare.log; then \
		echo "the pin comparison rejected the moved pin, as it must"; \
	else \
		echo "the pin comparison failed, but not on the moved pin alone"; exit 1; \
	fi

# checks
.PHONY: ci ci-model ci-signoff ci-place ci-early ci-floorplan check-floorplan-bad
ci:
	@CHECK_LOGS=$(BUILD)/ci_logs bash scripts/run_checks.sh ci-model ci-signoff "reset-xcheck reset-xcheck-bad" "far-log far-log-mutant" review-collision antenna-strict-cases "chroma-ages chroma-ages-bad" \
		--after place ci-place ci-early ci-floorplan check-floorplan-bad "scan-shift scan-shift-bad"

ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/cycle_model.py

ci-signoff:
	signoff run signoff/lubeck_ibc.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

ci-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_place

ci-early: place
	signoff run signoff/lubeck_ibc.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

ci-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb $(DESIGN_CONFIG)

# The damaged copy of the placed design must fail the floorplan check.
check-floorplan-bad: place
	@mkdir -p $(BUILD)/floorplan_bad
	PLACED_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BUILD)/floorplan_bad/3_place.odb \
		openroad -no_splash -exit tests/cases/floorplan_bad/damage.tcl > $(BUILD)/floorplan_bad/damage.log
	@if openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb \
		$(BUILD)/floorplan_bad/3_place.odb tests/cases/floorplan_bad/config.mk; then \
		echo "the floorplan check passed a damaged design"; exit 1; \
	else \
		echo "the floorplan check rejected the damaged design, as it must"; \
	fi

# The stitch of another outline must refuse an order file that lists a flop
# twice (FLW-0912) or leaves flops out (FLW-0913).
.PHONY: scan-order-bad
scan-order-bad: floorplan scan-order
	@mkdir -p $(BUILD)/scan_order_bad
	@awk 'NR == 1 { $$3 = $$4 } 1' $(RESULTS)/base_scan_order.txt > $(BUILD)/scan_order_bad/twice.txt
	@sed '$$d' $(RESULTS)/base_scan_order.txt > $(BUILD)/scan_order_bad/short.txt
	@for case in twice:0912 short:0913; do \
		name=$${case%%:*}; code=$${case##*:}; \
		if STITCH_ODB=$(RESULTS)/2_floorplan.odb SCAN_ORDER_FILE=$(BUILD)/scan_order_bad/$$name.txt \
			openroad -no_splash -exit tests/cases/scan_order_bad/stitch.tcl > $(BUILD)/scan_order_bad/$$name.log 2>&1; then \
			echo "the stitch took the order file $$name.txt"; exit 1; \
		fi; \
		grep "FLW-$$code" $(BUILD)/scan_order_bad/$$name.log || \
			{ echo "the stitch failed on $$name.txt, but not with FLW-$$code"; exit 1; }; \
		echo "the stitch refused $$name.txt with FLW-$$code, as it must"; \
	done

# four-state reset check on the RTL
.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck:
	bash scripts/reset_xcheck.sh rtl $(BUILD)/reset_xcheck

# A copy of the RTL in which address_held, a self-holding flop of the register
# port, has lost its reset must fail the check.
reset-xcheck-bad:
	@rm -rf $(BUILD)/reset_xcheck_bad && mkdir -p $(BUILD)/reset_xcheck_bad/rtl
	cp rtl/*.sv $(BUILD)/reset_xcheck_bad/rtl/
	sed -i '/if (!reg_rst_n) begin/,/end else begin/{/address_held <= 1.b0;/d}' $(BUILD)/reset_xcheck_bad/rtl/ibc_regs.sv
	@if cmp -s rtl/ibc_regs.sv $(BUILD)/reset_xcheck_bad/rtl/ibc_regs.sv; then \
		echo "the reset was not removed, so the bad case is void"; exit 1; \
	fi
	@if bash scripts/reset_xcheck.sh $(BUILD)/reset_xcheck_bad/rtl $(BUILD)/reset_xcheck_bad; then \
		echo "the reset check passed RTL with a reset removed"; exit 1; \
	else \
		echo "the reset check rejected RTL with a reset removed, as it must"; \
	fi

# scan shift through every chain of the placed design
.PHONY: scan-shift scan-shift-bad
scan-shift: place
	bash scripts/scan_shift_sim.sh $(RESULTS)/3_place.odb $(BUILD)/scan_shift

# The placed netlist with the scan input of chain 3 cut must fail the check.
scan-shift-bad: scan-shift
	@rm -rf $(BUILD)/scan_shift_bad && mkdir -p $(BUILD)/scan_shift_bad
	sed -f tests/cases/scan_shift_bad/break_chain.sed $(BUILD)/scan_shift/placed.v > $(BUILD)/scan_shift_bad/placed.v
	@if cmp -s $(BUILD)/scan_shift/placed.v $(BUILD)/scan_shift_bad/placed.v; then \
		echo "no scan input was cut, so the bad case is void"; exit 1; \
	fi
	@if bash scripts/scan_shift_sim.sh $(BUILD)/scan_shift_bad/placed.v $(BUILD)/scan_shift_bad; then \
		echo "the scan shift check passed a broken chain"; exit 1; \
	else \
		echo "the scan shift check rejected a broken chain, as it must"; \
	fi

# scan shift through every chain of the final design
.PHONY: scan-shift-final
scan-shift-final: final
	bash scripts/scan_shift_sim.sh $(RESULTS)/6_final.odb $(BUILD)/scan_shift_final

# floorplan check on the routed design, whose scan paths carry the buffers and
# delay cells of the hold repair
FLOORPLAN_FINAL_BAD := $(BUILD)/floorplan_final_bad

.PHONY: check-floorplan-final check-floorplan-final-bad
check-floorplan-final: final
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(RESULTS)/6_final.odb $(DESIGN_CONFIG)

# A copy of the routed design with one scan path cut ahead of a delay cell
# must fail the floorplan check on its scan chains alone.
check-floorplan-final-bad: final
	@rm -rf $(FLOORPLAN_FINAL_BAD) && mkdir -p $(FLOORPLAN_FINAL_BAD)
	FINAL_ODB=$(RESULTS)/6_final.odb BAD_ODB=$(FLOORPLAN_FINAL_BAD)/6_final.odb \
		openroad -no_splash -exit tests/cases/floorplan_final_bad/damage.tcl > $(FLOORPLAN_FINAL_BAD)/damage.log
	@if openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb \
		$(FLOORPLAN_FINAL_BAD)/6_final.odb flow/config.mk > $(FLOORPLAN_FINAL_BAD)/check.log 2>&1; then \
		echo "the floorplan check passed a design with a cut chain"; exit 1; \
	fi
	@grep '^FAIL' $(FLOORPLAN_FINAL_BAD)/check.log || true
	@if [ "$$(grep -c '^FAIL' $(FLOORPLAN_FINAL_BAD)/check.log)" = 1 ] && \
		grep -q '^FAIL scan chains: .* does not reach scan_out' $(FLOORPLAN_FINAL_BAD)/check.log; then \
		echo "the floorplan check rejected the cut chain, as it must"; \
	else \
		echo "the floorplan check failed, but not on the cut chain alone"; exit 1; \
	fi

# Strict antenna check of the final GDS, with the metal inside the SRAM macros
# and a driver or diode counted only from the metal that joins it
# (scripts/antenna_strict.sh). Faults that it finds at the SRAM pins pass
# check_antennas and sign-off's antenna check.
ANTENNA_STRICT_CASES := $(CURDIR)/build/antenna_strict_cases

.PHONY: antenna-strict antenna-strict-cases
antenna-strict: final
	bash scripts/antenna_strict.sh $(RESULTS)/6_final.gds lubeck_ibc $(BUILD)/antenna_strict

# A gate on 100 um2 of Metal2 with no diode must fail the check, on Metal2 and
# above; the same gate with a diode joined in Metal1 must pass it, and so must
# the gate on Metal2 for a ratio of 210, reported as one that may stand.
antenna-strict-cases:
	@rm -rf $(ANTENNA_STRICT_CASES) && mkdir -p $(ANTENNA_STRICT_CASES)
	$(PYTHON_EXE) tests/cases/antenna_strict/make_case.py $(ANTENNA_STRICT_CASES)
	@if ANTENNA_THREADS=2 bash scripts/antenna_strict.sh $(ANTENNA_STRICT_CASES)/bad.gds antenna_case \
		$(ANTENNA_STRICT_CASES)/bad > $(ANTENNA_STRICT_CASES)/bad.log 2>&1; then \
		echo "the strict antenna check passed a gate with no diode"; exit 1; \
	fi
	@grep '^marker' $(ANTENNA_STRICT_CASES)/bad.log || true
	@if grep -q '^marker Ant.b_Metal2: .*ratio 1540' $(ANTENNA_STRICT_CASES)/bad.log && \
		! grep -q '^marker Ant.b_Metal1' $(ANTENNA_STRICT_CASES)/bad.log; then \
		echo "the strict antenna check rejected the gate with no diode, as it must"; \
	else \
		echo "the strict antenna check failed, but not on the Metal2 ratio"; exit 1; \
	fi
	ANTENNA_THREADS=2 bash scripts/antenna_strict.sh $(ANTENNA_STRICT_CASES)/good.gds antenna_case $(ANTENNA_STRICT_CASES)/good
	@if ! ANTENNA_THREADS=2 bash scripts/antenna_strict.sh $(ANTENNA_STRICT_CASES)/near.gds antenna_case \
		$(ANTENNA_STRICT_CASES)/near > $(ANTENNA_STRICT_CASES)/near.log 2>&1; then \
		cat $(ANTENNA_STRICT_CASES)/near.log; echo "the strict antenna check failed a ratio of 210"; exit 1; \
	fi
	@grep '^marker Ant.b_Metal2' $(ANTENNA_STRICT_CASES)/near.log
	@grep -q '^marker Ant.b_Metal2: .*ratio 210.0, may stand' $(ANTENNA_STRICT_CASES)/near.log || \
		{ echo "the strict antenna check did not report the ratio of 210 as one that may stand"; exit 1; }
	@echo "the strict antenna check passed the ratio of 210 as one that may stand, as it must"

# release: both outlines rebuilt to GDS at the pinned thread count, the whole
# sign-off of each, the project's own checks on the final databases and the
# hand-off views; the last line says whether everything passed
.PHONY: signoff
signoff:
	bash scripts/make_signoff.sh build/make_signoff

include flow/check_clock_tree.mk
include flow/power_sources.mk
include flow/views.mk

# design review cases: dependent reads, read enables, resets and the departures from the plan
REVIEW_DIR ?= $(BUILD)/review
REVIEW_TESTS := distance stall residual output far pic_stage core_reset reg_reset

.PHONY: review review-bad review-collision review-cases review-ir
review:
	bash scripts/review_bench.sh rtl $(REVIEW_DIR) $(REVIEW_TESTS)

# Each copy of the RTL carries one fault, and the review test named for it must fail.
review-bad:
	bash scripts/review_bad.sh $(REVIEW_DIR)_bad

# A bank read at the edge that writes the same word, counted on every bank; any one
# fails it (it failed on the RTL before each bank's enable took the use of its word).
review-collision:
	bash scripts/review_bench.sh rtl $(REVIEW_DIR)_collision collision

review-cases:
	python3 scripts/review_cases.py

# worst static drop of the cell rails and the SRAM pins in the voltage maps of a sign-off run
REVIEW_IR_DIR ?= build/signoff/lubeck_ibc-base/ir
review-ir:
	python3 scripts/review_ir.py $(REVIEW_IR_DIR)

# Equivalence proof of the sign-off mutant that loads f1_shift in every cycle.
# The script also runs a copy with a real fault, which the check must reject.
PROOF_DIR ?= $(BUILD)/proofs
.PHONY: prove-align-f1-shift
prove-align-f1-shift:
	bash tests/proofs/prove_align_f1_shift.sh $(PROOF_DIR)/align_f1_shift

# far buffer request log, with an entry taken past 255 groups
FAR_LOG_MUTANT := $(BUILD)/far_log_mutant

.PHONY: far-log far-log-mutant
far-log:
	bash scripts/far_log.sh rtl $(BUILD)/far_log

# A copy of the RTL in which a request joins the newest entry of its batch and plane
# whatever that entry already counts must fail the bench.
far-log-mutant:
	@rm -rf $(FAR_LOG_MUTANT) && mkdir -p $(FAR_LOG_MUTANT)/rtl
	cp rtl/*.sv $(FAR_LOG_MUTANT)/rtl/
	sed -i "90s/{1'b0, tail_count} + {4'b0, log_count_q} <= 9'd255/1'b1/" $(FAR_LOG_MUTANT)/rtl/ibc_far.sv
	@if cmp -s rtl/ibc_far.sv $(FAR_LOG_MUTANT)/rtl/ibc_far.sv; then \
		echo "the group limit was not removed, so the mutant is void"; exit 1; \
	fi
	@if bash scripts/far_log.sh $(FAR_LOG_MUTANT)/rtl $(FAR_LOG_MUTANT) > $(FAR_LOG_MUTANT)/bench.log 2>&1; then \
		echo "the far log bench passed RTL without the group limit"; exit 1; \
	fi
	@grep -m1 '^ERROR far_log' $(FAR_LOG_MUTANT)/bench.log || true
	@if grep -q '^ERROR far_log' $(FAR_LOG_MUTANT)/bench.log; then \
		echo "the far log bench rejected RTL without the group limit, as it must"; \
	else \
		echo "the far log bench failed on the mutant, but on no check of its own"; exit 1; \
	fi
	@# a second copy reads both groups of a packed 4:2:0 luma word even when its odd half
	@# has not been written in the batch
	@rm -rf $(FAR_LOG_MUTANT)_packed && mkdir -p $(FAR_LOG_MUTANT)_packed/rtl
	cp rtl/*.sv $(FAR_LOG_MUTANT)_packed/rtl/
	sed -i "/assign luma_two =/s/ && read_luma\[8:1\] != luma_limit_q\[8:1\]//" $(FAR_LOG_MUTANT)_packed/rtl/ibc_far.sv
	@if cmp -s rtl/ibc_far.sv $(FAR_LOG_MUTANT)_packed/rtl/ibc_far.sv; then \
		echo "the packed read limit was not removed, so the mutant is void"; exit 1; \
	fi
	@if bash scripts/far_log.sh $(FAR_LOG_MUTANT)_packed/rtl $(FAR_LOG_MUTANT)_packed > $(FAR_LOG_MUTANT)_packed/bench.log 2>&1; then \
		echo "the far log bench passed RTL that reads an unwritten half of a packed word"; exit 1; \
	fi
	@grep -m1 '^ERROR far_log' $(FAR_LOG_MUTANT)_packed/bench.log || true
	@if grep -q '^ERROR far_log' $(FAR_LOG_MUTANT)_packed/bench.log; then \
		echo "the far log bench rejected RTL that reads an unwritten half of a packed word, as it must"; \
	else \
		echo "the far log bench failed on the packed mutant, but on no check of its own"; exit 1; \
	fi

# The chroma reader's order ages, read inside the design with the testbench built by
# Verilator, held below the bound that the 16-entry unit queue allows.
CHROMA_AGES := $(BUILD)/chroma_ages
CHROMA_AGES_TESTS := "+test=chroma420" "+test=chroma420 +flow=random +seed=3" "+test=walk" "+test=workload"

.PHONY: chroma-ages chroma-ages-bad
chroma-ages:
	bash scripts/chroma_ages.sh rtl $(CHROMA_AGES) $(CHROMA_AGES_TESTS)

# A copy of the RTL whose unit queue admits 30 units must fail the bound.
chroma-ages-bad:
	@rm -rf $(CHROMA_AGES)_bad && mkdir -p $(CHROMA_AGES)_bad/rtl
	cp rtl/*.sv $(CHROMA_AGES)_bad/rtl/
	sed -i "s/room <= used < 5'd14;/room <= used < 5'd30;/" $(CHROMA_AGES)_bad/rtl/ibc_unit_queue.sv
	@if cmp -s rtl/ibc_unit_queue.sv $(CHROMA_AGES)_bad/rtl/ibc_unit_queue.sv; then \
		echo "the queue limit was not changed, so the bad case is void"; exit 1; \
	fi
	@if bash scripts/chroma_ages.sh $(CHROMA_AGES)_bad/rtl $(CHROMA_AGES)_bad/work "+test=chroma420" \
		> $(CHROMA_AGES)_bad/check.log 2>&1; then \
		echo "the age check passed RTL whose queue admits 30 units"; exit 1; \
	fi
	@grep -m1 'chroma reader [a-z]*_age' $(CHROMA_AGES)_bad/check.log || true
	@if grep -q 'chroma reader [a-z]*_age' $(CHROMA_AGES)_bad/check.log; then \
		echo "the age check rejected RTL whose queue admits 30 units, as it must"; \
	else \
		echo "the age check failed on the bad case, but not on an age"; exit 1; \
	fi
