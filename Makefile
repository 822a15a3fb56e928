SIGNOFF_CONFIG := signoff/yarkergate_mag.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: all test bench coverage mutants early picture picture-final unit model signoff record clean

all: place

include flow.mk
include power.mk
include views.mk
include checks.mk
include eco.mk
include model/model.mk

bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,coverage --out $(SIGNOFF_OUT)/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

early: $(FLOW_PLACED) sram-views
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(FLOW_PLACED) --out $(SIGNOFF_OUT)/early

# layout picture of the placed design, committed in runs/
picture: $(FLOW_PLACED)
	DB=$(FLOW_PLACED) DEF=$(flow_out)/placed.def openroad -exit -no_init scripts/write_def.tcl > $(flow_out)/logs/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(flow_out)/placed.def -rd png=runs/placed.png

# the routed block, committed in runs/
picture-final: $(results)/6_final.odb
	DB=$< DEF=$(flow_out)/final_cells.def openroad -exit -no_init scripts/write_def.tcl > $(flow_out)/logs/write_def_final.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(flow_out)/final_cells.def -rd png=runs/routed.png

unit:
	bash tests/unit/run_all.sh

# the whole sign-off on the final database and GDS, then the project's own checks, the IR drop at 1.25 times
# the power, the pin order and the hand-off views; each runs whatever the others give, and the target fails if any failed
signoff: $(results)/6_final.gds signoff-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) scan-flush-final own-checks || status=1; \
	$(MAKE) ir-scaled || status=1; \
	scripts/pin_order.py --def $(results)/6_final.def || status=1; \
	$(MAKE) views || status=1; \
	cat $(flow_out)/logs/stage_times.txt; \
	exit $$status

# runs/signoff.csv, which the sign-off's record check reads, from the last whole sign-off run
record:
	scripts/record_figures.py $(SIGNOFF_OUT)/full/report.json runs/signoff.csv

test: mutants coverage place check-plan early sram-views-cases

clean:
	rm -rf build/flow build/signoff build/views build/checks
