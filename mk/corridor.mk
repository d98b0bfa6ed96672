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
	$(call inputs,flow/setup.tcl flow/common.tcl flow/corridor_cut.tcl flow/corridor_route.tcl flow/corridor_eco.tcl \
	  $(TOP_LEFS) $<,$(CORRIDOR_SETTINGS) CORRIDOR_THREADS=$(CORRIDOR_THREADS))

$(CORRIDOR)/eco.odb: $(CORRIDOR)/eco.inputs
	$(call stage,$(CORRIDOR),corridor_cut,START_DB=$(TOP)/final.odb $(CORRIDOR_ENV) $(CORRIDOR_SETTINGS) $(OPENROAD) flow/corridor_cut.tcl)
	$(call stage,$(CORRIDOR),corridor_route,LEFS="$(TOP_LEFS)" $(CORRIDOR_ENV) $(CORRIDOR_SETTINGS) $(OPENROAD) flow/corridor_route.tcl)
	$(call stage,$(CORRIDOR),corridor_eco,$(CORRIDOR_ENV) $(CORRIDOR_SETTINGS) $(OPENROAD) flow/corridor_eco.tcl)

$(CORRIDOR)/final.inputs: $(CORRIDOR)/eco.odb FORCE
	$(call inputs,flow/setup.tcl flow/finish.tcl $(TOP_SDCS) $<,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb)

$(CORRIDOR)/final.odb: $(CORRIDOR)/final.inputs
	$(call stage,$(CORRIDOR),finish,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb $(CORRIDOR_ENV) $(OPENROAD) flow/finish.tcl)

$(CORRIDOR)/final.def $(CORRIDOR)/final.v $(CORRIDOR)/final.spef: $(CORRIDOR)/final.odb ;

$(CORRIDOR)/final.gds: $(CORRIDOR)/final.def $(SLICE)/final.gds
	$(call stream_top,$(CORRIDOR))

$(CORRIDOR)/final.png: $(CORRIDOR)/final.odb flow/picture.tcl flow/picture.py
	$(call stage,$(CORRIDOR),picture_final,LEVEL=tsdf_top OUT_DIR=$(CORRIDOR) PICTURE=final $(OPENROAD) flow/picture.tcl)
