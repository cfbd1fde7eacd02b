# ==============================================================================
# views.mk                           Hand-off views of each revision
# ==============================================================================

# REVISION=base is the closing ECO's database at 1.156 ns, REVISION=eco the
# 900 MHz ECO's database at 1.111 ns.
REVISION          ?= base
VIEWS_VARIANT_base = base_eco
VIEWS_VARIANT_eco  = eco900
VIEWS_PERIOD_base  = 1156
VIEWS_PERIOD_eco   = 1111
VIEWS_SIGNOFF_base = dmem
VIEWS_SIGNOFF_eco  = dmem_eco

VIEWS_VARIANT = $(VIEWS_VARIANT_$(REVISION))
VIEWS_PERIOD  = $(VIEWS_PERIOD_$(REVISION))
# The whole sign-off of the revision, whose slack figures the flat read-back
# of each mode must match
VIEWS_SIGNOFF = $(abspath $(BUILD))/signoff/$(VIEWS_SIGNOFF_$(REVISION))/report.json
VIEWS_SOURCE  = $(FLOW_WORK)/results/asap7/dmem/$(VIEWS_VARIANT)
VIEWS_DIR     = $(abspath $(BUILD))/views/$(REVISION)
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_CHECKS  = $(VIEWS_DIR)/readback
VIEWS_CORNERS = slow fast
VIEWS_MODES   = func shift

# Each tool run takes VIEWS_THREADS threads. VIEWS_LOCK is put in front of
# every tool command, for a lock shared with other heavy jobs on the machine.
VIEWS_THREADS ?= 2
VIEWS_LOCK    ?=

VIEWS_ENV = DMEM_VIEWS_KIT=$(VIEWS_DIR)/kit.tcl DMEM_VIEWS_DIR=$(VIEWS_DIR) DMEM_VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	DMEM_VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb CORE_CLK_PERIOD_PS=$(VIEWS_PERIOD)
VIEWS_OPENROAD = $(VIEWS_LOCK) openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA      = $(VIEWS_LOCK) sta -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# Run a tool with its log in VIEWS_LOGS. On failure the log's end is shown
# and the outputs are removed, so that a later make runs the step again.
define views_run
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECKS)
	@echo "views $(REVISION): $(2)"
	@$(VIEWS_ENV) $(3) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/$(2).log; rm -f $(or $(4),$@); \
		  echo "views $(REVISION): $(2) failed, see $(VIEWS_LOGS)/$(2).log"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

# The flow's corner lists, LEFs and extraction rules, as the platform sets
# them. The file is replaced only when its content changes, so an edit of
# another part of the flow's settings remakes no view.
VIEWS_KIT_VARIABLES = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES

$(VIEWS_DIR)/kit.tcl: FORCE
	@mkdir -p $(@D)
	@$(SUBMAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
		WORK_HOME=$(VIEWS_DIR)/orfs FLOW_VARIANT=$(VIEWS_VARIANT) $(addprefix print-,$(VIEWS_KIT_VARIABLES)) \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set kit(\1) {\2}/p' > $@.new
	@test $$(grep -c '^set kit' $@.new) -eq $(words $(VIEWS_KIT_VARIABLES)) || { echo "views: kit settings incomplete"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $(REVISION): kit settings changed"; fi

# ------------------------------------------------------------------------------
# Source database
# ------------------------------------------------------------------------------

# The flow's results are read, never rebuilt from here: the stamp changes
# when the database or GDS does, and a missing database stops the target.
$(VIEWS_DIR)/source.sha256: FORCE
	@test -n "$(VIEWS_VARIANT)" || { echo "views: REVISION must be base or eco"; exit 1; }
	@test -f $(VIEWS_SOURCE)/6_final.odb -a -f $(VIEWS_SOURCE)/6_final.gds || \
		{ echo "views: no final database and GDS in $(VIEWS_SOURCE) for REVISION=$(REVISION)"; exit 1; }
	@mkdir -p $(@D)
	@cd $(VIEWS_SOURCE) && sha256sum 6_final.odb 6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $(REVISION): source database changed"; fi

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS_SPEF      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dmem_$(corner).spef)
VIEWS_LIBERTY   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dmem_$(corner).lib)
VIEWS_SDC       = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dmem_$(mode).sdc)
VIEWS_PHYSICAL  = $(VIEWS_DIR)/dmem.v $(VIEWS_DIR)/dmem.lef $(VIEWS_SPEF)
VIEWS_ALL       = $(VIEWS_DIR)/dmem.gds $(VIEWS_PHYSICAL) $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_SCRIPTS   = flow/views/readback.tcl flow/views/ports.sdc
VIEWS_CONSTRAINTS = constraints/dmem.sdc constraints/func.sdc constraints/shift.sdc

