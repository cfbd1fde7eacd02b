# ==============================================================================
# eco.mk                             900 MHz timing ECO rounds
# ==============================================================================

# The rounds start from the base_eco variant's final database as it stands:
# make base-eco builds it, and nothing here rebuilds the base. Each round in
# eco/ reads the database of the round before it and writes its own into the
# eco900 variant; the flow's final report and GDS then run on the last one.
ECO900_VARIANT      ?= eco900
ECO900_RESULTS      := $(abspath $(BUILD))/flow/results/asap7/dmem/$(ECO900_VARIANT)
ECO900_START        := $(abspath $(BUILD))/flow/results/asap7/dmem/base_eco/6_final
ECO900_ROUNDS       ?= $(basename $(notdir $(sort $(wildcard eco/round*.tcl))))
ECO900_CHAIN        := start $(ECO900_ROUNDS)
ECO900_LAST         := $(lastword $(ECO900_CHAIN))

# Period in ps, setup slack that a round aims at, hold slack that a swap or
# repair must leave, and for a routed round its own hold margin, the slew
# margin in percent of the limit. ECO900_VARIANT names the variant that
# the rounds write, so that a trial with other margins has folders of its
# own and leaves the revision's untouched.
ECO900_PERIOD_PS    := 1111
ECO900_SETUP_MARGIN ?= 10
ECO900_HOLD_MARGIN  ?= 5

# Round 2 routes the whole die again after any edit, which moved the hold
# slack of one endpoint by 14 ps (run round2-trial). It therefore repairs
# only misses of the sign-off limits: hold below 0 and slew over 320 ps.
# Hold and slew within the limits but under the aims stay as the base
# revision signs them off.
ECO900_ROUTED_HOLD_MARGIN ?= 0
ECO900_SLEW_MARGIN  ?= 0
ECO900_ENV = CORE_CLK_PERIOD_PS=$(ECO900_PERIOD_PS) DMEM_ECO_SETUP_MARGIN=$(ECO900_SETUP_MARGIN) \
	DMEM_ECO_HOLD_MARGIN=$(ECO900_HOLD_MARGIN) DMEM_ECO_ROUTED_HOLD_MARGIN=$(ECO900_ROUTED_HOLD_MARGIN) \
	DMEM_ECO_SLEW_MARGIN=$(ECO900_SLEW_MARGIN)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# As in the flow, a stamp changes only with the digest of its inputs, comment
# lines of the round scripts left out.
define eco900_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(ECO900_RESULTS)/start.sha1: FORCE
	$(call eco900_stamp,test -f $(ECO900_START).odb && sha1sum < $(ECO900_START).odb && sha1sum < $(ECO900_START).spef; echo '$(ECO900_ENV)')

# ------------------------------------------------------------------------------
# Start and rounds
# ------------------------------------------------------------------------------

# Files are written under temporary names and moved into place when a step
# ends well. The start's parasitics are copied, not linked, because the
# base's final report rewrites its SPEF in place.
$(ECO900_RESULTS)/start.odb: $(ECO900_RESULTS)/start.sha1
	cp $(ECO900_START).spef $(ECO900_RESULTS)/start.new.spef
	cp $(ECO900_START).sdc $(ECO900_RESULTS)/start.sdc
	cp $(ECO900_START).odb $(ECO900_RESULTS)/start.new.odb
	mv $(ECO900_RESULTS)/start.new.spef $(ECO900_RESULTS)/start.spef
	mv $(ECO900_RESULTS)/start.new.odb $@

# A round reads INPUT.odb with INPUT.spef and writes OUTPUT.odb, .sdc and
# .spef. DMEM_ECO_DRY_RUN=1 stops it before it writes anything. A round
# that moves no wire links its SPEF to its input's, and mv refuses to move
# a link onto another link of the same file, so the old one goes first.
# A round with no edit copies its input with the input's date, which is
# older than the round's stamp, so the result is touched: otherwise every
# later make would run the round and the final report again.
ECO900_RUN = $(ECO900_ENV) $(call ORFS_AT,$(ECO900_VARIANT)) run

define eco900_round
$(ECO900_RESULTS)/$(2).sha1: $(ECO900_RESULTS)/$(1).sha1 FORCE
	$$(call eco900_stamp,sed 's/^[[:space:]]*#.*//' eco/$(2).tcl flow/eco_lib.tcl; cat $(ECO900_RESULTS)/$(1).sha1)

