# REVISION B
# Revision B is revision A's final routed database of each level, changed by the ECO for
# 10 ps of hold uncertainty and a 75 ps transition limit, in a build folder of its own. The
# ECO reads the parasitics that revision A's sign-off run extracted (REVA_SIGNOFF/LEVEL).
REVA_BUILD ?= $(FLOW_BUILD)
REVA_SIGNOFF ?= build/signoff
REVB_BUILD ?= $(FLOW_BUILD)_revb
REVB_SIGNOFF ?= $(REVB_BUILD)/signoff
ECO_THREADS ?= $(THREADS)

.PHONY: eco-revb signoff-revb signoff-scripts-revb

ECO_SCRIPTS := eco/revb.sh eco/eco.tcl eco/route_all.tcl $(wildcard eco/constraints/*) flow/lib/common.tcl flow/lib/finish.tcl \
  flow/lib/abstract.tcl flow/lib/routing.tcl flow/lib/report.tcl

ECO_ROUNDS ?= 6

# ECO ROUNDS, FILL, EXTRACTION AND GDS
# Each round repairs in one session and routes in another: the route takes every signal and
# clock net again on the ECO's placement, since an incremental route that held revision A's
# wires left corner spacing violations against them. The finish and abstract stages are
# revision A's own scripts, run on the ECO's database. A round's layout goes through sign-off's
# parasitics and electrical checks, and the next round starts from it while pins are over the
# limit, ECO_ROUNDS rounds at most (eco/revb.sh). Views are written for the partitions.
$(REVB_BUILD)/%/final.gds: $(REVA_BUILD)/%/final.odb $(REVA_SIGNOFF)/%/parasitics/SS.spef \
    $(REVA_SIGNOFF)/%/parasitics/FF.spef $(ECO_SCRIPTS)
	@env REVA_BUILD=$(REVA_BUILD) REVA_SIGNOFF=$(REVA_SIGNOFF) REVB_BUILD=$(REVB_BUILD) ECO_THREADS=$(ECO_THREADS) \
	  ECO_ROUNDS=$(ECO_ROUNDS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) PARTITIONS="$(PARTITIONS)" eco/revb.sh $*

# The top's ECO reads the partitions' revision B views and streams their revision B GDS.
$(REVB_BUILD)/write_engine/final.gds: $(REVB_BUILD)/crypto_lane/final.gds $(REVB_BUILD)/mac_partition/final.gds

eco-revb-%: $(REVB_BUILD)/%/final.gds
	@echo "$* revision B: $(REVB_BUILD)/$*/final.gds"

eco-revb: $(addprefix eco-revb-,$(LEVELS))

# SIGN-OFF OF REVISION B
# Each level's revision B configuration, partitions first, then the own checks on the
# revision B layouts. The target fails at the end unless every verdict is a pass.
signoff-revb:
	@failed=""; \
	for level in $(LEVELS); do \
	  if ! $(MAKE) --no-print-directory eco-revb-$$level; then \
	    echo "$$level: the ECO stopped before GDS"; failed="$$failed $$level"; continue; \
	  fi; \
	  mkdir -p $(REVB_SIGNOFF); \
	  signoff run signoff/$$level.revb.toml -j $(SIGNOFF_THREADS) -D reva=$(REVA_BUILD) -D revb=$(REVB_BUILD) \
	    --out $(REVB_SIGNOFF)/$$level > $(REVB_SIGNOFF)/$$level.log 2>&1; \
	  verdict=$$(tail -n 1 $(REVB_SIGNOFF)/$$level.log); \
	  echo "$$level revision B: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts-revb || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-revb: not signed off:$$failed"; exit 1; fi

# OWN CHECKS ON REVISION B
# The same checks as for revision A, on the revision B build and sign-off output, and the
# ECO's own: cells changed against revision A, and the clock tree's slew at every corner.
signoff-scripts-revb:
	@$(MAKE) --no-print-directory signoff-scripts FLOW_BUILD=$(REVB_BUILD) SIGNOFF_OUT=$(REVB_SIGNOFF) \
	  SDC_DIR=eco/constraints CHECK_STAGE=final REQUIRE_SPEF=1 \
	  ECO_CHECKS=1 REVA_BUILD=$(REVA_BUILD) REVB_BUILD=$(REVB_BUILD)