$(VIEWS_DIR)/dmem.gds: $(VIEWS_DIR)/source.sha256
	cp $(VIEWS_SOURCE)/6_final.gds $@

$(VIEWS_PHYSICAL) &: $(VIEWS_DIR)/source.sha256 $(VIEWS_DIR)/kit.tcl flow/views/physical.tcl flow/final_pre.tcl
	$(call views_run,$(VIEWS_OPENROAD) flow/views/physical.tcl,physical,,$(VIEWS_PHYSICAL))

# The functional mode's run also writes the constraints of each timing model.
VIEWS_MODEL_SDC = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dmem_model_$(corner).sdc)

$(VIEWS_DIR)/dmem_func.sdc $(VIEWS_MODEL_SDC) &: $(VIEWS_PHYSICAL) flow/views/mode_sdc.tcl $(VIEWS_CONSTRAINTS)
	$(call views_run,$(VIEWS_OPENROAD) flow/views/mode_sdc.tcl,sdc_func,DMEM_VIEWS_MODE=func,$(VIEWS_DIR)/dmem_func.sdc $(VIEWS_MODEL_SDC))

$(VIEWS_DIR)/dmem_shift.sdc: $(VIEWS_PHYSICAL) flow/views/mode_sdc.tcl $(VIEWS_CONSTRAINTS)
	$(call views_run,$(VIEWS_OPENROAD) flow/views/mode_sdc.tcl,sdc_shift,DMEM_VIEWS_MODE=shift)

# The model as write_timing_model writes it, its port timing against the
# flat netlist, and the delivered model with the excess slack of each port
# folded into its arcs (liberty_margins.py). The read-back below then holds
# the delivered model to the flat netlist.
$(VIEWS_DIR)/model/dmem_%_written.lib: $(VIEWS_DIR)/dmem_model_%.sdc $(VIEWS_DIR)/dmem_%.spef flow/views/liberty.tcl
	$(call views_run,$(VIEWS_OPENROAD) flow/views/liberty.tcl,liberty_$*,DMEM_VIEWS_CORNER=$*)

# Port conditions under which the model is held to the flat netlist
# (ports.sdc): the nominal ones of the windows, and strong and weak drivers
# and loads. A file of the nominal conditions has no suffix, another has
# -CONDITION.
VIEWS_PORT_CONDITIONS = nominal strong weak
views_suffix = $(if $(filter nominal,$(1)),,-$(1))
views_ports  = ports$(call views_suffix,$(1))

# model/ports_written_CORNER[-CONDITION].tsv: the written model against the
# flat netlist under one set of port conditions
define views_written_rule
$$(VIEWS_DIR)/model/ports_written_$(1)$$(call views_suffix,$(2)).tsv: $$(VIEWS_DIR)/model/dmem_$(1)_written.lib \
		$$(VIEWS_CHECKS)/flat_$(1)_$$(call views_ports,$(2)).txt flow/views/readback_model.tcl $$(VIEWS_SCRIPTS)
	$$(call views_run,$$(VIEWS_STA) flow/views/readback_model.tcl,readback_model_written_$(1)$$(call views_suffix,$(2)),\
		DMEM_VIEWS_CHECKS=$$(VIEWS_CHECKS) DMEM_VIEWS_CORNER=$(1) DMEM_VIEWS_STAGE=written DMEM_VIEWS_PORTS=$(2))
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach condition,$(VIEWS_PORT_CONDITIONS),\
	$(eval $(call views_written_rule,$(corner),$(condition)))))

