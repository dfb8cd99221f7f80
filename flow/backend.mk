# Back end of each level after placement: clock tree, routing, extraction, GDS and the views of
# the routed block. The scan stages are level-specific and come first.

.PHONY: scan-mpe_tile scan-sim-mpe_tile views-final-mpe_tile gds-mpe_tile gds-mpe

scan-mpe_tile: place-mpe_tile
	@$(STAGE) mpe_tile scan place \
	  $(FLOW_LIB) flow/scan.tcl flow/mpe_tile/setup.tcl flow/mpe_tile/scan.tcl constraints/mpe_tile.func.sdc \
	  -- $(OPENROAD) flow/mpe_tile/scan.tcl

scan-sim-mpe_tile: scan-mpe_tile
	@$(STAGE) mpe_tile scan_sim scan \
	  scripts/scan_shift_sim.sh scripts/scan_netlist.tcl tests/scan/scan.vlt tests/scan/scan_shift.sv \
	  tests/scan/mpe_tile_scan_tb.sv tests/scan/icg_model.v \
	  -- bash scripts/scan_shift_sim.sh mpe_tile build/mpe_tile/scan_sim build/mpe_tile/scan.odb \
	  build/mpe_tile/report/scan_chains.txt

cts-%: scan-%
	@$(STAGE) $* cts scan \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/backend.tcl flow/$*/cts.tcl scripts/clock_report.tcl \
	  constraints/$*.func.sdc $(CTS_VIEWS_$*) \
	  -- $(OPENROAD) flow/$*/cts.tcl
	@for corner in SS TT FF; do \
	  LEVEL=$* CLOCK_ODB=build/$*/cts.odb CORNER=$$corner CLOCK_REPORT=build/$*/report/clock_$${corner,,}.txt \
	  $(STAGE) $* clock_$${corner,,} cts \
	    $(FLOW_LIB) flow/$*/setup.tcl scripts/clock_report.tcl constraints/$*.func.sdc \
	    -- $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# global routing with its repair, then detailed routing, each a stage of its own. The top's
# detailed route runs alone on the machine, at 14 threads.
ROUTE_THREADS_mpe_tile := 8
ROUTE_THREADS_mpe := 14
route-%: cts-%
	@LEVEL=$* $(STAGE) $* groute cts \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/backend.tcl flow/groute.tcl constraints/$*.func.sdc $(CTS_VIEWS_$*) \
	  -- $(OPENROAD) flow/groute.tcl
	@LEVEL=$* $(STAGE) $* route groute \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/route.tcl \
	  -- openroad -threads $(ROUTE_THREADS_$*) -no_init -exit flow/route.tcl

# The ECO repairs what extraction shows on the routed database and routes the change; setup
# misses that its reroute leaves are mended by threshold swaps, which keep every wire.
eco-%: route-%
	@LEVEL=$* EXTRACT_ODB=build/$*/route.odb EXTRACT_SPEF=build/$*/route.spef $(STAGE) $* route_spef route \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/extract.tcl \
	  -- $(OPENROAD) flow/extract.tcl
	@LEVEL=$* $(STAGE) $* eco route_spef \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/backend.tcl flow/eco.tcl $(wildcard flow/$*/eco_route.tcl) \
	  constraints/$*.func.sdc $(CTS_VIEWS_$*) \
	  -- $(OPENROAD) flow/eco.tcl
	@LEVEL=$* EXTRACT_ODB=build/$*/eco.odb EXTRACT_SPEF=build/$*/eco.spef $(STAGE) $* eco_spef eco \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/extract.tcl \
	  -- $(OPENROAD) flow/extract.tcl
	@LEVEL=$* $(STAGE) $* eco_vt eco_spef \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/backend.tcl flow/eco_vt.tcl $(wildcard flow/$*/port_clocks.tcl) \
	  constraints/$*.func.sdc $(CTS_VIEWS_$*) \
	  -- $(OPENROAD) flow/eco_vt.tcl

final-%: eco-%
	@LEVEL=$* $(STAGE) $* final eco_vt \
	  $(FLOW_LIB) flow/$*/setup.tcl flow/backend.tcl flow/final.tcl constraints/$*.func.sdc $(CTS_VIEWS_$*) \
	  -- $(OPENROAD) flow/final.tcl

gds-mpe_tile: final-mpe_tile
	@$(STAGE) mpe_tile gds final scripts/stream_gds.sh \
	  -- bash scripts/stream_gds.sh mpe_tile

views-final-mpe_tile: final-mpe_tile
	$(call views,mpe_tile,final,views_final)

# the top's stages from the clock tree on time the routed tile
CTS_VIEWS_mpe := $(MPE_TILE_VIEWS)
cts-mpe: views-final-mpe_tile

gds-mpe: final-mpe gds-mpe_tile
	@$(STAGE) mpe gds final scripts/stream_gds.sh build/mpe_tile/final.gds \
	  -- bash scripts/stream_gds.sh mpe build/mpe_tile/mpe_tile.lef build/mpe_tile/final.gds \
	  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef "")

views-final-mpe: final-mpe
	$(call views,mpe,final,views_final)

# layout pictures of the routed levels
image-final-mpe_tile: final-mpe_tile
	@LEVEL=mpe_tile IMAGE_SOURCE=final $(STAGE) mpe_tile image_final final $(FLOW_LIB) flow/mpe_tile/setup.tcl flow/image.tcl \
	  -- $(OPENROAD) -gui flow/image.tcl

image-final-mpe: final-mpe
	@IMAGE_SOURCE=final $(STAGE) mpe image_final final $(FLOW_LIB) flow/mpe/setup.tcl flow/mpe/image.tcl \
	  -- $(OPENROAD) -gui flow/mpe/image.tcl
