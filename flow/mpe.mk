# Top level. The tile enters as the abstract and timing views of its routed run, so the top's
# stages list them among their inputs and rebuild when the tile changes. CI sets
# MPE_TILE_ABSTRACT=early and takes the placed tile's views up to the top's scan stage.

MPE_TILE_ABSTRACT ?= final
ifeq ($(MPE_TILE_ABSTRACT),early)
MPE_TILE_FRONT := build/mpe_tile/early/mpe_tile.lef build/mpe_tile/early/mpe_tile_ss.lib
MPE_TILE_FRONT_TARGET := views-mpe_tile
else
MPE_TILE_FRONT := build/mpe_tile/mpe_tile.lef build/mpe_tile/mpe_tile_ss.lib
MPE_TILE_FRONT_TARGET := views-final-mpe_tile
endif
MPE_FRONT_OPENROAD := env MPE_TILE_ABSTRACT=$(MPE_TILE_ABSTRACT) $(OPENROAD)
MPE_TILE_VIEWS := build/mpe_tile/mpe_tile.lef build/mpe_tile/mpe_tile_ss.lib build/mpe_tile/mpe_tile_ff.lib \
  build/mpe_tile/mpe_tile_ss_min.lib build/mpe_tile/mpe_tile_tt_min.lib build/mpe_tile/mpe_tile_ff_min.lib

.PHONY: synth-mpe floorplan-mpe pdn-mpe place-mpe check-floorplan-mpe check-floorplan

synth-mpe:
	@LEVEL=mpe $(STAGE) mpe synth - \
	  $(RTL) $(FLOW_LIB) flow/synth.tcl flow/abc.script flow/mpe_clock_gate.v flow/mpe/setup.tcl \
	  -- $(YOSYS) -c flow/synth.tcl

floorplan-mpe: synth-mpe $(MPE_TILE_FRONT_TARGET)
	@$(STAGE) mpe floorplan synth \
	  $(FLOW_LIB) flow/mpe/setup.tcl flow/mpe/floorplan.tcl scripts/scan_swap.tcl $(MPE_TILE_FRONT) \
	  -- $(MPE_FRONT_OPENROAD) flow/mpe/floorplan.tcl

pdn-mpe: floorplan-mpe
	@$(STAGE) mpe pdn floorplan \
	  $(FLOW_LIB) flow/mpe/setup.tcl flow/mpe/pdn.tcl \
	  -- $(MPE_FRONT_OPENROAD) flow/mpe/pdn.tcl

place-mpe: pdn-mpe
	@$(STAGE) mpe place pdn \
	  $(FLOW_LIB) flow/mpe/setup.tcl flow/mpe/place.tcl constraints/mpe.func.sdc $(MPE_TILE_FRONT) \
	  -- $(MPE_FRONT_OPENROAD) flow/mpe/place.tcl
	@$(STAGE) mpe image place $(FLOW_LIB) flow/mpe/setup.tcl flow/mpe/image.tcl \
	  -- $(OPENROAD) -gui flow/mpe/image.tcl

# floorplan and scan targets of both levels; fails while the chains are not stitched
check-floorplan-mpe: place-mpe place-mpe_tile
	openroad -python scripts/check_floorplan.py --top build/mpe/place.odb --tile build/mpe_tile/place.odb

# the same check in CI, on the placed tile and the top's floorplan; the chains stay open until they are stitched
check-floorplan: pdn-mpe place-mpe_tile
	openroad -python scripts/check_floorplan.py --top build/mpe/pdn.odb --tile build/mpe_tile/place.odb \
	  --top-floorplan --chains-pending

# The top's feed points in signoff/mpe.bumps.toml are generated from its grid, and must match it.
bumps-mpe: pdn-mpe
	openroad -python scripts/bump_sites.py build/mpe/pdn.odb build/mpe/bumps.toml
	cmp build/mpe/bumps.toml signoff/mpe.bumps.toml

# floorplan and scan checks on both routed databases
check-floorplan-final: final-mpe final-mpe_tile
	openroad -python scripts/check_floorplan.py --top build/mpe/final.odb --tile build/mpe_tile/final.odb

# Scan stitching of the top, and the shift simulation of its chains over the tile's netlist
.PHONY: scan-mpe scan-sim-mpe

scan-mpe: place-mpe
	@$(STAGE) mpe scan place \
	  $(FLOW_LIB) flow/scan.tcl flow/mpe/setup.tcl flow/mpe/scan.tcl constraints/mpe.func.sdc $(MPE_TILE_FRONT) \
	  -- $(MPE_FRONT_OPENROAD) flow/mpe/scan.tcl

scan-sim-mpe: scan-mpe scan-mpe_tile
	@$(STAGE) mpe scan_sim scan \
	  scripts/scan_shift_sim.sh scripts/scan_netlist.tcl tests/scan/scan.vlt tests/scan/scan_shift.sv \
	  tests/scan/mpe_scan_tb.sv tests/scan/icg_model.v $(wildcard tb/macros/*.v) \
	  build/mpe_tile/scan.odb build/mpe_tile/report/scan_chains.txt \
	  -- bash scripts/scan_shift_sim.sh mpe build/mpe/scan_sim build/mpe/scan.odb build/mpe/report/scan_chains.txt \
	  build/mpe_tile/scan.odb build/mpe_tile/report/scan_chains.txt
