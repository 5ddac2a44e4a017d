# OWN SIGN-OFF CHECKS
# Each check reads the stage CHECK_STAGE of every level: 3_place until routing is in the flow,
# final for sign-off. Scratch goes to CHECK_WORK, and the checks use CHECK_THREADS threads.
CHECK_STAGE ?= 3_place
CHECK_WORK ?= $(FLOW_BUILD)/checks_work
CHECK_THREADS ?= 2
CHECK_LOGS := $(CHECK_WORK)/logs
export CHECK_STAGE CHECK_WORK CHECK_THREADS

# Flat timing reads signoff's layouts and parasitics from SIGNOFF_OUT where they exist, else
# the flow's SPEF beside each netlist. With REQUIRE_SPEF=1 it fails without either.
PYTHON_EXE ?= python3
SIGNOFF_OUT ?= build/signoff
REQUIRE_SPEF ?= 0
export SIGNOFF_OUT REQUIRE_SPEF

CHECK_MODES := func shift
CHECK_CORNERS := SS FF
FLAT_TIMING_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

# The SDC of each mode is read from SDC_DIR: constraints for revision A, eco/constraints for
# revision B.
SDC_DIR ?= constraints
export SDC_DIR

.PHONY: signoff-scripts signoff-scripts-bad check-signoff-xcheck check-signoff-flat-timing

# FLOORPLAN AND DESIGN TARGETS
# Utilization, channels, pin edges, macro and partition orientation, SLVT share, hold repair
# cells, routing layers and scan chains, on the level's database.
check-signoff-floorplan-%:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; LEVEL=$* openroad -no_splash -exit flow/checks/floorplan_check.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/floorplan-$*.log | grep -E '^(FAIL|FLOORPLAN CHECK)|Error' ; \
	  tail -n 1 $(CHECK_LOGS)/floorplan-$*.log | grep -q '^FLOORPLAN CHECK PASS'

# SCAN SHIFT
# A random pattern through every chain of the level's netlist. The top is simulated flat.
check-signoff-scan-%:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; flow/checks/scan_shift.sh $* 2>&1 | tee $(CHECK_LOGS)/scan-$*.log | grep -E '^(FAIL|SCAN SHIFT)|chains,'

# FOUR-STATE RESET
check-signoff-xcheck:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; flow/checks/reset_xcheck.sh 2>&1 | tee $(CHECK_LOGS)/xcheck.log

# FLAT TIMING
# The top with the lanes and u_mac as their netlists, one session for each mode and corner.
check-signoff-flat-timing: $(addprefix check-signoff-flat-timing-,$(FLAT_TIMING_RUNS))

check-signoff-flat-timing-%:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  sta -no_splash -exit flow/checks/flat_timing.tcl > $(CHECK_LOGS)/flat-timing-$*.log 2>&1; \
	  status=$$?; grep -E '^(u_|partition|FAIL|FLAT TIMING|Netlist|Parasitics)|Error' $(CHECK_LOGS)/flat-timing-$*.log; \
	  tail -n 1 $(CHECK_LOGS)/flat-timing-$*.log | grep -q '^FLAT TIMING.* PASS' && [ $$status -eq 0 ]

# TOP-LEVEL CONNECTIVITY
# Stands in for the top's lvs check, which the machine's memory stops (signoff/pending): the
# top's GDS with its blocks replaced by their pins, extracted flat, every signal pin probed.
# It reads the final layout only.
check-signoff-connectivity-%:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; ODB=$(FLOW_BUILD)/$*/final.odb OUT=$(CHECK_WORK)/$*.pins \
	  openroad -python flow/checks/pin_points.py 2>&1 | tee $(CHECK_LOGS)/connectivity-$*.log | grep -E '^pin points|Error'
	@set -o pipefail; GDS=$(FLOW_BUILD)/$*/final.gds PINS=$(CHECK_WORK)/$*.pins TOP=$* \
	  $(PYTHON_EXE) flow/checks/connectivity.py 2>&1 | tee -a $(CHECK_LOGS)/connectivity-$*.log \
	  | grep -E '^(FAIL|CONNECTIVITY CHECK|pins read|opens|shorts|  )'

# CLOCK TREE SLEW
# Every pin of the level's clock tree, from its sign-off netlist and parasitics, in each mode
# at SS, TT and FF. A pin over 75 ps at SS fails; TT and FF are reported.
CLOCK_SLEW_CORNERS := SS TT FF

check-signoff-clock-slew-%:
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    log=$(CHECK_LOGS)/clock-slew-$*-$$mode-$$corner.log; \
	    LEVEL=$* MODE=$$mode CORNER=$$corner NETLIST=$(SIGNOFF_OUT)/$*/layout/final.v \
	      SPEF=$(SIGNOFF_OUT)/$*/parasitics/$$corner.spef VIEW_DIR=$(FLOW_BUILD) \
	      CLOCK_SLEW_LIST=$(CHECK_WORK)/clock-slew-$*-$$mode-$$corner.txt \
	      sta -no_splash -exit flow/checks/clock_slew.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^CLOCK SLEW' $$log || { echo "CLOCK SLEW FAIL $* $$mode $$corner: no result in $$log"; failed=1; }; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# ECO CHECKS
