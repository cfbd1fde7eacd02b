# ==============================================================================
# flow.mk                            ORFS stages, flow checks and reports
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_CORES    ?= 8
FLOW_VARIANT  := base
FLOW_WORK     := $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/dmem/$(FLOW_VARIANT)
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/dmem/$(FLOW_VARIANT)
FLOW_STAMPS   := $(FLOW_WORK)/stamps
FLOW_CONFIG   := $(abspath flow/config.mk)

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the
# command line. DFFHQx4 has no scan twin; SDF and ICG cells enter only by name.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_AT = $(SUBMAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(call ORFS_AT,$(FLOW_VARIANT))

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns on changed content and never on a fresh date alone. Comment lines of
# the Tcl and make inputs are left out of the digest. Each stage reads its own
# sections of config.mk and the stamp of the stage before it.
SYNTH_INPUTS      = $(or $(DMEM_VERILOG),$(sort $(wildcard rtl/*.v)))
SYNTH_SETTINGS    = sed -n '1,/^\# Floorplan$$/p' flow/config.mk
PLACE_SETTINGS    = sed -n '/^\# Floorplan$$/,/^\# Clock tree and repair$$/p' flow/config.mk
CTS_SETTINGS      = sed -n '/^\# Clock tree and repair$$/,/^\# Routing and finish$$/p' flow/config.mk
ROUTE_SETTINGS    = sed -n '/^\# Routing and finish$$/,$$p' flow/config.mk
SDC_INPUTS        = constraints/dmem.sdc
FLOORPLAN_INPUTS  = flow/core_area.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS      = flow/scan_stitch.tcl flow/io_pins.tcl flow/place_supply.tcl
CTS_INPUTS        = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaf.tcl
ROUTE_INPUTS      = flow/grt_pre.tcl flow/grt_post.tcl flow/clock_leaf.tcl flow/final_pre.tcl

define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sed 's/^[[:space:]]*#.*//' "$$file"; done; \
		$(if $(3),$(3) | sed 's/^[[:space:]]*#.*//';) echo '$(FLOW_DONT_USE) $(FLOW_VARIANT)'; \
		cat $(2) /dev/null; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(FLOW_STAMPS)/synth.sha1: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),,$(SYNTH_SETTINGS))

$(FLOW_STAMPS)/sdc.sha1: $(FLOW_STAMPS)/synth.sha1 FORCE
	$(call content_stamp,$(SDC_INPUTS),$(FLOW_STAMPS)/synth.sha1)

$(FLOW_STAMPS)/floorplan.sha1: $(FLOW_STAMPS)/sdc.sha1 FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_STAMPS)/sdc.sha1,$(PLACE_SETTINGS))

$(FLOW_STAMPS)/place.sha1: $(FLOW_STAMPS)/floorplan.sha1 FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(FLOW_STAMPS)/floorplan.sha1)

$(FLOW_STAMPS)/cts.sha1: $(FLOW_STAMPS)/place.sha1 FORCE
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_STAMPS)/place.sha1,$(CTS_SETTINGS))

$(FLOW_STAMPS)/route.sha1: $(FLOW_STAMPS)/cts.sha1 FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_STAMPS)/cts.sha1,$(ROUTE_SETTINGS))

# ROUTE_END_ITERATION caps the detailed router's passes, which run from 0 to
# N. Run gds-first ended with no violation after passes 0 to 7. Passes after
# the third take minutes, so a cap of 20 leaves room for a layout that needs
# a few more, and a routing that still has violations then fails sign-off's
# routing and drc checks.
# The router runs on ROUTE_CORES threads, the other stages on FLOW_CORES: at
# 8 threads it took 3 h 40 min and 36.7 GB of the 47 GB here (run
# gds-first), so it gets 12 while nothing else heavy runs. Both are pinned,
# since the router's result depends on its thread count.
ROUTE_END_ITERATION ?= 20
ROUTE_CORES         ?= 12

$(FLOW_STAMPS)/drt.sha1: $(FLOW_STAMPS)/route.sha1 FORCE
	$(call content_stamp,,$(FLOW_STAMPS)/route.sha1,echo 'end iteration $(ROUTE_END_ITERATION) threads $(ROUTE_CORES)')

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha1
	$(ORFS) do-yosys-canonicalize do-yosys
	grep -E ' cells$$|Chip area|sequential' $(FLOW_WORK)/reports/asap7/dmem/$(FLOW_VARIANT)/synth_stat.txt \
		| tee $(FLOW_WORK)/synth_cells.txt

# The netlist does not depend on the SDC, so a changed SDC is copied in and
# only the netlist database is made again.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc.sha1
	cp constraints/dmem.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha1
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha1
	$(ORFS) do-place

$(FLOW_WORK)/place_report.txt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	DMEM_REPORT=$@ $(call ORFS_RUN,flow/place_report.tcl,place_report)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha1
	$(ORFS) do-cts

# Global routing is judged before detailed routing starts, so it is a stage
# of its own.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha1
	$(ORFS) do-5_1_grt

# The router writes its violations after every pass, so that the first
# pass's markers can be set against the placement's pin density.
ROUTE_ARGS = -droute_end_iter $(ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/drt.sha1
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_ARGS="$(ROUTE_ARGS)" \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) gds

# ------------------------------------------------------------------------------
# Closing ECO of the base revision
# ------------------------------------------------------------------------------