views_written_tables = $(foreach condition,$(VIEWS_PORT_CONDITIONS),$(VIEWS_DIR)/model/ports_written_$(1)$(call views_suffix,$(condition)).tsv)

# Kept after the delivered model is made, for the records
VIEWS_WRITTEN = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/model/dmem_$(corner)_written.lib $(call views_written_tables,$(corner)))
.SECONDARY: $(VIEWS_WRITTEN)

define views_model_rule
$$(VIEWS_DIR)/dmem_$(1).lib: $$(VIEWS_DIR)/model/dmem_$(1)_written.lib $$(call views_written_tables,$(1)) flow/views/liberty_margins.py
	$$(call views_run,$$(VIEWS_PYTHON) flow/views/liberty_margins.py $$(VIEWS_DIR)/model/dmem_$(1)_written.lib \
		$$@ $$(VIEWS_DIR)/model/margins_$(1).tsv $$(call views_written_tables,$(1)),margins_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(corner))))

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Each view is read by the tool that uses it, and each run writes a report of
# PASS and FAIL items; a failed item fails the run.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_FLAT    = $(foreach corner,$(VIEWS_CORNERS),$(foreach view,$(VIEWS_MODES) $(foreach condition,$(VIEWS_PORT_CONDITIONS),$(call views_ports,$(condition))),$(VIEWS_CHECKS)/flat_$(corner)_$(view).txt))
VIEWS_MODEL   = $(foreach corner,$(VIEWS_CORNERS),$(foreach condition,$(VIEWS_PORT_CONDITIONS),$(VIEWS_CHECKS)/model_$(corner)$(call views_suffix,$(condition)).txt))
VIEWS_REPORTS = $(VIEWS_CHECKS)/gds.txt $(VIEWS_CHECKS)/lef.txt $(VIEWS_FLAT) $(VIEWS_MODEL)

# The kit's SRAM has no layout, so its cell in the GDS is empty (the platform
# sets GDS_ALLOW_EMPTY for it).
VIEWS_ABSTRACT_ONLY = fakeram_256x64

$(VIEWS_CHECKS)/gds.txt: $(VIEWS_DIR)/dmem.gds $(VIEWS_DIR)/dmem.lef flow/views/readback_gds.py
	$(call views_run,$(VIEWS_LOCK) $(VIEWS_PYTHON) flow/views/readback_gds.py $(VIEWS_DIR)/dmem.gds $(VIEWS_DIR)/dmem.lef $@ \
		$(VIEWS_ABSTRACT_ONLY),readback_gds)

$(VIEWS_CHECKS)/lef.txt: $(VIEWS_PHYSICAL) flow/views/readback_lef.tcl $(VIEWS_SCRIPTS)
	$(call views_run,$(VIEWS_OPENROAD) flow/views/readback_lef.tcl,readback_lef,DMEM_VIEWS_CHECKS=$(VIEWS_CHECKS))

# flat_CORNER_VIEW.txt, where VIEW is a mode or the port timing. A missing
# sign-off report fails the modes' comparison item, and the step runs again
# once the report is there.
$(VIEWS_CHECKS)/flat_%.txt: $(VIEWS_PHYSICAL) $(VIEWS_SDC) flow/views/readback_flat.tcl $(VIEWS_SCRIPTS) $(wildcard $(VIEWS_SIGNOFF))
	$(call views_run,$(VIEWS_STA) flow/views/readback_flat.tcl,readback_flat_$*,DMEM_VIEWS_CHECKS=$(VIEWS_CHECKS) \
		DMEM_VIEWS_CORNER=$(word 1,$(subst _, ,$*)) DMEM_VIEWS_TIMING=$(word 2,$(subst _, ,$*)))

