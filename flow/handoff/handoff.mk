# HAND-OFF VIEWS
# Each level is read from its final build folder and from its sign-off run's parasitics.
# Revision B is given by its ECO's build folder, and its views are written with the ECO's
# constraints, which add the correlation's hold uncertainty and transition limit.
HANDOFF_REVISION ?= A
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_SDC_DIR ?= $(if $(filter B,$(HANDOFF_REVISION)),eco/constraints,constraints)
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SESSION = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-bad $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))
	@echo "handoff $(HANDOFF_REVISION): views of $(LEVELS) in $(HANDOFF_DIR)"

# A view session; the log stays beside the views, and a failed or empty view is not kept.
# Arguments: level, view name for the log, script, environment.
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@echo "handoff $(HANDOFF_REVISION) $(1): $(2)"
	@LEVEL=$(1) BUILD_DIR=$(HANDOFF_SOURCE_$(1))/$(1) FLOW_BUILD=$(HANDOFF_SOURCE_$(1)) THREADS=$(HANDOFF_THREADS) \
	  VIEW_OUT=$@.partial VIEW_SDC_DIR=$(HANDOFF_SDC_DIR) $(4) $(HANDOFF_SESSION) flow/handoff/$(3) > $(HANDOFF_DIR)/logs/$(1).$(2).log 2>&1 \
	  && test -s $@.partial \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).$(2).log; rm -f $@.partial; echo "handoff $(HANDOFF_REVISION) $(1): $(2) failed" >&2; exit 1; }
	@mv $@.partial $@
endef

define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff $(HANDOFF_REVISION): $< is empty" >&2; exit 1; }
	@cp $< $@.partial && mv $@.partial $@
endef

# Views of one level. Arguments: level, and the partitions whose views the level reads. The
# top reads them from its own build folder, since those are the views that it was routed and
# judged against.
define handoff_level
HANDOFF_SOURCE_$(1) ?= $$(HANDOFF_SOURCE)
HANDOFF_PARASITICS_$(1) ?= $$(HANDOFF_SOURCE_$(1))/signoff/$(1)/parasitics

$(1)_input := $$(HANDOFF_SOURCE_$(1))/$(1)
$(1)_output := $$(HANDOFF_DIR)/$(1)
$(1)_spefs := $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_PARASITICS_$(1))/$$(corner).spef)
$(1)_partition_views := $$(foreach partition,$(2),$$(addprefix $$(HANDOFF_SOURCE_$(1))/$$(partition)/abstract/$$(partition), \
  .lef $$(foreach corner,$$(HANDOFF_CORNERS),.$$(corner).lib)))
$(1)_inputs := $$(addprefix $$($(1)_input)/,final.odb final.gds final.v) $$($(1)_spefs) $$($(1)_partition_views)
$(1)_session := $$($(1)_input)/final.odb $$($(1)_partition_views) flow/lib/common.tcl flow/lib/platform.tcl \
  flow/$(1)/setup.tcl $$(wildcard constraints/$(1).*.sdc constraints/common/*.tcl $$(HANDOFF_SDC_DIR)/$(1).*.sdc $$(HANDOFF_SDC_DIR)/*.tcl)
$(1)_views := $$(addprefix $$($(1)_output)/$(1),.gds .lef .v \
  $$(foreach corner,$$(HANDOFF_CORNERS),.$$(corner).lib .$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),.$$(mode).sdc))

# Every input is looked for first, and a missing or empty one stops the level before any
# view is written.
handoff-$(1):
	@missing=0; \
	for file in $$($(1)_inputs); do \
	  [ -s $$$$file ] || { echo "handoff $$(HANDOFF_REVISION) $(1): missing input $$$$file" >&2; missing=1; }; \
	done; \
	[ $$$$missing -eq 0 ]
	@$$(MAKE) --no-print-directory $$($(1)_views) $$($(1)_output)/inputs.sha256

$$($(1)_inputs):
	@echo "handoff $$(HANDOFF_REVISION) $(1): missing input $$@" >&2; exit 1

$$($(1)_output)/$(1).gds: $$($(1)_input)/final.gds
	$$(handoff_copy)

$$($(1)_output)/$(1).v: $$($(1)_input)/final.v
	$$(handoff_copy)

$$($(1)_output)/$(1).%.spef: $$(HANDOFF_PARASITICS_$(1))/%.spef
	$$(handoff_copy)

$$($(1)_output)/$(1).lef: $$($(1)_session) flow/handoff/lef.tcl
	$$(call handoff_session,$(1),lef,lef.tcl,)

$$($(1)_output)/$(1).%.lib: $$($(1)_session) $$(HANDOFF_PARASITICS_$(1))/%.spef flow/handoff/liberty.tcl
	$$(call handoff_session,$(1),$$*.lib,liberty.tcl,VIEW_CORNER=$$* VIEW_SPEF=$$(filter %.spef,$$^))

$$($(1)_output)/$(1).%.sdc: $$($(1)_session) $$(HANDOFF_PARASITICS_$(1))/SS.spef flow/handoff/sdc.tcl
	$$(call handoff_session,$(1),$$*.sdc,sdc.tcl,VIEW_MODE=$$* VIEW_SPEF=$$(filter %.spef,$$^))

# The layout and parasitics that the views were taken from, by content.
$$($(1)_output)/inputs.sha256: $$($(1)_inputs)
	@mkdir -p $$(@D)
	@sha256sum $$^ > $$@.partial && mv $$@.partial $$@
endef

$(eval $(call handoff_level,crypto_lane,))
$(eval $(call handoff_level,mac_partition,))
$(eval $(call handoff_level,write_engine,crypto_lane mac_partition))

# MISSING INPUT
# The lane's views from a build folder that holds no layout: the target must stop at the
# missing database and leave no view behind.
HANDOFF_BAD := $(FLOW_BUILD)/handoff/bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(dir $(HANDOFF_BAD))
	! $(MAKE) --no-print-directory handoff-crypto_lane HANDOFF_REVISION=bad \
	  HANDOFF_SOURCE_crypto_lane=$(HANDOFF_BAD)/no_build HANDOFF_PARASITICS_crypto_lane=$(HANDOFF_BAD)/no_build \
	  > $(HANDOFF_BAD).log 2>&1
	@grep 'missing input' $(HANDOFF_BAD).log
	@! find $(HANDOFF_BAD)/crypto_lane -type f 2>/dev/null | grep -q .
	@echo "HANDOFF BAD INPUT: the missing database stopped the views, none written"