$(ECO900_RESULTS)/$(2).odb: $(ECO900_RESULTS)/$(1).odb $(ECO900_RESULTS)/$(2).sha1
	DMEM_ECO_INPUT=$(ECO900_RESULTS)/$(1).odb DMEM_ECO_SPEF=$(ECO900_RESULTS)/$(1).spef \
		DMEM_ECO_OUTPUT=$(ECO900_RESULTS)/$(2).new DMEM_ECO_DRC=$(ECO900_RESULTS)/$(2).drc.rpt \
		$$(ECO900_RUN) RUN_SCRIPT=$(abspath eco/$(2).tcl) RUN_LOG_NAME_STEM=$(2)
	rm -f $(ECO900_RESULTS)/$(2).spef
	mv $(ECO900_RESULTS)/$(2).new.spef $(ECO900_RESULTS)/$(2).spef
	mv $(ECO900_RESULTS)/$(2).new.sdc $(ECO900_RESULTS)/$(2).sdc
	mv $(ECO900_RESULTS)/$(2).new.odb $$@
	touch $$@

eco-dry-$(2): $(ECO900_RESULTS)/$(1).odb
	DMEM_ECO_INPUT=$(ECO900_RESULTS)/$(1).odb DMEM_ECO_SPEF=$(ECO900_RESULTS)/$(1).spef DMEM_ECO_DRY_RUN=1 \
		$$(ECO900_RUN) RUN_SCRIPT=$(abspath eco/$(2).tcl) RUN_LOG_NAME_STEM=$(2)_dry
endef

$(foreach index,$(wordlist 2,$(words $(ECO900_CHAIN)),$(shell seq 1 $(words $(ECO900_CHAIN)))), \
	$(eval $(call eco900_round,$(word $(shell expr $(index) - 1),$(ECO900_CHAIN)),$(word $(index),$(ECO900_CHAIN)))))

# ------------------------------------------------------------------------------
# Final report and GDS of the variant
# ------------------------------------------------------------------------------

# The stamp names the last round, so that a shorter list of rounds makes
# the variant's database again.
$(ECO900_RESULTS)/final.sha1: $(ECO900_RESULTS)/$(ECO900_LAST).sha1 FORCE
	$(call eco900_stamp,echo $(ECO900_LAST); cat $(ECO900_RESULTS)/$(ECO900_LAST).sha1)

$(ECO900_RESULTS)/6_1_fill.odb: $(ECO900_RESULTS)/$(ECO900_LAST).odb $(ECO900_RESULTS)/final.sha1
	cp $(ECO900_RESULTS)/$(ECO900_LAST).sdc $(ECO900_RESULTS)/6_1_fill.sdc
	cp $(ECO900_RESULTS)/$(ECO900_LAST).sdc $(ECO900_RESULTS)/6_final.sdc
	cp $(ECO900_RESULTS)/$(ECO900_LAST).odb $(ECO900_RESULTS)/6_1_fill.new.odb
	mv $(ECO900_RESULTS)/6_1_fill.new.odb $@

$(ECO900_RESULTS)/6_final.odb: $(ECO900_RESULTS)/6_1_fill.odb
	$(call ORFS_AT,$(ECO900_VARIANT)) do-6_report

$(ECO900_RESULTS)/6_final.gds: $(ECO900_RESULTS)/6_final.odb
	$(call ORFS_AT,$(ECO900_VARIANT)) do-gds

eco-rounds: $(ECO900_RESULTS)/$(ECO900_LAST).odb ## the 900 MHz ECO rounds of ECO900_ROUNDS, a database after each
eco: $(ECO900_RESULTS)/6_final.gds ## the 900 MHz ECO rounds, then the final report and GDS of the eco900 variant

# ------------------------------------------------------------------------------
# Sign-off of the 900 MHz revision
# ------------------------------------------------------------------------------

ECO900_CONFIG := signoff/dmem_eco.toml

# One round's database against the frozen start: equivalence, the frozen
# items, slack at 1.111 ns in both modes and the ECO's goals. The goals read
# figures of the placement, clocks and bench checks, and a goal whose figure
# was not measured is an error.
ECO900_ROUND_CHECKS := equiv,frozen,slack,placement,clocks,bench,goals

eco-check-%: $(ECO900_RESULTS)/%.odb
	signoff run $(ECO900_CONFIG) -D stage=$* -j $(SIGNOFF_CORES) --only $(ECO900_ROUND_CHECKS) \
		--out $(BUILD)/signoff/dmem_eco-$*

# The own scripts run on the variant's final database whatever the command's
# verdict, and the target fails when any of them or the command fails.
eco-signoff: eco ## whole sign-off of the eco900 variant, then the own scripts on its database
	@status=0; \
	signoff run $(ECO900_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dmem_eco || status=1; \
	for target in scan-shift four-state targets; do \
		$(SUBMAKE) --no-print-directory $$target OWN_DATABASE=$(ECO900_RESULTS)/6_final.odb \
			OWN_DIR=$(abspath $(BUILD))/own/$(ECO900_VARIANT) || { echo "eco-signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: eco eco-rounds eco-signoff $(addprefix eco-dry-,$(ECO900_ROUNDS))
