FLOW_OUT ?= build/flow
FLOW_THREADS ?= 4
FLOW_SDC := flow/yarkergate_mag_func.sdc

flow_out := $(abspath $(FLOW_OUT))
results := $(flow_out)/results
FLOW_PLACED := $(results)/3_2_placed.odb
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME
export FLOW_OUT := $(flow_out)
export FLOW_THREADS
export FLOW_SDC := $(abspath $(FLOW_SDC))

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(FLOW_THREADS) \
       WORK_HOME=$(flow_out)/orfs RESULTS_DIR=$(results) LOG_DIR=$(flow_out)/logs/orfs \
       REPORTS_DIR=$(flow_out)/reports/orfs OBJECTS_DIR=$(flow_out)/orfs/objects DONT_USE_CELLS="$(flow_dont_use)"
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

# run one stage script, keeping its log, on the stage's own thread count if it names one
define stage
	@mkdir -p $(flow_out)/logs $(flow_out)/reports $(flow_out)/results
	start=$$(date +%s); FLOW_THREADS=$(or $(2),$(FLOW_THREADS)) openroad -exit -no_init -threads $(or $(2),$(FLOW_THREADS)) \
	  flow/scripts/$(1).tcl > $(flow_out)/logs/$(1).log 2>&1 || { tail -20 $(flow_out)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(flow_out)/logs/stage_times.txt
	@grep -h "^\[WARNING\|^\[ERROR" $(flow_out)/logs/$(1).log | sort | uniq -c | sort -rn | head -5
endef

.PHONY: synth floorplan place check-plan

synth: $(results)/1_synth.v
floorplan: $(results)/2_6_scan.odb
place: $(FLOW_PLACED)

$(results)/1_synth.v: flow/config.mk flow/yarkergate_mag_func.sdc $(wildcard design.json rtl/*.sv)
	$(ORFS) synth
	mkdir -p $(flow_out)/logs $(flow_out)/reports
	cp $(results)/1_2_yosys.v $@
	$(OPENROAD) flow/scripts/cell_count.tcl > $(flow_out)/logs/cell_count.log 2>&1 || (tail $(flow_out)/logs/cell_count.log; exit 1)
	cat $(flow_out)/reports/cells_by_unit.txt

$(flow_out)/die.tcl: $(results)/1_synth.v flow/scripts/size_die.tcl
	$(call stage,size_die)
	head -2 $@

$(results)/2_1_floorplan.odb: $(flow_out)/die.tcl flow/scripts/floorplan.tcl
	$(call stage,floorplan)

$(results)/2_2_macros.odb: $(results)/2_1_floorplan.odb flow/scripts/macros.tcl
	$(call stage,macros)

$(results)/2_3_pins.odb: $(results)/2_2_macros.odb flow/scripts/pins.tcl flow/pin_order.cfg
	$(call stage,pins)

$(results)/2_4_taps.odb: $(results)/2_3_pins.odb flow/scripts/taps.tcl
	$(call stage,taps)

$(results)/2_5_pdn.odb: $(results)/2_4_taps.odb flow/scripts/pdn.tcl
	$(call stage,pdn)

$(results)/2_6_scan.odb: $(results)/2_5_pdn.odb flow/scripts/scan.tcl
	$(call stage,scan)

$(results)/3_1_global.odb: $(results)/2_6_scan.odb flow/scripts/global.tcl $(FLOW_SDC)
	$(call stage,global)

$(results)/3_2_placed.odb: $(results)/3_1_global.odb flow/scripts/detail.tcl $(FLOW_SDC)
	$(call stage,detail)

# the placed design against the floorplan rules, then the bad inputs that the check and the stages must refuse
check-plan: $(results)/3_2_placed.odb
	PLAN_DB=$< $(OPENROAD) scripts/check_plan.tcl
	scripts/check_plan.sh $(flow_out)

# the ECO stage's guide check on the global-route database: passes there, fails with one net's guides off
.PHONY: check-guides
check-guides: $(results)/5_1_grt.odb
	GRT_DB=$< $(OPENROAD) tests/flow_guides_check.tcl

# scan chains stitched by location after placement, then flushed through in simulation
FLOW_STITCHED := $(results)/3_3_stitched.odb
export FLOW_STITCHED

.PHONY: stitch scan-flush

stitch: $(FLOW_STITCHED)

$(FLOW_STITCHED): $(FLOW_PLACED) flow/scripts/stitch.tcl
	$(call stage,stitch)
	cat $(flow_out)/reports/scan_chains.txt

scan-flush: $(FLOW_STITCHED)
	scripts/scan_flush.py
	scripts/scan_flush.py --cases

# one flat module, then the clock tree and routing, outside CI
FLOW_FLAT := $(results)/3_4_flat.odb
FLOW_CTS_INPUT ?= $(FLOW_FLAT)
FLOW_ROUTE_THREADS ?= 12
export FLOW_CTS_INPUT := $(abspath $(FLOW_CTS_INPUT))

.PHONY: flat cts route eco final gds scan-flush-final

$(FLOW_FLAT): $(FLOW_STITCHED) flow/scripts/flatten.tcl
	$(call stage,flatten)

flat: $(FLOW_FLAT)
cts: $(results)/4_2_cts.odb
route: $(results)/5_2_route.odb
eco: $(results)/5_4_vt.odb
final: $(results)/6_final.odb
gds: $(results)/6_final.gds

$(results)/4_1_cts.odb: $(FLOW_CTS_INPUT) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/corners.tcl $(FLOW_SDC)
	$(call stage,cts)

$(results)/4_2_cts.odb: $(results)/4_1_cts.odb flow/scripts/cts_repair.tcl flow/scripts/dont_use.tcl
	$(call stage,cts_repair)

$(results)/5_1_grt.odb: $(results)/4_2_cts.odb flow/scripts/global_route.tcl flow/scripts/dont_use.tcl
	$(call stage,global_route)

# detailed routing alone runs on more threads, pinned like the rest
$(results)/5_2_route.odb: $(results)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(call stage,detail_route,$(FLOW_ROUTE_THREADS))

# timing repair on the extracted wires, and the nets that it changed or that the router's report names
# rerouted, on the routed database
$(results)/5_2_route.spef: $(results)/5_2_route.odb flow/scripts/eco_extract.tcl
	$(call stage,eco_extract)

$(results)/5_3_eco.odb: $(results)/5_2_route.spef flow/scripts/eco_route.tcl flow/scripts/guides.tcl flow/scripts/dont_use.tcl $(FLOW_SDC)
	$(call stage,eco_route,$(FLOW_ROUTE_THREADS))

# threshold-voltage swap on the routed database: no cell moves and no wire changes; the clock step first,
# then the paths in a session of its own, which reads the SDC again
$(results)/5_4_clock.odb: $(results)/5_3_eco.odb flow/scripts/eco_clock.tcl flow/scripts/eco_vt.tcl $(FLOW_SDC)
	$(call stage,eco_clock)

$(results)/5_4_vt.odb: $(results)/5_4_clock.odb flow/scripts/eco_vt.tcl $(FLOW_SDC)
	$(call stage,eco_vt)

$(results)/6_final.odb: $(results)/5_4_vt.odb flow/scripts/final.tcl
	$(call stage,final)

# the same flush on the final netlist, with the clock tree, repair buffers and fill
scan-flush-final: $(results)/6_final.odb
	scripts/scan_flush.py --db $<

# the GDS from the flow's own streaming, with the SLVT cells that repair and the tree use
$(results)/6_final.gds: $(results)/6_final.odb
	mkdir -p $(flow_out)/logs/orfs $(flow_out)/reports/orfs
	$(ORFS) do-gds ASAP7_USE_VT="LVT SLVT"
	test -s $@