# Cells added, removed, resized or moved by the ECO against revision A, for each partition
# copy and the level's own cells, at most 3% of the level's cells; and setup at SS and FF in
# both modes, where every endpoint that met it in revision A must still meet it.
REVA_BUILD ?= $(FLOW_BUILD)
REVB_BUILD ?= $(FLOW_BUILD)_revb
REVA_SIGNOFF ?= build/signoff
ECO_CHECKS ?= 0

check-signoff-eco-cells-%:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; LEVEL=$* REVA=$(REVA_BUILD) REVB=$(REVB_BUILD) openroad -python flow/checks/eco_cells.py 2>&1 \
	  | tee $(CHECK_LOGS)/eco-cells-$*.log | grep -E '^(PASS|FAIL|ECO CELLS|Revision)'

check-signoff-setup-kept-%:
	@mkdir -p $(CHECK_LOGS) $(CHECK_WORK)/setup-kept
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    for revision in a b; do \
	      if [ $$revision = a ]; then out=$(REVA_SIGNOFF); sdc=constraints; views=$(REVA_BUILD); else out=$(SIGNOFF_OUT); sdc=eco/constraints; views=$(REVB_BUILD); fi; \
	      LEVEL=$* MODE=$$mode CORNER=$$corner SDC_DIR=$$sdc VIEW_DIR=$$views NETLIST=$$out/$*/layout/final.v \
	        SPEF=$$out/$*/parasitics/$$corner.spef OUT=$(CHECK_WORK)/setup-kept/$*-$$mode-$$corner.$$revision.txt \
	        sta -no_splash -exit flow/checks/endpoint_slack.tcl > $(CHECK_LOGS)/setup-kept-$*-$$mode-$$corner.$$revision.log 2>&1; \
	      grep -E '^ENDPOINT SLACK' $(CHECK_LOGS)/setup-kept-$*-$$mode-$$corner.$$revision.log; \
	    done; \
	    python3 flow/checks/setup_kept.py "$* $$mode $$corner" $(CHECK_WORK)/setup-kept/$*-$$mode-$$corner.a.txt \
	      $(CHECK_WORK)/setup-kept/$*-$$mode-$$corner.b.txt || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# ALL CHECKS
# Every check runs, one after another, and the target fails at the end if any of them failed.
SIGNOFF_SCRIPTS := $(foreach level,$(LEVELS),check-signoff-floorplan-$(level)) \
  $(foreach level,$(LEVELS),check-signoff-scan-$(level)) \
  check-signoff-xcheck \
  check-signoff-connectivity-write_engine \
  $(addprefix check-signoff-flat-timing-,$(FLAT_TIMING_RUNS)) \
  $(foreach level,$(LEVELS),check-signoff-clock-slew-$(level)) \
  $(if $(filter 1,$(ECO_CHECKS)),$(foreach level,$(LEVELS),check-signoff-eco-cells-$(level) check-signoff-setup-kept-$(level)))

signoff-scripts:
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  case " $$failed " in *" $$target "*) echo "FAIL  $$target";; *) echo "PASS  $$target";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF SCRIPTS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF SCRIPTS PASS ($(CHECK_STAGE))"

# BAD INPUTS
# Each check is run once on an input that it must reject, and this target fails if one passes.
BAD_WORK := $(CHECK_WORK)/bad

bad-floorplan-%:
	@mkdir -p $(BAD_WORK)
	BAD_DATABASE=$(BAD_WORK)/$*.odb openroad -no_splash -exit tests/cases/floorplan_damage_$*.tcl > $(BAD_WORK)/damage-$*.log 2>&1
	! LEVEL=$* CHECK_STAGE=final ODB=$(BAD_WORK)/$*.odb openroad -no_splash -exit flow/checks/floorplan_check.tcl > $(BAD_WORK)/floorplan-$*.log 2>&1
	@grep -E '^FAIL|FLOORPLAN CHECK' $(BAD_WORK)/floorplan-$*.log

bad-scan:
	@mkdir -p $(BAD_WORK)
	python3 tests/cases/scan_enable_cut.py $(FLOW_BUILD)/crypto_lane/$(CHECK_STAGE).v $(BAD_WORK)/crypto_lane_enable_cut.v
	! SCAN_VARIANT=enable_cut flow/checks/scan_shift.sh crypto_lane $(BAD_WORK)/crypto_lane_enable_cut.v > $(BAD_WORK)/scan.log 2>&1
	@grep -E '^FAIL|SCAN SHIFT' $(BAD_WORK)/scan.log

bad-xcheck:
	@mkdir -p $(BAD_WORK)
	! CHECK_WORK=$(BAD_WORK) flow/checks/reset_xcheck.sh -DXCHECK_NO_CORE_RESET > $(BAD_WORK)/xcheck.log 2>&1
	@grep -E '^FAIL' $(BAD_WORK)/xcheck.log | head -n 8
	@grep -E '^XCHECK' $(BAD_WORK)/xcheck.log

