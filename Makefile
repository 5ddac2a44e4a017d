SHELL := /bin/bash
THREADS ?= 6
FLOW_BUILD ?= build
ABSTRACT_STAGE ?= place
export THREADS FLOW_BUILD ABSTRACT_STAGE

PARTITIONS := crypto_lane mac_partition
LEVELS := $(PARTITIONS) write_engine
STAGE := tclsh flow/lib/run.tcl

.PHONY: place model ci ci-design ci-early ci-flow signoff
.SECONDARY:

# FLOW STAGES
# Each stage runs only when the content of its inputs has changed (FLOW_BUILD/LEVEL/STAGE.sha256).
synth-%:
	@$(STAGE) $* synth

# Every level's outline follows from the synthesized areas of all three.
floorplan-%: $(addprefix synth-,$(LEVELS))
	@$(STAGE) $* floorplan

power-%: floorplan-%
	@$(STAGE) $* power

place-%: power-%
	@$(STAGE) $* place

abstract-%: $(ABSTRACT_STAGE)-%
	@$(STAGE) $* abstract

check-%: place-%
	@$(STAGE) $* check

cts-%: place-%
	@$(STAGE) $* cts

grt-%: cts-%
	@$(STAGE) $* grt

route-%: grt-%
	@$(STAGE) $* route

eco-%: route-%
	@$(STAGE) $* eco

finish-%: eco-%
	@$(STAGE) $* finish

# The top places the partitions as macros from their abstracts.
floorplan-write_engine: $(addprefix abstract-,$(PARTITIONS))
finish-write_engine: $(addprefix finish-,$(PARTITIONS))

place: $(addprefix place-,$(LEVELS))

# PROTOCOL MODELS
model:
	$(MAKE) -C model/protocol

# CONTINUOUS INTEGRATION
# Threads are pinned so that run times compare between runs; the two partition placements
# run side by side with the top's bench, and each early check starts once its input exists.
CI_THREADS ?= 6
CI_MUTANTS ?= 1
CI_LOGS := $(FLOW_BUILD)/ci
comma := ,
TOP_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
PARTITION_CHECKS := lock,design,coverage

ci:
	@mkdir -p $(CI_LOGS)
	python3 model/test_model.py
	$(MAKE) -j3 THREADS=$(CI_THREADS) ci-design ci-flow ci-early
	@echo "CI PASS"

# signoff's last line is its verdict. FAIL, ERROR or no verdict stops CI, as does its exit code.
define signoff_run
	@mkdir -p $(CI_LOGS)
	@echo "signoff run $(1)"
	@signoff run $(1) > $(CI_LOGS)/$(2).log 2>&1 || { tail -n 40 $(CI_LOGS)/$(2).log; echo "$(2): signoff exited with an error" >&2; exit 1; }
	@tail -n 1 $(CI_LOGS)/$(2).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || { tail -n 40 $(CI_LOGS)/$(2).log; echo "$(2): no passing verdict" >&2; exit 1; }
	@echo "$(2): $$(tail -n 1 $(CI_LOGS)/$(2).log)"
endef

# The partitions are tested where they stand, by the top's bench, which their coverage check runs.
ci-design: $(addprefix ci-design-,$(LEVELS))

ci-design-%:
	$(call signoff_run,signoff/$*.toml --only $(if $(filter write_engine,$*),$(TOP_CHECKS),$(PARTITION_CHECKS)) --out $(FLOW_BUILD)/signoff/ci-$*,ci-$*)

# Constraints and taps on each placed partition, and on the top's netlist.
ci-early: $(addprefix ci-early-,$(LEVELS))

ci-early-%: place-%
	$(call signoff_run,signoff/$*.toml --early $(FLOW_BUILD)/$*/3_place.odb --out $(FLOW_BUILD)/signoff/early-$*,early-$*)

# The MAC partition's placement takes some 50 minutes on four threads, so CI checks its constraints
# and taps on the power grid's database.
ci-early-mac_partition: power-mac_partition
	$(call signoff_run,signoff/mac_partition.toml --early $(FLOW_BUILD)/mac_partition/2_power.odb --out $(FLOW_BUILD)/signoff/early-mac_partition,early-mac_partition)

ci-early-write_engine: synth-write_engine
	$(call signoff_run,signoff/write_engine.toml --early $(FLOW_BUILD)/write_engine/synth.v --out $(FLOW_BUILD)/signoff/early-write_engine,early-write_engine)

ci-flow: check-crypto_lane
	LEVEL=crypto_lane openroad -no_splash -exit flow/checks/floorplan_check.tcl

# OWN SIGN-OFF CHECKS
-include flow/checks/checks.mk

# REVISION B
include eco/eco.mk

# SIGN-OFF
# Every level to GDS with the partitions' views taken from their finished layouts, then the
# whole sign-off run at every level, partitions first, the own checks on the final databases,
# and revision B by ECO on them (eco/eco.mk). A level whose flow stops is reported and the
# rest go on; the target fails at the end unless every verdict is a pass.
SIGNOFF_THREADS ?= 8

signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  if ! $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) ABSTRACT_STAGE=finish finish-$$level; then \
	    echo "$$level: the flow stopped before GDS"; failed="$$failed $$level"; continue; \
	  fi; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > $(FLOW_BUILD)/signoff-$$level.log 2>&1; \
	  verdict=$$(tail -n 1 $(FLOW_BUILD)/signoff-$$level.log); \
	  echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts CHECK_STAGE=final REQUIRE_SPEF=1 SIGNOFF_OUT=$(FLOW_BUILD)/signoff || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory signoff-revb || failed="$$failed revision-B"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi

# HAND-OFF VIEWS
include flow/handoff/handoff.mk
