SHELL := /bin/bash
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -threads 8 -no_init -exit
STAGE := bash scripts/stage.sh

RTL := $(sort $(wildcard rtl/*.sv rtl/*.svh))
# the tile's netlist depends on its own modules alone, so a change in the top leaves it built
RTL_mpe_tile := $(sort $(wildcard rtl/mpe_tile*.sv)) rtl/mpe_clock_gate.sv
RTL_mpe := $(RTL)
FLOW_LIB := flow/common.tcl flow/lib.tcl

.PHONY: help ci ci-flow reset-x

help:
	@echo "make ci         every CI step (the README's test command)"
	@echo "make synth-LEVEL floorplan-LEVEL pdn-LEVEL place-LEVEL views-LEVEL early-LEVEL clean-LEVEL"
	@echo "make ci-flow    mpe_tile through placement"

ci:
	bash scripts/ci.sh

ci-flow: place-mpe_tile

# four-state reset simulation of the whole engine in Icarus, each reset alone
reset-x:
	bash scripts/reset_x_check.sh

# Stages of a level (flow/LEVEL/) chain through their stamps in build/LEVEL/stamp, and each
# runs only when the content of its inputs or of an earlier stage has changed.

synth-%:
	@LEVEL=$* $(STAGE) $* synth - \
	  $(RTL_$*) $(FLOW_LIB) flow/synth.tcl flow/abc.script flow/mpe_clock_gate.v flow/$*/setup.tcl \
	  -- $(YOSYS) -c flow/synth.tcl

floorplan-%: synth-%
	@$(STAGE) $* floorplan synth \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/$*/floorplan.tcl scripts/scan_swap.tcl \
	  -- $(OPENROAD) flow/$*/floorplan.tcl

pdn-%: floorplan-%
	@$(STAGE) $* pdn floorplan \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/$*/pdn.tcl \
	  -- $(OPENROAD) flow/$*/pdn.tcl

place-%: pdn-%
	@$(STAGE) $* place pdn \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/$*/place.tcl constraints/$*.func.sdc \
	  -- $(OPENROAD) flow/$*/place.tcl
	@LEVEL=$* $(STAGE) $* image place $(FLOW_LIB) flow/$*/setup.tcl flow/image.tcl \
	  -- $(OPENROAD) -gui flow/image.tcl

# abstract, timing and min timing views, one corner a session: $(call views,LEVEL,SOURCE,STAMP PREFIX)
define views
	@for corner in SS FF TT; do \
	  LEVEL=$(1) CORNER=$$corner VIEW_SOURCE=$(2) $(STAGE) $(1) $(3)_$${corner,,} $(2) \
	    $(FLOW_LIB) flow/$(1)/setup.tcl flow/views.tcl scripts/min_liberty.py constraints/$(1).func.sdc \
	    -- $(OPENROAD) flow/views.tcl || exit 1; \
	done
endef

views-%: place-%
	$(call views,$*,place,views)

early-%: place-%
	signoff run signoff/$*.toml --early build/$*/place.odb

clean-%:
	rm -rf build/$*

-include flow/mpe.mk
-include flow/backend.mk

# Sign-off of both levels from their routed databases, then the project's own checks. The
# hand-off views are copied to build/handoff. Each level's sign-off is a target of its own, so
# that with make -j2 the tile's runs while the top is built; a FAIL is kept in
# build/LEVEL/signoff.rc and the project's checks still run, and the target fails at the end
# unless both levels and every check passed. The top's run comes last and alone, at 14 jobs.
.PHONY: signoff handoff signoff-mpe_tile signoff-mpe
SIGNOFF_JOBS_mpe_tile := 6
SIGNOFF_JOBS_mpe := 14
# flags for both levels' runs, such as --record to renew runs/signoff.csv from a release run
SIGNOFF_FLAGS :=

# $(call signoff_level,LEVEL)
define signoff_level
	@rm -f build/$(1)/signoff.rc
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_FLAGS); echo $$? >build/$(1)/signoff.rc
endef

signoff-mpe_tile: gds-mpe_tile views-final-mpe_tile scan-sim-mpe_tile image-final-mpe_tile
	$(call signoff_level,mpe_tile)

signoff-mpe: handoff bumps-mpe scan-sim-mpe image-final-mpe signoff-mpe_tile
	$(call signoff_level,mpe)

signoff: signoff-mpe_tile signoff-mpe
	@status=0; \
	for check in reset-x flat-timing check-targets check-floorplan-final; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for level in mpe_tile mpe; do \
	  rc=$$(cat build/$$level/signoff.rc 2>/dev/null || echo missing); \
	  [ "$$rc" = 0 ] || { echo "make signoff: signoff run of $$level failed (exit $$rc)"; status=1; }; \
	done; \
	exit $$status

# The hand-off copies both levels' views from the routed run in build/ to build/handoff and reads
# each one back; it runs no stage. Under make signoff every stage that it copies from is built
# first (GDS, views and scan shift simulation of both levels), since the top's sign-off waits on
# the hand-off; tests/make/order.py checks that order.
ifneq ($(filter signoff signoff-mpe,$(MAKECMDGOALS)),)
handoff: gds-mpe_tile views-final-mpe_tile scan-sim-mpe_tile gds-mpe views-final-mpe scan-sim-mpe
endif
handoff:
	bash scripts/handoff.sh build/handoff

-include flow/checks.mk
