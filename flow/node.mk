# che_node flow

NODE := che_node
NODE_BUILD := build/$(NODE)
COMMA := ,
NODE_STAMPS := $(NODE_BUILD)/stamps
NODE_LOGS := $(NODE_BUILD)/logs
NODE_FLOW := flow/node
NODE_VIEWS := $(NODE_BUILD)/views
# The tile views the node is built on; sign-off reads the routed tile's own
NODE_TILE_VIEWS ?= build/che_tile/views

# Sources
NODE_RTL := $(sort $(wildcard rtl/*.sv))
NODE_SDC := constraints/che_node_func.sdc
NODE_COMMON := flow/common/platform.tcl flow/common/rc.tcl flow/common/checks.tcl flow/scan/scan.tcl \
	$(NODE_FLOW)/read_views.tcl $(NODE_FLOW)/scan_chains.tcl

# Macro views: the kit's SRAMs and the tile's own
NODE_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
NODE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(NODE_TILE_VIEWS)/che_tile.lef
NODE_MACRO_LIBS := $(NODE_SRAM_LIBS) $(foreach corner,ss ff,$(NODE_TILE_VIEWS)/che_tile_$(corner).lib)

# Settings by stage
NODE_PERIOD := 813.8
# Outline from the tile at 58%, 2.24:1, channels at most 12 um (specification, section Floorplan)
NODE_DIE_WIDTH := 895.104
NODE_DIE_HEIGHT := 399.600
NODE_TILE_CHANNEL := 12.0
NODE_ROW_CHANNEL := 12.0
NODE_NOTCH_WIDTH := 0.40
NODE_NOTCH_HEIGHT := 0.45
NODE_MACRO_HALO := 1.0
NODE_SRAM_STRIP := 6.0
NODE_EDGE_FENCE := 20.0
NODE_PILOT_BAND := 3.0
NODE_MESH_WIDTH := 2.0
# Tile halo seen by the power grid alone: the grid then reaches the first row rail of each channel
NODE_PDN_TILE_HALO := 0.5
NODE_PLACE_DENSITY := 0.60
NODE_TOP_LAYER := M7
NODE_CORNERS := ss tt ff
NODE_HOLD_MARGIN := 10
# The repair stage on the routed node's extraction repairs setup past this margin, since
# it routes every signal net again
NODE_ECO_SETUP_MARGIN := 10
# Repair rounds on the routed node (1 or 2); the second sizes for setup on the first's
# extraction. Run N44 took one (its full detailed route took 1 h 51 min on 14 threads).
NODE_ECO_ROUNDS ?= 1
# The last-repair stage's own slew step on routed nets (1) or none (0): with it, the
# stage's incremental global routing did not end within 75 minutes (experiment E24)
NODE_FIX_ROUTED_SLEW ?= 0
# Chains are stitched again by clock leaf after the tree: a leaf may follow one
# whose clock is earlier by at most these steps at FF and SS, and a leaf further
# than the reach past the nearest is passed over
NODE_SCAN_RISE_FF := 4.0
NODE_SCAN_RISE_SS := 8.0
NODE_SCAN_REACH := 40.0
NODE_CTS_SETTINGS := NODE_TOP_LAYER=$(NODE_TOP_LAYER) NODE_HOLD_MARGIN=$(NODE_HOLD_MARGIN) \
	NODE_SCAN_RISE_FF=$(NODE_SCAN_RISE_FF) NODE_SCAN_RISE_SS=$(NODE_SCAN_RISE_SS) NODE_SCAN_REACH=$(NODE_SCAN_REACH)
NODE_ROUTE_ADJUSTMENT := 0.25
NODE_ROUTE_UPPER_ADJUSTMENT := 0.05
NODE_CONGESTION_ITERATIONS := 20
# Detailed routing reports its markers every so many iterations
NODE_ROUTE_DRC_STEP ?= 8
# Repair on the routed estimates and route again (1), or route once (0) and leave the
# repair to the stage on the routed node's extraction. Slew repair on the routed
# estimates had not left its first iteration after more than an hour (runs N29 and E16).
NODE_GRT_REPAIR ?= 0
# Vt recovery keeps every figure at these margins, or where it stood if that was lower, and
# so every endpoint, less a slip. A cell whose output slews over the ceiling at SS keeps its
# flavor, as in the tile.
NODE_VT_SETUP_MARGIN := 10
NODE_VT_HOLD_MARGIN := 10
NODE_VT_SLEW_MARGIN := 10
NODE_VT_SLEW_CEILING := 200
# A slower cell on a side input passes its slew on along a path without touching it: on
# N25's clock-tree database, one batch took 0.31 ps from paths whose cells and nets it
# had left alone, and 0.001 ps from others further off.
NODE_VT_SLIP := 0.1
# The Vt sessions time the routed extraction. Placement estimates (placement) serve only to
# try the stage on a database that is not routed, and the flow never uses them.
NODE_VT_PARASITICS ?= extraction

NODE_FLOORPLAN_SETTINGS := NODE_DIE_WIDTH=$(NODE_DIE_WIDTH) NODE_DIE_HEIGHT=$(NODE_DIE_HEIGHT) NODE_TILE_CHANNEL=$(NODE_TILE_CHANNEL) NODE_ROW_CHANNEL=$(NODE_ROW_CHANNEL) \
	NODE_NOTCH_WIDTH=$(NODE_NOTCH_WIDTH) NODE_NOTCH_HEIGHT=$(NODE_NOTCH_HEIGHT) \
	NODE_MACRO_HALO=$(NODE_MACRO_HALO) NODE_SRAM_STRIP=$(NODE_SRAM_STRIP) NODE_EDGE_FENCE=$(NODE_EDGE_FENCE) NODE_PILOT_BAND=$(NODE_PILOT_BAND)
NODE_PDN_SETTINGS := NODE_MACRO_HALO=$(NODE_MACRO_HALO) NODE_MESH_WIDTH=$(NODE_MESH_WIDTH) NODE_PDN_TILE_HALO=$(NODE_PDN_TILE_HALO)
NODE_PLACE_SETTINGS := NODE_PLACE_DENSITY=$(NODE_PLACE_DENSITY) NODE_TOP_LAYER=$(NODE_TOP_LAYER)

NODE_ENV := DESIGN=$(NODE) BUILD_DIR=$(NODE_BUILD) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) NODE_FLOW=$(NODE_FLOW) NODE_SDC=$(NODE_SDC) NODE_RTL="$(NODE_RTL)" \
	NODE_SRAM_LIBS="$(NODE_SRAM_LIBS)" NODE_MACRO_LEFS="$(NODE_MACRO_LEFS)" NODE_TILE_VIEWS=$(NODE_TILE_VIEWS)

# Run one openroad stage script with its log
node_openroad = $(NODE_ENV) $(1) $(OPENROAD) -no_init -no_splash -exit $(NODE_FLOW)/$(2).tcl 2>&1 | tee $(NODE_LOGS)/$(3).log

.PHONY: node-synth node-floorplan node-place node-cts node-clocks node-grt node-route node-eco node-eco-1 node-vt node-fix node-vt-bad node-antennas node-final node-gds node-views node-sdc node-bumps node-bumps-check node-check node-check-bad node-drop-map node-clean

node-synth: $(NODE_BUILD)/1_synth.v
node-floorplan: $(NODE_BUILD)/2_floorplan.odb
node-place: $(NODE_BUILD)/3_place.odb
node-cts: $(NODE_BUILD)/4_cts.odb
node-clocks: $(NODE_BUILD)/4_1_clocks.odb
node-grt: $(NODE_BUILD)/5_1_grt.odb
node-route: $(NODE_BUILD)/5_2_route.odb
node-eco: $(NODE_BUILD)/5_3_eco.odb
node-eco-1: $(NODE_BUILD)/5_3_eco_1.odb
node-vt: $(NODE_BUILD)/5_4_vt.odb
node-fix: $(NODE_BUILD)/5_5_fix.odb
node-antennas: $(NODE_BUILD)/reports/5_3_antennas.rpt
node-final: $(NODE_BUILD)/6_final.odb
node-gds: $(NODE_BUILD)/6_final.gds
node-views: $(NODE_VIEWS)/$(NODE).lef $(foreach corner,$(NODE_CORNERS),$(NODE_VIEWS)/$(NODE)_$(corner).lib)
node-sdc: $(foreach mode,func shift,$(foreach corner,$(NODE_CORNERS),$(NODE_VIEWS)/$(NODE)_$(mode)_$(corner).sdc))

$(NODE_LOGS):
	mkdir -p $@

# Stamps hold the hash of each stage's inputs and settings, and change only with their content
$(NODE_STAMPS)/synth: $(NODE_RTL) $(NODE_FLOW)/synth.tcl flow/common/synth_map.tcl flow/common/platform.tcl flow/common/abc_delay.script FORCE
	@STAMP_SETTINGS="$(NODE_PERIOD) $(NODE_SRAM_LIBS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/floorplan: $(NODE_BUILD)/1_synth.v $(NODE_FLOW)/floorplan.tcl $(NODE_COMMON) $(NODE_SDC) \
		$(NODE_MACRO_LEFS) $(NODE_MACRO_LIBS) FORCE
	@STAMP_SETTINGS="$(NODE_FLOORPLAN_SETTINGS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/pdn: $(NODE_BUILD)/2_1_floorplan.odb $(NODE_FLOW)/pdn.tcl $(NODE_FLOW)/sram_rails.tcl $(NODE_COMMON) FORCE
	@STAMP_SETTINGS="$(NODE_PDN_SETTINGS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/place: $(NODE_BUILD)/2_floorplan.odb $(NODE_FLOW)/place.tcl $(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_PLACE_SETTINGS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/cts: $(NODE_BUILD)/3_place.odb $(NODE_FLOW)/cts.tcl $(NODE_FLOW)/clock_lines.tcl $(NODE_COMMON) $(NODE_SDC) \
		$(foreach corner,ss ff,$(NODE_TILE_VIEWS)/che_tile_func_$(corner).sdc) FORCE
	@STAMP_SETTINGS="$(NODE_CTS_SETTINGS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/clocks: $(NODE_BUILD)/4_cts.odb $(NODE_FLOW)/route_clocks.tcl $(NODE_FLOW)/clock_spef.tcl $(NODE_FLOW)/clock_routes.tcl \
		$(NODE_FLOW)/eco_timing.tcl $(NODE_FLOW)/corners.tcl \
		$(NODE_FLOW)/clock_lines.tcl flow/common/route.tcl flow/common/names.tcl flow/common/extraction.tcl $(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/grt: $(NODE_BUILD)/4_1_clocks.odb $(NODE_FLOW)/global_route.tcl $(NODE_FLOW)/capacity.tcl $(NODE_FLOW)/clock_lines.tcl $(NODE_FLOW)/clock_routes.tcl \
		flow/common/route.tcl $(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER) $(NODE_HOLD_MARGIN) $(NODE_ROUTE_ADJUSTMENT) $(NODE_ROUTE_UPPER_ADJUSTMENT) $(NODE_CONGESTION_ITERATIONS) $(NODE_GRT_REPAIR)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/route: $(NODE_BUILD)/5_1_grt.odb $(NODE_FLOW)/detail_route.tcl $(NODE_FLOW)/access_points.tcl $(NODE_FLOW)/clock_routes.tcl $(NODE_FLOW)/clock_lines.tcl \
		flow/common/route.tcl $(NODE_COMMON) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/eco: $(NODE_BUILD)/5_2_route.odb $(NODE_FLOW)/eco.tcl $(NODE_FLOW)/eco_timing.tcl $(NODE_FLOW)/corners.tcl $(NODE_FLOW)/capacity.tcl \
		$(NODE_FLOW)/shift_hold.tcl $(NODE_FLOW)/hold_trim.tcl $(NODE_FLOW)/far_leaves.tcl $(NODE_FLOW)/access_points.tcl $(NODE_FLOW)/clock_routes.tcl \
		$(NODE_FLOW)/clock_lines.tcl flow/common/route.tcl flow/common/extraction.tcl flow/common/names.tcl \
		$(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER) $(NODE_HOLD_MARGIN) $(NODE_ECO_SETUP_MARGIN) $(NODE_ROUTE_ADJUSTMENT) $(NODE_ROUTE_UPPER_ADJUSTMENT) $(NODE_CONGESTION_ITERATIONS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/eco_2: $(NODE_BUILD)/5_3_eco_1.odb $(NODE_STAMPS)/eco FORCE
	@STAMP_SETTINGS="$(NODE_ECO_ROUNDS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/vt: $(NODE_BUILD)/5_3_eco.odb $(NODE_FLOW)/vt_recovery.tcl $(NODE_FLOW)/vt_check.tcl flow/common/vt_apply.tcl flow/common/vt.tcl \
		$(NODE_FLOW)/clock_lines.tcl flow/common/route.tcl flow/common/names.tcl flow/common/extraction.tcl $(NODE_COMMON) \
		$(NODE_SDC) constraints/che_node_shift.sdc $(NODE_SRAM_LIBS) $(foreach corner,$(NODE_CORNERS),$(NODE_TILE_VIEWS)/che_tile_$(corner).lib) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER) $(NODE_VT_SETUP_MARGIN) $(NODE_VT_HOLD_MARGIN) $(NODE_VT_SLEW_MARGIN) $(NODE_VT_SLEW_CEILING) $(NODE_VT_SLIP) $(NODE_VT_PARASITICS)" \
		flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/fix: $(NODE_BUILD)/5_4_vt.odb $(NODE_BUILD)/5_4_vt_after_func.spef $(NODE_FLOW)/fix.tcl $(NODE_FLOW)/guides.tcl $(NODE_FLOW)/eco_timing.tcl \
		$(NODE_FLOW)/corners.tcl $(NODE_FLOW)/capacity.tcl $(NODE_FLOW)/shift_hold.tcl $(NODE_FLOW)/access_points.tcl \
		$(NODE_FLOW)/clock_lines.tcl flow/common/route.tcl flow/common/extraction.tcl flow/common/names.tcl \
		$(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER) $(NODE_HOLD_MARGIN) $(NODE_ECO_SETUP_MARGIN) $(NODE_ROUTE_ADJUSTMENT) $(NODE_ROUTE_UPPER_ADJUSTMENT) $(NODE_CONGESTION_ITERATIONS) $(NODE_FIX_ROUTED_SLEW)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/antennas: $(NODE_BUILD)/5_5_fix.odb $(NODE_FLOW)/antennas.tcl $(NODE_COMMON) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/final: $(NODE_BUILD)/5_5_fix.odb $(NODE_FLOW)/final.tcl flow/common/route.tcl flow/common/names.tcl flow/common/extraction.tcl $(NODE_COMMON) $(NODE_SDC) FORCE
	@STAMP_SETTINGS="$(NODE_TOP_LAYER)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/views: $(NODE_BUILD)/6_final.odb $(NODE_BUILD)/6_final.spef $(NODE_FLOW)/views.tcl flow/common/views.tcl \
		$(NODE_COMMON) $(NODE_SDC) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/sdc: $(NODE_BUILD)/6_final.odb $(NODE_BUILD)/6_final.spef $(NODE_FLOW)/handoff_sdc.tcl flow/common/handoff_sdc.tcl \
		$(NODE_COMMON) $(NODE_SDC) constraints/che_node_shift.sdc FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

$(NODE_STAMPS)/gds: $(NODE_BUILD)/6_final.odb build/che_tile/6_final.gds scripts/stream_gds.py FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

# Stages
$(NODE_BUILD)/1_synth.v: $(NODE_STAMPS)/synth | $(NODE_LOGS)
	$(NODE_ENV) NODE_CLOCK_PERIOD=$(NODE_PERIOD) $(YOSYS) -c $(NODE_FLOW)/synth.tcl 2>&1 | tee $(NODE_LOGS)/1_synth.log

$(NODE_BUILD)/2_1_floorplan.odb: $(NODE_STAMPS)/floorplan | $(NODE_LOGS)
	$(call node_openroad,$(NODE_FLOORPLAN_SETTINGS),floorplan,2_1_floorplan)

$(NODE_BUILD)/2_floorplan.odb: $(NODE_STAMPS)/pdn | $(NODE_LOGS)
	$(call node_openroad,$(NODE_PDN_SETTINGS),pdn,2_2_pdn)

$(NODE_BUILD)/3_place.odb: $(NODE_STAMPS)/place | $(NODE_LOGS)
	$(call node_openroad,$(NODE_PLACE_SETTINGS),place,3_place)

$(NODE_BUILD)/4_cts.odb: $(NODE_STAMPS)/cts | $(NODE_LOGS)
	$(call node_openroad,$(NODE_CTS_SETTINGS),cts,4_cts)

# The clock distribution is routed alone and held, and its wires are extracted in a
# session that writes no database
$(NODE_BUILD)/4_1_clocks.odb: $(NODE_STAMPS)/clocks | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) CLOCK_PASS=first,route_clocks,4_1_clocks_first)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ECO_STAGE=4_1_clocks_first_spef ECO_DATABASE=4_1_clocks_first.odb ECO_SPEF=4_1_clocks_first.spef ECO_REPORT=0,eco_timing,4_1_clocks_first_spef)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) CLOCK_PASS=trim,route_clocks,4_1_clocks)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER),clock_spef,4_1_clocks_spef)

$(NODE_BUILD)/4_1_clocks.spef: $(NODE_BUILD)/4_1_clocks.odb

$(NODE_BUILD)/5_1_grt.odb: $(NODE_STAMPS)/grt | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) NODE_HOLD_MARGIN=$(NODE_HOLD_MARGIN) ROUTE_ADJUSTMENT=$(NODE_ROUTE_ADJUSTMENT) ROUTE_UPPER_ADJUSTMENT=$(NODE_ROUTE_UPPER_ADJUSTMENT) ROUTE_CONGESTION_ITERATIONS=$(NODE_CONGESTION_ITERATIONS) NODE_GRT_REPAIR=$(NODE_GRT_REPAIR),global_route,5_1_grt)

$(NODE_BUILD)/5_2_route.odb: $(NODE_STAMPS)/route | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ROUTE_DRC_STEP=$(NODE_ROUTE_DRC_STEP),detail_route,5_2_route)

# Repair on the routed node's own extraction, and route the changed nets again
# Each extraction runs in a session that writes no database, since it drops the
# router's patches: before the repair, and after it for the report.
# Two rounds, each repairing slew, setup and hold: the first on the route's
# extraction, the second on the first round's. Nets that the first round's repair
# judged on straight estimates came out of the full route up to three times as long
# (run E19), and the second round sees them as routed.
NODE_ECO_ENV = NODE_TOP_LAYER=$(NODE_TOP_LAYER) NODE_HOLD_MARGIN=$(NODE_HOLD_MARGIN) NODE_SETUP_MARGIN=$(NODE_ECO_SETUP_MARGIN) \
	ROUTE_ADJUSTMENT=$(NODE_ROUTE_ADJUSTMENT) ROUTE_UPPER_ADJUSTMENT=$(NODE_ROUTE_UPPER_ADJUSTMENT) ROUTE_CONGESTION_ITERATIONS=$(NODE_CONGESTION_ITERATIONS)
$(NODE_BUILD)/5_3_eco_1.odb: $(NODE_STAMPS)/eco | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ECO_STAGE=5_3_eco_extract ECO_DATABASE=5_2_route.odb ECO_SPEF=5_3_eco_routed.spef ECO_REPORT=0,eco_timing,5_3_eco_extract)
	$(call node_openroad,$(NODE_ECO_ENV) ECO_NAME=5_3_eco_1 ECO_INPUT=5_2_route.odb ECO_INPUT_SPEF=5_3_eco_routed.spef ECO_SLEW_REPAIR=1 ECO_SETUP_MOVES=sizeup$(COMMA)swap$(COMMA)buffer,eco,5_3_eco_1)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ECO_STAGE=5_3_eco_1_report ECO_DATABASE=5_3_eco_1.odb ECO_SPEF=5_3_eco_1.spef ECO_REPORT=1,eco_timing,5_3_eco_1_report)

# NODE_ECO_ROUNDS = 1 takes the first round's database and extraction as the stage's
$(NODE_BUILD)/5_3_eco.odb: $(NODE_STAMPS)/eco_2 | $(NODE_LOGS)
	@if [ "$(NODE_ECO_ROUNDS)" = 1 ]; then \
		cp $(NODE_BUILD)/5_3_eco_1.spef $(NODE_BUILD)/5_3_eco.spef && cp $(NODE_BUILD)/5_3_eco_1.odb $@; \
	elif [ "$(NODE_ECO_ROUNDS)" != 2 ]; then \
		echo "NODE_ECO_ROUNDS must be 1 or 2, not $(NODE_ECO_ROUNDS)" >&2; exit 1; \
	fi
	@if [ "$(NODE_ECO_ROUNDS)" = 2 ]; then \
		$(call node_openroad,$(NODE_ECO_ENV) ECO_NAME=5_3_eco ECO_INPUT=5_3_eco_1.odb ECO_INPUT_SPEF=5_3_eco_1.spef ECO_SLEW_REPAIR=1 ECO_SETUP_MOVES=sizeup$(COMMA)swap$(COMMA)buffer,eco,5_3_eco) && \
		$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ECO_STAGE=5_3_eco_report ECO_DATABASE=5_3_eco.odb ECO_SPEF=5_3_eco.spef ECO_REPORT=1,eco_timing,5_3_eco_report); \
	fi

# Vt recovery, with each mode timed before and after in sessions of its own
NODE_VT_ENV = NODE_TOP_LAYER=$(NODE_TOP_LAYER) VT_SETUP_MARGIN=$(NODE_VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(NODE_VT_HOLD_MARGIN) \
	VT_SLEW_MARGIN=$(NODE_VT_SLEW_MARGIN) VT_SLEW_CEILING=$(NODE_VT_SLEW_CEILING) VT_SLIP=$(NODE_VT_SLIP) VT_PARASITICS=$(NODE_VT_PARASITICS)
node_vt_check = $(call node_openroad,$(NODE_VT_ENV) CHECK_DATABASE=$(1) CHECK_ROLE=$(2) CHECK_MODE=$(3) $(4),vt_check,5_4_vt_$(2)_$(3))

$(NODE_BUILD)/5_4_vt.odb: $(NODE_STAMPS)/vt | $(NODE_LOGS)
	$(call node_vt_check,5_3_eco.odb,before,func)
	$(call node_vt_check,5_3_eco.odb,before,shift,NODE_SDC=constraints/che_node_shift.sdc)
	$(call node_openroad,$(NODE_VT_ENV),vt_recovery,5_4_vt)
	$(NODE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/common/vt_apply.tcl 2>&1 | tee $(NODE_LOGS)/5_4_vt_apply.log
	$(call node_vt_check,5_4_vt_recovered.odb,after,func)
	$(call node_vt_check,5_4_vt_recovered.odb,after,shift,NODE_SDC=constraints/che_node_shift.sdc)
	cp $(NODE_BUILD)/5_4_vt_recovered.odb $@

$(NODE_BUILD)/5_4_vt_after_func.spef: $(NODE_BUILD)/5_4_vt.odb

# Last repairs on the Vt stage's extraction, routing only the nets they change,
# and the stage's timing on its own extraction in a session that writes no database
$(NODE_BUILD)/5_5_fix.odb: $(NODE_STAMPS)/fix | $(NODE_LOGS)
	$(call node_openroad,$(NODE_ECO_ENV) FIX_NAME=5_5_fix FIX_INPUT=5_4_vt.odb FIX_INPUT_SPEF=5_4_vt_after_func.spef FIX_ROUTED_SLEW=$(NODE_FIX_ROUTED_SLEW),fix,5_5_fix)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) ECO_STAGE=5_5_fix_report ECO_DATABASE=5_5_fix.odb ECO_SPEF=5_5_fix.spef ECO_REPORT=1,eco_timing,5_5_fix_report)

# The antenna check runs beside the final stage (make -j2 node-final node-antennas)
$(NODE_BUILD)/reports/5_3_antennas.rpt: $(NODE_STAMPS)/antennas | $(NODE_LOGS)
	$(call node_openroad,,antennas,5_3_antennas)

$(NODE_BUILD)/6_final.odb: $(NODE_STAMPS)/final | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER),final,6_final)

$(NODE_BUILD)/6_final.spef $(NODE_BUILD)/6_final.v: $(NODE_BUILD)/6_final.odb

# The tiles' layout goes in from the tile's own GDS; the SRAMs stay abstract
$(NODE_BUILD)/6_final.gds: $(NODE_STAMPS)/gds | $(NODE_LOGS)
	$(call stream_gds,$(NODE_BUILD)/6_final.def,$(NODE),$(NODE_MACRO_LEFS),build/che_tile/6_final.gds,$@) 2>&1 | tee $(NODE_LOGS)/6_gds.log

# Views for chip integration, one corner or mode a session
$(NODE_VIEWS)/$(NODE).lef: $(NODE_STAMPS)/views | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) VIEW=lef,views,views_lef)

$(NODE_VIEWS)/$(NODE)_%.lib: $(NODE_STAMPS)/views | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) VIEW=$*,views,views_$*)

# Hand-off constraints of each mode and corner, with the flow's own timing of them
$(NODE_VIEWS)/$(NODE)_%.sdc $(NODE_VIEWS)/$(NODE)_%.timing: $(NODE_STAMPS)/sdc | $(NODE_LOGS)
	$(call node_openroad,NODE_TOP_LAYER=$(NODE_TOP_LAYER) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)),handoff_sdc,handoff_sdc_$*)

# The sign-off configuration reads the bump feed points from a committed copy
node-bumps: $(NODE_BUILD)/2_floorplan.odb
	cp $(NODE_BUILD)/bumps.toml signoff/che_node_bumps.toml

node-bumps-check: $(NODE_BUILD)/2_floorplan.odb
	cmp $(NODE_BUILD)/bumps.toml signoff/che_node_bumps.toml

# Hold the placed node and tile to the floorplan and scan targets
node-check: $(NODE_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --node $(NODE_BUILD)/3_place.odb --tile build/che_tile/3_place.odb

# Static drop of the placed node at TT, fed at the bump points, and its picture around the hub
# The tiles load their supply pins with the power of the tile's own sign-off run.
NODE_DROP := $(NODE_BUILD)/drop
NODE_DROP_TILE_MW ?= 13.33
node-drop-map: $(NODE_BUILD)/3_place.odb | $(NODE_LOGS)
	mkdir -p $(NODE_DROP)
	$(NODE_ENV) DROP_DATABASE=$< DROP_SOURCES=signoff/che_node_bumps.toml DROP_OUT=$(NODE_DROP) DROP_SUPPLY=0.7 \
		DROP_TILE_MW=$(NODE_DROP_TILE_MW) $(OPENROAD) -no_init -no_splash -exit scripts/drop_map.tcl 2>&1 | tee $(NODE_LOGS)/drop_map.log
	PICTURE_DB=$< PICTURE_BOXES=$(NODE_DROP)/boxes.txt $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl
	python3 scripts/drop_picture.py --boxes $(NODE_DROP)/boxes.txt --supply 0.7 --scale-mv 10 \
		--window 530 0 760 222 --width 460 --out $(NODE_DROP)/hub_vdd.png $(NODE_DROP)/VDD.voltage.csv

# Passes only when the check misses the 17 um row channel of its bad input, and only that
NODE_CHECK_BAD := tests/cases/floorplan_bad
node-check-bad: | $(NODE_LOGS)
	@set +e; python3 scripts/check_floorplan.py --outline-only --node $(NODE_CHECK_BAD)/row_channel.def \
		--lef $(NODE_CHECK_BAD)/che_tile_outline.lef 2>&1 | tee $(NODE_LOGS)/check_floorplan_bad.log; \
	status=$${PIPESTATUS[0]}; set -e; \
	if [ $$status -eq 1 ] && grep -q '^  FAIL  row channel 17.00' $(NODE_LOGS)/check_floorplan_bad.log \
			&& grep -q '^check_floorplan: FAIL, [0-9]* passed, 1 failed' $(NODE_LOGS)/check_floorplan_bad.log; then \
		echo "check_floorplan: missed the 17 um row channel of its bad input, as it must"; \
	else \
		echo "check_floorplan: did not miss the row channel of its bad input (exit $$status)"; exit 1; \
	fi

# Passes only when the Vt stage's judge misses setup at SS on its bad input, and only that
NODE_VT_BAD := tests/cases/vt_bad
node-vt-bad: | $(NODE_LOGS)
	@set +e; echo 'source flow/common/vt.tcl; exit [expr {[vt_judge func $(NODE_VT_BAD)/before_func.txt $(NODE_VT_BAD)/after_func.txt \
		{setup $(NODE_VT_SETUP_MARGIN) hold $(NODE_VT_HOLD_MARGIN) slew $(NODE_VT_SLEW_MARGIN) slip $(NODE_VT_SLIP)}] ? 1 : 0}]' \
		| tclsh 2>&1 | tee $(NODE_LOGS)/vt_judge_bad.log; \
	status=$${PIPESTATUS[1]}; set -e; \
	if [ $$status -eq 1 ] && grep -q '^5_4_vt func setup_ss .* MISSED$$' $(NODE_LOGS)/vt_judge_bad.log \
			&& [ $$(grep -c 'MISSED$$' $(NODE_LOGS)/vt_judge_bad.log) -eq 1 ]; then \
		echo "vt_judge: missed setup at SS of its bad input, as it must"; \
	else \
		echo "vt_judge: did not miss setup at SS alone on its bad input (exit $$status)"; exit 1; \
	fi

node-clean:
	rm -rf $(NODE_BUILD)