# flow/base_eco.tcl mends the last misses of the routed base database at the
# base period by swapping cells for twins of another threshold voltage, with
# no routing: it reads the base variant's final database and writes the
# base_eco variant's 6_1_fill.odb, and the flow's own final report and GDS
# steps then run in that variant. Hold margin in ps, slew margin in percent
# of the limit, the slow-corner slew in ps above which a clock pin's driver
# becomes SLVT, and the setup slack in ps that a slowed cell must keep. The
# 900 MHz revision's rounds are separate.
ECO_VARIANT       := base_eco
ECO_RESULTS       := $(FLOW_WORK)/results/asap7/dmem/$(ECO_VARIANT)
ECO_LOGS          := $(FLOW_WORK)/logs/asap7/dmem/$(ECO_VARIANT)
ECO_HOLD_MARGIN   ?= 4
ECO_SLEW_MARGIN   ?= 10
ECO_CLOCK_SLEW_PS ?= 75
ECO_SETUP_GUARD   ?= 20
ECO_ENV = DMEM_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DMEM_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	DMEM_ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) DMEM_ECO_SETUP_GUARD=$(ECO_SETUP_GUARD)

$(FLOW_STAMPS)/base_eco.sha1: $(FLOW_STAMPS)/drt.sha1 FORCE
	$(call content_stamp,flow/base_eco.tcl,$(FLOW_STAMPS)/drt.sha1,echo '$(ECO_ENV)')

# The database is written under a temporary name and moved into place only
# when the run ends well, so a stopped run leaves no stale result.
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/base_eco.sha1
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_ENV) DMEM_ECO_ODB=$(ECO_RESULTS)/6_1_fill.new.odb $(call ORFS_RUN,flow/base_eco.tcl,7_base_eco)
	cp $(FLOW_LOGS)/7_base_eco.log $(ECO_LOGS)/7_base_eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $(ECO_RESULTS)/6_1_fill.new.odb $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call ORFS_AT,$(ECO_VARIANT)) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call ORFS_AT,$(ECO_VARIANT)) do-gds

# The swaps of the ECO judged in a few minutes: nothing is written.
base-eco-dry: ## the closing ECO's swaps and timing, with nothing written
	$(ECO_ENV) DMEM_ECO_DRY_RUN=1 $(call ORFS_RUN,flow/base_eco.tcl,7_base_eco_dry)

synth: $(FLOW_RESULTS)/1_synth.odb ## synthesis with ORFS
floorplan: $(FLOW_RESULTS)/2_floorplan.odb ## outline, SRAMs, scan swap, taps and power grid
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/place_report.txt ## global and detailed placement, with a timing report
cts: $(FLOW_RESULTS)/4_cts.odb ## clock tree, SRAM clocks and repair
grt: $(FLOW_RESULTS)/5_1_grt.odb ## global routing with repair
route: $(FLOW_RESULTS)/5_route.odb ## detailed routing and fill cells
final: $(FLOW_RESULTS)/6_final.odb ## metal fill, final database and reports
gds: $(FLOW_RESULTS)/6_final.gds ## GDS merged with the kit's cells
base-eco: $(ECO_RESULTS)/6_final.gds ## closing ECO on the routed base database, final report and GDS

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

core-size: synth ## derive flow/core_area.mk from the synthesized netlist
	DMEM_CORE_AREA_MK=$(abspath flow/core_area.mk) $(call ORFS_RUN,flow/core_size.tcl,core_size)

# ------------------------------------------------------------------------------
# Checks and reports on the placed database
# ------------------------------------------------------------------------------

flow-check: place ## constraints, endpoints, macros and supplies after placement
	$(call ORFS_RUN,flow/flow_check.tcl,flow_check)
	@if grep -hE "STA-[0-9]+\] .*'[^']*' not found" $(FLOW_LOGS)/[123]_*.log; then \
		echo "flow-check: the flow's SDC names objects that do not exist"; exit 1; fi

flow-check-selftest: place ## the flow check must fail on each bad case
	@for case in tests/cases/flow_check_*.tcl; do \
		item=$$(sed -n 's/^# Fails: //p' $$case); \
		log=$(FLOW_LOGS)/$$(basename $$case .tcl).log; \
		if DMEM_CHECK_CASE=$(abspath .)/$$case $(call ORFS_RUN,flow/flow_check.tcl,$$(basename $$case .tcl)) >/dev/null 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^FAIL $$item" $$log || { echo "$$case: no 'FAIL $$item' in $$log"; exit 1; }; \
		echo "$$case: failed on $$item as expected"; \
	done

check-floorplan: place ## floorplan, pin, layer and scan targets
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan)

check-floorplan-selftest: place ## the floorplan check must fail on each bad case
	@for case in tests/cases/floorplan_*.tcl; do \
		item=$$(sed -n 's/^# Fails: //p' $$case); \
		log=$(FLOW_LOGS)/$$(basename $$case .tcl).log; \
		if DMEM_CHECK_CASE=$(abspath .)/$$case $(call ORFS_RUN,scripts/check_floorplan.tcl,$$(basename $$case .tcl)) >/dev/null 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^FAIL $$item" $$log || { echo "$$case: no 'FAIL $$item' in $$log"; exit 1; }; \
		echo "$$case: failed on $$item as expected"; \
	done

place-timing-1111: place ## placed timing at the 900 MHz period
	CORE_CLK_PERIOD_PS=1111 DMEM_REPORT=$(FLOW_WORK)/place_report_1111.txt \
		$(call ORFS_RUN,flow/place_report.tcl,place_report_1111)

.PHONY: synth floorplan place cts grt route final gds base-eco base-eco-dry core-size flow-check flow-check-selftest check-floorplan check-floorplan-selftest \
	place-timing-1111 FORCE
FORCE:
