ECO_OUT ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/yarkergate_mag_eco.toml

eco_out := $(abspath $(ECO_OUT))

.PHONY: eco-sources eco-bench

# a copy of the sources with the ECO's patches applied
eco-sources: $(ECO_OUT)/src/design.json

$(ECO_OUT)/src/design.json: design.json $(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv) $(ECO_PATCHES) scripts/eco_sources.sh
	scripts/eco_sources.sh $(ECO_OUT)/src $(ECO_PATCHES)

eco-bench: $(ECO_OUT)/src/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO_OUT) -j 4 --only lock,design,bench --out $(ECO_OUT)/signoff/bench

# the patched copy, synthesised with release 1.1's settings
eco_synth := $(eco_out)/synth/results
eco_verilog = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO_OUT)/src/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(eco_synth)/1_synth.v

$(eco_synth)/1_synth.v: $(ECO_OUT)/src/design.json flow/config.mk flow/yarkergate_mag_func.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(FLOW_THREADS) \
	  WORK_HOME=$(eco_out)/synth/orfs RESULTS_DIR=$(eco_synth) LOG_DIR=$(eco_out)/synth/logs \
	  REPORTS_DIR=$(eco_out)/synth/reports OBJECTS_DIR=$(eco_out)/synth/orfs/objects DONT_USE_CELLS="$(flow_dont_use)" \
	  VERILOG_FILES="$(eco_verilog)" synth
	cp $(eco_synth)/1_2_yosys.v $@