# model_CORNER[-CONDITION].txt: the delivered model against the flat netlist
define views_readback_model_rule
$$(VIEWS_CHECKS)/model_$(1)$$(call views_suffix,$(2)).txt: $$(VIEWS_DIR)/dmem_$(1).lib $$(VIEWS_CHECKS)/flat_$(1)_$$(call views_ports,$(2)).txt \
		flow/views/readback_model.tcl $$(VIEWS_SCRIPTS)
	$$(call views_run,$$(VIEWS_STA) flow/views/readback_model.tcl,readback_model_$(1)$$(call views_suffix,$(2)),\
		DMEM_VIEWS_CHECKS=$$(VIEWS_CHECKS) DMEM_VIEWS_CORNER=$(1) DMEM_VIEWS_PORTS=$(2))
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach condition,$(VIEWS_PORT_CONDITIONS),\
	$(eval $(call views_readback_model_rule,$(corner),$(condition)))))

$(VIEWS_DIR)/readback.txt: $(VIEWS_REPORTS)
	cat $^ > $@
	@echo "views $(REVISION): $$(grep -c '^PASS' $@) read-back items pass, $$(grep -c '^FAIL' $@) fail"
	@! grep '^FAIL' $@

views: $(VIEWS_ALL) $(VIEWS_DIR)/readback.txt ## hand-off views of REVISION (base or eco) and their read-back, in build/views/REVISION

.PHONY: views

# ------------------------------------------------------------------------------
# Self-test of the read-back
# ------------------------------------------------------------------------------

# Each case must fail the item that its 'Fails' line names, at the slow
# corner: a planted model (tests/cases/views_model_*.py, made from the
# delivered one) in the model read-back, and a constraint (views_shift_*.tcl,
# sourced after the written shift constraints) in the flat read-back.
VIEWS_SELFTEST = $(VIEWS_DIR)/selftest

views-selftest: $(VIEWS_ALL) $(VIEWS_FLAT) ## the view read-back must fail on each bad case, for REVISION
	@mkdir -p $(VIEWS_SELFTEST)
	@for case in tests/cases/views_model_*.py tests/cases/views_shift_*.tcl; do \
		item=$$(sed -n 's/^# Fails: //p' $$case); \
		[ -n "$$item" ] || { echo "$$case: no 'Fails' line"; exit 1; }; \
		name=$$(basename $$case); folder=$(VIEWS_SELFTEST)/$${name%.*}; mkdir -p $$folder; \
		case $$case in \
		*.py) $(VIEWS_PYTHON) $$case $(VIEWS_DIR)/dmem_slow.lib $$folder/dmem_slow.lib || { echo "$$case: no planted model"; exit 1; }; \
			report=$$folder/model_slow.txt; \
			command="DMEM_VIEWS_CASE_LIB=$$folder/dmem_slow.lib $(VIEWS_STA) flow/views/readback_model.tcl";; \
		*) report=$$folder/flat_slow_shift.txt; \
			command="DMEM_VIEWS_CASE=$(abspath .)/$$case DMEM_VIEWS_TIMING=shift $(VIEWS_STA) flow/views/readback_flat.tcl";; \
		esac; \
		rm -f $$report; \
		if eval $(VIEWS_ENV) DMEM_VIEWS_CHECKS=$(VIEWS_CHECKS) DMEM_VIEWS_CORNER=slow DMEM_VIEWS_CASE_DIR=$$folder \
			$$command > $$folder/readback.log 2>&1; then echo "$$case: the read-back passed a bad input"; exit 1; fi; \
		grep -q "^FAIL $$item:" $$report || { echo "$$case: no failing '$$item' in $$report"; exit 1; }; \
		echo "$$case: $$(grep -m1 "^FAIL $$item:" $$report | cut -c1-200)"; \
	done

.PHONY: views-selftest