bad-flat-timing:
	@mkdir -p $(BAD_WORK)
	! MODE=func CORNER=SS FLAT_SDC=tests/cases/write_engine.func.tight.sdc \
	  sta -no_splash -exit flow/checks/flat_timing.tcl > $(BAD_WORK)/flat-timing.log 2>&1
	@grep -E '^(u_|FAIL|FLAT TIMING)' $(BAD_WORK)/flat-timing.log

bad-connectivity:
	@mkdir -p $(BAD_WORK)
	ODB=$(FLOW_BUILD)/crypto_lane/final.odb OUT=$(BAD_WORK)/crypto_lane.pins openroad -python flow/checks/pin_points.py > $(BAD_WORK)/pins.log 2>&1
	GDS=$(FLOW_BUILD)/crypto_lane/final.gds TOP=crypto_lane OUT=$(BAD_WORK)/crypto_lane_bar.gds $(PYTHON_EXE) tests/cases/connectivity_damage.py
	! GDS=$(BAD_WORK)/crypto_lane_bar.gds PINS=$(BAD_WORK)/crypto_lane.pins TOP=crypto_lane \
	  $(PYTHON_EXE) flow/checks/connectivity.py > $(BAD_WORK)/connectivity.log 2>&1
	@grep -E '^(FAIL|CONNECTIVITY CHECK|shorts|  short)' $(BAD_WORK)/connectivity.log

# The lane's clock tree with its first leaf buffer made the smallest buffer: the check must
# fail and name a clock pin behind it.
bad-clock-slew:
	@mkdir -p $(BAD_WORK)
	python3 tests/cases/clock_slew_weak_leaf.py $(SIGNOFF_OUT)/crypto_lane/layout/final.v $(BAD_WORK)/crypto_lane_weak_leaf.v
	! LEVEL=crypto_lane MODE=func CORNER=SS NETLIST=$(BAD_WORK)/crypto_lane_weak_leaf.v \
	  SPEF=$(SIGNOFF_OUT)/crypto_lane/parasitics/SS.spef sta -no_splash -exit flow/checks/clock_slew.tcl > $(BAD_WORK)/clock-slew.log 2>&1
	@grep -E '^over .*/CLK ' $(BAD_WORK)/clock-slew.log | head -n 4
	@grep -E '^CLOCK SLEW' $(BAD_WORK)/clock-slew.log

# The top's transmit bus with the middle repeaters of bit 0 made the smallest buffer: the bus
# part of the check must fail and name a pin behind them.
bad-bus-slew:
	@mkdir -p $(BAD_WORK)
	python3 tests/cases/bus_slew_weak_repeater.py $(SIGNOFF_OUT)/write_engine/layout/final.v $(BAD_WORK)/write_engine_weak_bus.v
	! LEVEL=write_engine MODE=func CORNER=SS NETLIST=$(BAD_WORK)/write_engine_weak_bus.v VIEW_DIR=$(FLOW_BUILD) \
	  SPEF=$(SIGNOFF_OUT)/write_engine/parasitics/SS.spef sta -no_splash -exit flow/checks/clock_slew.tcl > $(BAD_WORK)/bus-slew.log 2>&1
	@grep -E '^over bus transmit_middle_0_' $(BAD_WORK)/bus-slew.log | head -n 4
	@grep -E '^(CLOCK|BUS) SLEW' $(BAD_WORK)/bus-slew.log

# The lane's final layout with every 25th cell one site to the right (4%).
bad-eco-cells:
	@mkdir -p $(BAD_WORK)
	ODB=$(FLOW_BUILD)/crypto_lane/final.odb OUT=$(BAD_WORK)/crypto_lane_shifted.odb openroad -python tests/cases/eco_cells_damage.py > $(BAD_WORK)/eco-cells-damage.log 2>&1
	! LEVEL=crypto_lane START=$(FLOW_BUILD)/crypto_lane/final.odb FINAL=$(BAD_WORK)/crypto_lane_shifted.odb \
	  openroad -python flow/checks/eco_cells.py > $(BAD_WORK)/eco-cells.log 2>&1
	@grep -E '^(FAIL|ECO CELLS)' $(BAD_WORK)/eco-cells.log

# Three endpoints, one of which meets setup in revision A and misses it in revision B.
bad-setup-kept:
	! python3 flow/checks/setup_kept.py bad tests/cases/setup_kept_reva.txt tests/cases/setup_kept_revb_lost.txt

signoff-scripts-bad: bad-floorplan-crypto_lane bad-floorplan-write_engine bad-scan bad-xcheck bad-flat-timing bad-connectivity \
  bad-clock-slew bad-bus-slew bad-eco-cells bad-setup-kept
	@echo "SIGNOFF SCRIPTS BAD INPUTS: every check failed on its bad input"
