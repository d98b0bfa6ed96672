# Monitor corridor: a metal-only ECO on the released top
# The top's own stages stay as released. This stage starts from the top's
# final database, reserves M7 over the corridor from the keep-out to the
# die's south edge, and reroutes the signal nets that crossed it there in
# three steps: flow/corridor_cut.tcl reserves the corridor and takes out
# those nets' wires, flow/corridor_route.tcl routes them on a scratch copy
# where every other wire is held, and flow/corridor_eco.tcl writes the new
# wires into the database and checks them. The finish and the stream are
# the top's.
CORRIDOR_LAYER ?= M7
CORRIDOR_THREADS ?= 8
CORRIDOR_SETTINGS = CORRIDOR_LAYER=$(CORRIDOR_LAYER) TOP_KEEPOUT=$(TOP_KEEPOUT) TOP_LAYER=$(TOP_ROUTE_LAYER) \
  CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT)
CORRIDOR_ENV = LEVEL=tsdf_top OUT_DIR=$(CORRIDOR) SDC=$(TOP_SDC) SLICE_DIR=$(SLICE) THREADS=$(CORRIDOR_THREADS)

.PHONY: corridor corridor-eco
corridor: $(CORRIDOR)/final.odb $(CORRIDOR)/final.gds $(CORRIDOR)/final.png
corridor-eco: $(CORRIDOR)/eco.odb

$(CORRIDOR)/eco.inputs: $(TOP)/final.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/common.tcl flow/corridor_cut.tcl flow/corridor_route.tcl flow/corridor_eco.tcl \
	  $(TOP_SDCS) $(TOP_LEFS) $<,$(CORRIDOR_SETTINGS) CORRIDOR_THREADS=$(CORRIDOR_THREADS) CORRIDOR_ROUNDS=$(CORRIDOR_ROUNDS))

# Steps 2 and 3 run in rounds: where step 3 finds a design-rule fault of a
# new wire, it notes the place for step 2 to leave and exits with code 3.
CORRIDOR_ROUNDS ?= 4
CORRIDOR_RUN = $(CORRIDOR_ENV) $(CORRIDOR_SETTINGS) $(OPENROAD)

$(CORRIDOR)/eco.odb: $(CORRIDOR)/eco.inputs
	$(call stage,$(CORRIDOR),corridor_cut,START_DB=$(TOP)/final.odb $(CORRIDOR_RUN) flow/corridor_cut.tcl)
	@rm -f $(CORRIDOR)/route_avoid.txt $@
	@for round in $$(seq $(CORRIDOR_ROUNDS)); do \
	  for step in route eco; do \
	    echo "tsdf_top_corridor: corridor_$$step, round $$round"; \
	    log=$(CORRIDOR)/corridor_$${step}_$$round.log; start=$$(date +%s); \
	    LEFS="$(TOP_LEFS)" $(CORRIDOR_RUN) flow/corridor_$$step.tcl > $$log 2>&1; status=$$?; \
	    echo "corridor_$${step}_$$round $$(( $$(date +%s) - start )) s" >> $(CORRIDOR)/runtime.txt; \
	    if [ $$step = eco ] && [ $$status = 3 ]; then grep "^corridor: " $$log | tail -n 2; break; fi; \
	    if [ $$status != 0 ]; then tail -n 25 $$log; echo "corridor_$$step failed, see $$log"; exit 1; fi; \
	    if [ $$step = eco ]; then exit 0; fi; \
	  done; \
	done; \
	echo "the corridor's new wires still had design-rule faults after $(CORRIDOR_ROUNDS) rounds"; exit 1

$(CORRIDOR)/final.inputs: $(CORRIDOR)/eco.odb FORCE
	$(call inputs,flow/setup.tcl flow/finish.tcl $(TOP_SDCS) $<,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb)

$(CORRIDOR)/final.odb: $(CORRIDOR)/final.inputs
	$(call stage,$(CORRIDOR),finish,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb $(CORRIDOR_ENV) $(OPENROAD) flow/finish.tcl)

$(CORRIDOR)/final.def $(CORRIDOR)/final.v $(CORRIDOR)/final.spef: $(CORRIDOR)/final.odb ;

$(CORRIDOR)/final.gds: $(CORRIDOR)/final.def $(SLICE)/final.gds
	$(call stream_top,$(CORRIDOR))

$(CORRIDOR)/final.png: $(CORRIDOR)/final.odb flow/picture.tcl flow/picture.py
	$(call stage,$(CORRIDOR),picture_final,LEVEL=tsdf_top OUT_DIR=$(CORRIDOR) PICTURE=final $(OPENROAD) flow/picture.tcl)

# The corridor before and after the ECO, from the two top GDS files, with
# the keep-out and the corridor where make keepout-access measures them on
# the ECO's database
CORRIDOR_PICTURE ?= runs/img/corridor.png
.PHONY: corridor-picture
corridor-picture: keepout-access $(TOP)/final.gds $(CORRIDOR)/final.gds
	@boxes=$$(grep -o 'Keep-out [0-9. ]* um, south corridor [0-9. ]* um' $(KEEPOUT_DIR)/keepout_access.rst) || \
	  { echo "$(KEEPOUT_DIR)/keepout_access.rst gives no keep-out and south corridor"; exit 1; }; \
	keepout=$$(echo "$$boxes" | sed 's/Keep-out \([0-9. ]*\) um, south corridor .*/\1/'); \
	corridor=$$(echo "$$boxes" | sed 's/.* south corridor \([0-9. ]*\) um/\1/'); \
	klayout -zz -r flow/corridor_picture.py -rd before=$(TOP)/final.gds -rd after=$(CORRIDOR)/final.gds \
	  -rd keepout="$$keepout" -rd corridor="$$corridor" -rd out=$(CORRIDOR_PICTURE)
