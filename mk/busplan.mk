# Bus plan
# bus_plan.tcl traces every slice link on the top's final database, counts
# the two loops and takes each bus's stage slack from the flat runs, and
# rewrites the tables of doc/bus_plan.rst. The plan has no station on any
# link. The tables are written even when flat timing fails, so that they
# show its slack, and the target then fails as well.
BUS_PLAN_DB ?= $(TOP)/final.odb
# Stations per bus, both ways together; an entry such as u_slice3/pgrd 1
# sets one slice's bus.
BUS_STATIONS ?= step 0 pgreq 0 pgwr 0 pgrd 0 evt 0
BUS_PLAN_DIR := $(BUILD)/busplan
BUS_PLAN_ENV = DB=$(BUS_PLAN_DB) STATIONS="$(BUS_STATIONS)" OUT_DIR=$(BUS_PLAN_DIR)

.PHONY: bus-plan bus-plan-fails
bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(BUS_PLAN_ENV) SLACK_DIR=$(FLAT) DOC=doc/bus_plan.rst $(OPENROAD) flow/bus_plan.tcl > $(BUS_PLAN_DIR)/bus_plan.log 2>&1 || status=1; \
	grep -h "^bus plan\|BUS PLAN FAILED" $(BUS_PLAN_DIR)/bus_plan.log || { echo "$(BUS_PLAN_DIR)/bus_plan.log gave no result"; status=1; }; \
	exit $$status

# With BREAK=station the script puts a station on one link in memory, and
# this target passes only when the script then fails on that station.
bus-plan-fails:
	@mkdir -p $(BUS_PLAN_DIR)
	@log=$(BUS_PLAN_DIR)/bus_plan_station.log; \
	if $(BUS_PLAN_ENV) BREAK=station $(OPENROAD) flow/bus_plan.tcl > $$log 2>&1; then \
	  echo "bus_plan.tcl passed a database broken by BREAK=station"; exit 1; \
	elif grep "step: stations 1 on the database" $$log; then \
	  echo "bus_plan.tcl fails with BREAK=station, as it should"; \
	else \
	  tail -n 20 $$log; echo "bus_plan.tcl failed with BREAK=station, but not on the station"; exit 1; \
	fi
