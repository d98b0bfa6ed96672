# Bus plan
# bus_plan.tcl traces every slice link and clock trunk on the top's final
# database, counts the two loops, takes each bus's stage slack from the
# flat runs and the testbench's figures from the top's sign-off run, and
# rewrites the tables of doc/bus_plan.rst. The plan has no station on any
# link. The tables are written even when flat timing fails, so that they
# show its slack, and the target then fails as well. bus-plan runs flat
# timing first; bus-plan-tables takes the flat runs as they stand.
BUS_PLAN_DB ?= $(CORRIDOR)/final.odb
# Stations per bus, both ways together; an entry such as u_slice3/pgrd 1
# sets one slice's bus.
BUS_STATIONS ?= step 0 pgreq 0 pgwr 0 pgrd 0 evt 0
BUS_PLAN_DIR ?= $(BUILD)/busplan
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_IMAGE ?= runs/img/top_buses.png
BUS_PLAN_BENCH ?= $(BUILD)/signoff/tsdf_top_corridor
BUS_PLAN_ENV = LEVEL=tsdf_top CORNERS="slow fast" SLICE_DIR=$(SLICE) DB=$(BUS_PLAN_DB) STATIONS="$(BUS_STATIONS)" \
  OUT_DIR=$(BUS_PLAN_DIR) TOP_KEEPOUT=$(TOP_KEEPOUT)

.PHONY: bus-plan bus-plan-tables bus-plan-fails
bus-plan:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory bus-plan-tables || status=1; \
	exit $$status

# The picture is drawn into the plan's folder and copied to BUS_PLAN_IMAGE
# (with _detail for the close view) only when the plan passes.
bus-plan-tables:
	@mkdir -p $(BUS_PLAN_DIR)
	@status=0; \
	$(BUS_PLAN_ENV) SLACK_DIR=$(FLAT) CLOCK_SPEF=$(FLAT)/tsdf_top.spef SLICE_LATENCY_DIR=$(TOP) BENCH_RUN=$(BUS_PLAN_BENCH) \
	  DOC=$(BUS_PLAN_DOC) $(OPENROAD) flow/bus_plan.tcl > $(BUS_PLAN_DIR)/bus_plan.log 2>&1 || status=1; \
	grep -h "^bus plan\|BUS PLAN FAILED" $(BUS_PLAN_DIR)/bus_plan.log || { echo "$(BUS_PLAN_DIR)/bus_plan.log gave no result"; status=1; }; \
	klayout -zz -r flow/bus_plan_picture.py -rd wires=$(BUS_PLAN_DIR)/bus_wires.txt -rd out=$(BUS_PLAN_DIR)/top_buses.png \
	  -rd width=1600 -rd detail_um=4 > $(BUS_PLAN_DIR)/picture.log 2>&1 || { cat $(BUS_PLAN_DIR)/picture.log; status=1; }; \
	if [ $$status = 0 ]; then \
	  cp $(BUS_PLAN_DIR)/top_buses.png $(BUS_PLAN_IMAGE); \
	  cp $(BUS_PLAN_DIR)/top_buses_detail.png $(basename $(BUS_PLAN_IMAGE))_detail.png; \
	fi; \
	exit $$status

# With BREAK=station the script puts a station on one link in memory, and
# must then fail on that station. Given a sign-off run of another database
# for the testbench's figures, it must refuse them.
bus-plan-fails:
	@mkdir -p $(BUS_PLAN_DIR)
	$(call broken_case,$(BUS_PLAN_DIR)/bus_plan_station.log,$(BUS_PLAN_ENV) BREAK=station $(OPENROAD) flow/bus_plan.tcl,bus_plan.tcl,a database broken by BREAK=station,step: stations 1 on the database,with BREAK=station,the station)
	$(call broken_case,$(BUS_PLAN_DIR)/bus_plan_bench.log,$(BUS_PLAN_ENV) OUT_DIR=$(BUS_PLAN_DIR)/bench_check BENCH_RUN=$(BUILD)/signoff/tsdf_slice $(OPENROAD) flow/bus_plan.tcl,bus_plan.tcl,the testbench's figures of another database,bench figures in .* come from a sign-off run of another database,on the testbench's figures of another database,its database)

# The design review's north-port table (case S3), rewritten from the
# functional-mode flat runs that flow/north_ports.tcl reports into.
.PHONY: north-ports-table
north-ports-table:
	python3 flow/north_ports_table.py $(FLAT) doc/design_review.rst