# the edits: registers whose next-state logic changed, and their new cones in the database's names
eco_results := $(eco_out)/results
eco_liberty := $(foreach flavour,LVT SLVT,$(foreach library,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(library))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: eco-edits eco-route eco-final eco-gds

eco-edits: $(eco_out)/edit/edits.tcl
eco-route: $(eco_results)/5_3_eco.odb
eco-final: $(eco_results)/6_final.odb
eco-gds: $(eco_results)/6_final.gds

$(eco_out)/edit/edits.tcl: $(eco_synth)/1_synth.v $(results)/1_synth.v $(results)/6_final.odb eco/changed_cones.py
	mkdir -p $(eco_out)/edit
	python3 eco/changed_cones.py --old $(results)/1_synth.v --new $(eco_synth)/1_synth.v --final $(results)/6_final.v \
	  --liberty $(eco_liberty) --edits $@ --report $(eco_out)/edit/cones.txt --jobs $(FLOW_THREADS)

# the edits on release 1.1's final database, placed and routed
$(eco_results)/5_3_eco.odb: $(eco_out)/edit/edits.tcl $(results)/6_final.odb $(results)/3_3_scan_chains.txt eco/functional_eco.tcl
	@mkdir -p $(eco_out)/logs $(eco_out)/reports $(eco_results)
	start=$$(date +%s); ECO_START_DB=$(results)/6_final.odb ECO_EDITS=$< ECO_CHAINS_IN=$(results)/3_3_scan_chains.txt \
	  FLOW_OUT=$(eco_out) FLOW_THREADS=$(FLOW_ROUTE_THREADS) openroad -exit -no_init -threads $(FLOW_ROUTE_THREADS) \
	  eco/functional_eco.tcl > $(eco_out)/logs/functional_eco.log 2>&1 || { tail -20 $(eco_out)/logs/functional_eco.log; exit 1; }; \
	  echo "functional_eco $$(( $$(date +%s) - start )) s" >> $(eco_out)/logs/stage_times.txt
	grep "^eco:" $(eco_out)/logs/functional_eco.log

# the final stage of release 1.1 on the ECO's routed database, which takes the name that stage reads
$(eco_results)/5_4_vt.odb: $(eco_results)/5_3_eco.odb
	cp $< $@

$(eco_results)/6_final.odb: $(eco_results)/5_4_vt.odb flow/scripts/final.tcl
	start=$$(date +%s); FLOW_OUT=$(eco_out) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/scripts/final.tcl > $(eco_out)/logs/final.log 2>&1 || { tail -20 $(eco_out)/logs/final.log; exit 1; }; \
	  echo "final $$(( $$(date +%s) - start )) s" >> $(eco_out)/logs/stage_times.txt

$(eco_results)/6_final.gds: $(eco_results)/6_final.odb
	mkdir -p $(eco_out)/logs/orfs $(eco_out)/reports/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(FLOW_THREADS) \
	  WORK_HOME=$(eco_out)/orfs RESULTS_DIR=$(eco_results) LOG_DIR=$(eco_out)/logs/orfs \
	  REPORTS_DIR=$(eco_out)/reports/orfs OBJECTS_DIR=$(eco_out)/orfs/objects DONT_USE_CELLS="$(flow_dont_use)" \
	  do-gds ASAP7_USE_VT="LVT SLVT"
	test -s $@

# release 1.1 with ERRORS writable: the whole sign-off of the ECO's configuration (ECO_RECORD=1 writes its
# figures into runs/signoff.csv, for a run whose figures have not been recorded yet), then the project's own
# checks, the IR drop at 1.25 times the power, the pin order and the hand-off views on the ECO's database;
# each runs whatever the others give, and the target fails if any failed
.PHONY: eco-signoff
eco-signoff: $(eco_results)/6_final.gds $(eco_synth)/1_synth.v signoff-views
	@status=0; \
	signoff run $(ECO_CONFIG) -D eco=$(ECO_OUT) -j 8 $(if $(ECO_RECORD),--record) --out $(ECO_OUT)/signoff/full || status=1; \
	python3 eco/frozen_except.py --check $(eco_out)/reports/frozen_changes.txt || status=1; \
	FLOW_OUT=$(eco_out) scripts/scan_flush.py --db $(eco_results)/6_final.odb || status=1; \
	$(MAKE) own-checks FINAL_DB=$(eco_results)/6_final.odb FINAL_NETLIST=$(eco_results)/6_final.v \
	  FINAL_SPEF=$(eco_results)/6_final.spef CHECKS_OUT=$(ECO_OUT)/checks || status=1; \
	$(MAKE) ir-scaled IR_SIGNOFF=$(ECO_OUT)/signoff/full IR_MAPS=$(ECO_OUT)/ir || status=1; \
	scripts/pin_order.py --def $(eco_results)/6_final.def || status=1; \
	cp $(FLOW_OUT)/bumps.txt $(eco_out)/bumps.txt || status=1; \
	$(MAKE) views FLOW_OUT=$(ECO_OUT) SIGNOFF_OUT=$(ECO_OUT)/signoff VIEWS_OUT=$(ECO_OUT)/views || status=1; \
	cat $(eco_out)/logs/stage_times.txt; \
	exit $$status

# the ECO's rows of runs/signoff.csv, which its record check reads, from its last whole sign-off run;
# the block's own rows stay as they are
.PHONY: eco-record
eco-record:
	scripts/record_figures.py $(ECO_OUT)/signoff/full/report.json $(eco_out)/record.csv
	{ grep -v '^yarkergate_mag_eco,' runs/signoff.csv; tail -n +2 $(eco_out)/record.csv; } > $(eco_out)/signoff.csv
	cp $(eco_out)/signoff.csv runs/signoff.csv

# each bad input must be refused with the message on its first line
.PHONY: eco-cases
eco-cases:
	@expected=$$(sed -n '1s/^# expect: //p' tests/cases/eco/frozen_changes_one_short.txt); \
	if python3 eco/frozen_except.py --check tests/cases/eco/frozen_changes_one_short.txt > $(eco_out)/frozen_case.log 2>&1; then \
	  echo "MISS frozen_changes_one_short.txt: passed"; exit 1; \
	fi; \
	grep -q "FAIL: $$expected" $(eco_out)/frozen_case.log || { echo "MISS frozen_changes_one_short.txt: $$(cat $(eco_out)/frozen_case.log)"; exit 1; }; \
	echo "ok   frozen_changes_one_short.txt: $$(cat $(eco_out)/frozen_case.log)"

# release 1.1's whole sign-off and then the ECO's, each status kept
.PHONY: release-1.2
release-1.2:
	@$(MAKE) signoff; signoff_status=$$?; echo "make signoff exit status $$signoff_status"; \
	$(MAKE) eco-signoff; eco_status=$$?; echo "make eco-signoff exit status $$eco_status"; \
	[ $$signoff_status -eq 0 ] && [ $$eco_status -eq 0 ]

# the routed block after the ECO, committed in runs/
.PHONY: eco-picture
eco-picture: $(eco_results)/6_final.odb
	mkdir -p $(eco_out)/logs
	DB=$< DEF=$(eco_out)/final_cells.def openroad -exit -no_init scripts/write_def.tcl > $(eco_out)/logs/write_def_final.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(eco_out)/final_cells.def -rd png=runs/routed_eco.png
