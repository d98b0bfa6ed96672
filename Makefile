# Mesarthim-TSDF implementation flow: tsdf_slice first, then tsdf_top
#
# A stage reruns only when the content of its scripts, inputs or settings
# changes. Each stage has a .inputs file with their hashes, rewritten only on
# a change, and the stage's output depends on that file alone.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads for every OpenROAD stage (set_thread_count). The machine is shared
# with other work, so 8 is the most a run may take.
THREADS ?= 8

# The ORFS installation whose ASAP7 platform files are used where they lie
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build
SLICE := $(BUILD)/tsdf_slice
TOP := $(BUILD)/tsdf_top
CORRIDOR := $(BUILD)/tsdf_top_corridor
KIT := $(BUILD)/kit
PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME THREADS
export FLOW_DIR := flow
export TMPDIR := /tmp

# RTL of each level, as its design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL ?= $(call design_files,designs/tsdf_slice.json)
TOP_RTL ?= $(call design_files,design.json)

# Synthesis
# Units above 1000 cells keep their own module, so that cell names show the
# unit. SLVT is offered to mapping and capped at 28% of the cells.
CLOCK_PERIOD_PS ?= 1000
KEEP_MIN_COST ?= 1000
SLVT_MAX_PCT ?= 28
# The top maps only its critical units for speed: with every unit so
# mapped it held 55,400 logic cells against a ceiling of 48,000, and with
# none its lanes missed by 140 ps before any wire.
SLICE_SPEED_UNITS ?= *
TOP_SPEED_UNITS ?= normalizer* march_lane*
SYNTH_SETTINGS = CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) KEEP_MIN_COST=$(KEEP_MIN_COST) SLVT_MAX_PCT=$(SLVT_MAX_PCT)

# Slice floorplan and grid
# 52% starting utilization sets the outline. Channels of 22.5 um between the
# banks of a facing pair leave room for their pin fan-out and hold buffers,
# and bring the top close to 2.2:1 with a hub of 60 to 100 um. Link pins are
# three M4 tracks apart. M5 straps every 2.976 um as in the platform's block
# grid.
SLICE_UTILIZATION ?= 0.52
SLICE_CHANNEL ?= 22.464
SLICE_PIN_TRACKS ?= 3
SLICE_STRAP_PITCH ?= 2.976
SLICE_SETTINGS = SLICE_UTILIZATION=$(SLICE_UTILIZATION) SLICE_CHANNEL=$(SLICE_CHANNEL) \
  SLICE_PIN_TRACKS=$(SLICE_PIN_TRACKS) SLICE_STRAP_PITCH=$(SLICE_STRAP_PITCH)

# Top floorplan and grid
# Channels of at most 12 um between slices, a 25 um keep-out, west pins three
# M4 tracks apart. The grid script derives its straps from the slices.
TOP_ASPECT ?= 2.2
TOP_CHANNEL ?= 12
TOP_KEEPOUT ?= 25
TOP_WINDOW_CHANNEL ?= 10.8
TOP_PIN_TRACKS ?= 3
TOP_SETTINGS = TOP_ASPECT=$(TOP_ASPECT) TOP_CHANNEL=$(TOP_CHANNEL) TOP_KEEPOUT=$(TOP_KEEPOUT) \
  TOP_WINDOW_CHANNEL=$(TOP_WINDOW_CHANNEL) TOP_PIN_TRACKS=$(TOP_PIN_TRACKS)

# Placement
# The platform's target density. The checks after global placement stop a
# slice run. At the top they only report for now, because the slices' scan
# outputs stay tied low, and so untimed at the top ports, until the chains
# are stitched.
PLACE_DENSITY ?= 0.60
SLICE_CHECKS_FATAL ?= 1
TOP_CHECKS_FATAL ?= 0
PLACE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY)

.PHONY: all synth floorplan place slice-synth slice-floorplan slice-grid slice-place slice-abstract \
  top-synth top-floorplan top-grid top-place slice-check top-check check-fails ci-flow model FORCE

all: top-place

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-grid: $(SLICE)/grid.odb
slice-place: $(SLICE)/place.odb $(SLICE)/place.png
SLICE_SHIFT_VIEWS := $(foreach corner,slow typical fast,$(SLICE)/tsdf_slice_shift_$(corner).lib)
SLICE_MODES_VIEWS := $(foreach corner,slow typical fast,$(SLICE)/tsdf_slice_modes_$(corner).lib)
slice-abstract: $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_fast.lib $(SLICE)/tsdf_slice_typical.lib $(SLICE_MODES_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb $(TOP)/place.png slice-abstract

# Stage inputs by content
# $(call inputs,FILES,SETTINGS) writes the target only when the hashes change.
define inputs
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call stage,DIR,NAME,COMMAND) runs a stage into DIR/NAME.log and notes its time.
define stage
	@echo "$(notdir $(1)): $(2)"
	@start=$$(date +%s); \
	if $(3) > $(1)/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/runtime.txt; \
	else \
	  tail -n 25 $(1)/$(2).log; echo "$(2) failed, see $(1)/$(2).log"; exit 1; \
	fi
endef

OPENROAD := openroad -no_splash -exit

# Kit Liberty, unpacked for ABC
KIT_LIBS := $(foreach group,AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123,\
  $(foreach flavor,LVT SLVT RVT,$(KIT)/asap7sc7p5t_$(subst %,$(flavor),$(group)).lib)) \
  $(KIT)/fakeram_256x128.lib $(KIT)/fakeram7_128x64.lib

$(KIT)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# Synthesis
SYNTH_ENV = KIT_LIB_DIR=$(KIT) $(SYNTH_SETTINGS)

$(SLICE)/synth.inputs: FORCE
	$(call inputs,flow/synth.tcl $(SLICE_RTL),$(SYNTH_SETTINGS) 'SPEED_UNITS=$(SLICE_SPEED_UNITS)')

$(SLICE)/synth.v: $(SLICE)/synth.inputs | $(KIT_LIBS)
	$(call stage,$(SLICE),synth,DESIGN=tsdf_slice BLACKBOXES= SPEED_UNITS="$(SLICE_SPEED_UNITS)" OUT_DIR=$(SLICE) RTL="$(SLICE_RTL)" $(SYNTH_ENV) yosys -c flow/synth.tcl)

$(TOP)/synth.inputs: FORCE
	$(call inputs,flow/synth.tcl $(TOP_RTL),$(SYNTH_SETTINGS) 'SPEED_UNITS=$(TOP_SPEED_UNITS)')

$(TOP)/synth.v: $(TOP)/synth.inputs | $(KIT_LIBS)
	$(call stage,$(TOP),synth,DESIGN=tsdf_top BLACKBOXES=tsdf_slice SPEED_UNITS="$(TOP_SPEED_UNITS)" OUT_DIR=$(TOP) RTL="$(TOP_RTL)" $(SYNTH_ENV) yosys -c flow/synth.tcl)

# Slice physical stages
# The slice spreads its logic over the middle band at 45%, below the
# platform's 60%, which packed it against the west pins and left the east
# third empty.
SLICE_PLACE_DENSITY ?= 0.45
SLICE_PLACE_SETTINGS = PLACE_DENSITY=$(SLICE_PLACE_DENSITY)
SLICE_ENV = LEVEL=tsdf_slice OUT_DIR=$(SLICE) NETLIST=$(SLICE)/synth.v SDC=constraints/tsdf_slice.func.sdc \
  $(SLICE_SETTINGS) $(SLICE_PLACE_SETTINGS) CHECKS_FATAL=$(SLICE_CHECKS_FATAL)

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v FORCE
	$(call inputs,flow/setup.tcl flow/floorplan_slice.tcl $<,$(SLICE_SETTINGS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(call stage,$(SLICE),floorplan,$(SLICE_ENV) $(OPENROAD) flow/floorplan_slice.tcl)

# Plain flops become scan flops ahead of the grid, because SDFH is a quarter
# wider than DFFHQN. The chains are stitched by location between global and
# detailed placement, so that legalization and repair see the new cells.
$(SLICE)/scan_swap.inputs: $(SLICE)/floorplan.odb FORCE
	$(call inputs,flow/scan_swap.tcl $<,)

$(SLICE)/scan_swap.odb: $(SLICE)/scan_swap.inputs
	$(call stage,$(SLICE),scan_swap,INPUT_DB=$(SLICE)/floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/scan_swap.tcl)

$(SLICE)/grid.inputs: $(SLICE)/scan_swap.odb FORCE
	$(call inputs,flow/setup.tcl flow/grid_rails.tcl flow/grid_slice.tcl $<,$(SLICE_SETTINGS))

$(SLICE)/grid.odb: $(SLICE)/grid.inputs
	$(call stage,$(SLICE),grid,$(SLICE_ENV) $(OPENROAD) flow/grid_slice.tcl)

$(SLICE)/place_global.inputs: $(SLICE)/grid.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_global.tcl constraints/tsdf_slice.func.sdc $<,$(SLICE_PLACE_SETTINGS) $(SLICE_CHECKS_FATAL))

$(SLICE)/place_global.odb: $(SLICE)/place_global.inputs
	$(call stage,$(SLICE),place_global,$(SLICE_ENV) $(OPENROAD) flow/place_global.tcl)

$(SLICE)/scan_stitch.inputs: $(SLICE)/place_global.odb FORCE
	$(call inputs,flow/scan_stitch.tcl $<,)

$(SLICE)/scan_stitch.odb: $(SLICE)/scan_stitch.inputs
	$(call stage,$(SLICE),scan_stitch,INPUT_DB=$(SLICE)/place_global.odb OUTPUT_DB=$@ CHAINS=$(SLICE)/scan_chains.txt $(OPENROAD) flow/scan_stitch.tcl)

$(SLICE)/scan_chains.txt: $(SLICE)/scan_stitch.odb ;

$(SLICE)/place.inputs: $(SLICE)/scan_stitch.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_detail.tcl constraints/tsdf_slice.func.sdc $<,$(SLICE_PLACE_SETTINGS))

$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(call stage,$(SLICE),place_detail,PLACE_INPUT=scan_stitch.odb $(SLICE_ENV) $(OPENROAD) flow/place_detail.tcl)

# Slice clock tree, routing and layout
# Repair sees the slow and the fast corner in one session. The macros are
# clocked 20 ps ahead of the registers' mean at the fast corner, fed from
# the register tree by their own buffers, one every 50 um. Hold repair keeps
# 10 ps of margin for the drop from placement to extracted parasitics.
# Signals route on M2 to M5 (the slice's top layer) and the tree on M4 and
# M5; M1 serves pin access.
BACKEND_CORNERS ?= slow fast
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 30
MACRO_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_L
MACRO_CLOCK_LEAD_PS ?= 20
MACRO_CLOCK_SPAN ?= 50
SETUP_MARGIN_PS ?= 10
HOLD_MARGIN_PS ?= 10
SLICE_TOP_LAYER ?= M5
ROUTE_ADJUSTMENT ?= 0.25
# Sign-off's extracted slice reads setup up to 28 ps and hold up to 14 ps
# worse than the flow's global-route estimate, and its first run found 70
# pins over the slew limit. The slice therefore repairs with 40 ps of setup
# margin, 20 ps of hold margin (which also covers the few ps that flat
# timing of both levels loses), and slew and capacitance 30% inside their
# limits at global route. Wires are buffered every 100 um, since a 146 um
# read mux net from a channel to the middle band still came out 7% over the
# slew limit.
SLICE_SETUP_MARGIN_PS ?= 40
SLICE_HOLD_MARGIN_PS ?= 20
SLICE_SLEW_MARGIN_PCT ?= 30
SLICE_MAX_WIRE_UM ?= 100
CTS_SETTINGS = CORNERS="$(BACKEND_CORNERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) MACRO_CLOCK_LEAD_PS=$(MACRO_CLOCK_LEAD_PS) MACRO_CLOCK_SPAN=$(MACRO_CLOCK_SPAN) \
  SETUP_MARGIN_PS=$(SLICE_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(SLICE_HOLD_MARGIN_PS)
ROUTE_SETTINGS = CORNERS="$(BACKEND_CORNERS)" SETUP_MARGIN_PS=$(SLICE_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(SLICE_HOLD_MARGIN_PS) \
  SLEW_MARGIN_PCT=$(SLICE_SLEW_MARGIN_PCT) MAX_WIRE_UM=$(SLICE_MAX_WIRE_UM) TOP_LAYER=$(SLICE_TOP_LAYER) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT)
SLICE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
SLICE_GDS = $(foreach flavor,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: slice-cts slice-route-global slice-route slice-eco slice-final
slice-cts: $(SLICE)/cts.odb
slice-route-global: $(SLICE)/route_global.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/final.png slice-abstract

$(SLICE)/cts.inputs: $(SLICE)/place.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/clock_tree.tcl flow/cts.tcl constraints/tsdf_slice.func.sdc $<,$(CTS_SETTINGS))

$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	$(call stage,$(SLICE),cts,$(SLICE_ENV) $(CTS_SETTINGS) $(OPENROAD) flow/cts.tcl)

$(SLICE)/route_global.inputs: $(SLICE)/cts.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/route_global.tcl constraints/tsdf_slice.func.sdc $<,$(ROUTE_SETTINGS))

$(SLICE)/route_global.odb: $(SLICE)/route_global.inputs
	$(call stage,$(SLICE),route_global,$(SLICE_ENV) $(ROUTE_SETTINGS) $(OPENROAD) flow/route_global.tcl)

$(SLICE)/route.inputs: $(SLICE)/route_global.odb FORCE
	$(call inputs,flow/setup.tcl flow/route_detail.tcl $<,$(ROUTE_SETTINGS))

$(SLICE)/route.odb: $(SLICE)/route.inputs
	$(call stage,$(SLICE),route_detail,$(SLICE_ENV) $(ROUTE_SETTINGS) $(OPENROAD) flow/route_detail.tcl)

# ECO on the routed slice
# With extracted wires the slice read 9 pins over the slew limit and 4.7 ps
# of hold at the fast corner, which flat timing cuts by 4 to 6 ps. The ECO
# repairs slew and capacitance 10% inside their limits and hold with 15 ps
# of margin, and routes only the nets that it touched.
SLICE_ECO_SETTINGS = CORNERS="$(BACKEND_CORNERS)" SETUP_MARGIN_PS=20 HOLD_MARGIN_PS=15 SLEW_MARGIN_PCT=10 \
  TOP_LAYER=$(SLICE_TOP_LAYER)

$(SLICE)/eco.inputs: $(SLICE)/route.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/eco.tcl constraints/tsdf_slice.func.sdc $<,$(SLICE_ECO_SETTINGS))

$(SLICE)/eco.odb: $(SLICE)/eco.inputs
	$(call stage,$(SLICE),eco,$(SLICE_ENV) $(SLICE_ECO_SETTINGS) $(OPENROAD) flow/eco.tcl)

# Fill, final database, netlist and DEF
$(SLICE)/final.inputs: $(SLICE)/eco.odb FORCE
	$(call inputs,flow/setup.tcl flow/finish.tcl constraints/tsdf_slice.func.sdc $<,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb)

$(SLICE)/final.odb: $(SLICE)/final.inputs
	$(call stage,$(SLICE),finish,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=eco.odb $(SLICE_ENV) $(OPENROAD) flow/finish.tcl)

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb ;

# GDS, streamed by KLayout with the platform's layer map, every cell kept as
# an instance of the kit's layout. The macros have no layout and stay empty.
# Each wire is streamed as the database holds it. Where KLayout joins
# segments of a DEF path (a few-nm stub at a path's end) the GDS loses
# metal, so the stream fails on its warning.
STREAM_JOINS = test -f $(1)/stream.log || { echo "$(1)/stream.log is missing"; exit 1; }; \
	if grep "Joining path" $(1)/stream.log; then \
	  echo "KLayout joined wire segments of $(1)/final.def, so the GDS lacks metal of the database"; exit 1; fi

$(SLICE)/final.gds: $(SLICE)/final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(SLICE)/klayout.lyt --reference-dir $(SLICE) --lef-files $(SLICE_LEFS)
	$(call stage,$(SLICE),stream,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsdf_slice -rd in_def=$< \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@$(call STREAM_JOINS,$(SLICE))

# Supply feed points of the slice's IR run, at the top's via stacks. They
# are read from whatever top grid has been built, which never runs the top.
.PHONY: slice-feeds
slice-feeds:
	@test -f $(TOP)/grid.odb || { echo "slice-feeds reads $(TOP)/grid.odb: run make top-grid first"; exit 1; }
	TOP_GRID_DB=$(TOP)/grid.odb SIGNOFF_CONFIG=signoff/tsdf_slice.toml $(OPENROAD) flow/slice_feeds.tcl

# Bump feed points of the top's IR run, one VDD and one VSS bump every 50
# um on the M9 straps of the top's grid.
.PHONY: top-bumps
top-bumps:
	@test -f $(TOP)/grid.odb || { echo "top-bumps reads $(TOP)/grid.odb: run make top-grid first"; exit 1; }
	DB=$(TOP)/grid.odb SIGNOFF_CONFIG=signoff/tsdf_top_shared.toml $(OPENROAD) flow/bumps_top.tcl

# Slice views: the LEF and the slow Liberty in one session, every other
# corner in a session of its own. They come from the routed slice with
# extracted parasitics. CI, which only needs the pins, takes them from the
# placement (SLICE_ABSTRACT_SOURCE=place), with an ideal clock.
SLICE_ABSTRACT_SOURCE ?= final

$(SLICE)/abstract.inputs: $(SLICE)/$(SLICE_ABSTRACT_SOURCE).odb FORCE
	$(call inputs,flow/setup.tcl flow/abstract_slice.tcl constraints/tsdf_slice.func.sdc $<,$(SLICE_ABSTRACT_SOURCE))

$(SLICE)/tsdf_slice.lef: $(SLICE)/abstract.inputs
	$(call stage,$(SLICE),abstract_slow,CORNER=slow ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_ENV) $(OPENROAD) flow/abstract_slice.tcl)

$(SLICE)/tsdf_slice_slow.lib: $(SLICE)/tsdf_slice.lef ;

$(SLICE)/tsdf_slice_%.lib: $(SLICE)/abstract.inputs
	$(call stage,$(SLICE),abstract_$*,CORNER=$* ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_ENV) $(OPENROAD) flow/abstract_slice.tcl)

# Shift views, from the shift SDC in the same way. The top's sign-off takes
# one Liberty a corner for both modes, so merge_views.py adds the shift arcs
# to the functional view under the condition scan_en. With scan_en held at 0
# that view times as the functional one, and with scan_en free it holds the
# arcs of both modes. The top's flow reads the functional view.
$(SLICE)/abstract_shift.inputs: $(SLICE)/$(SLICE_ABSTRACT_SOURCE).odb FORCE
	$(call inputs,flow/setup.tcl flow/abstract_slice.tcl constraints/tsdf_slice.shift.sdc $<,$(SLICE_ABSTRACT_SOURCE))

$(SLICE_SHIFT_VIEWS): $(SLICE)/tsdf_slice_shift_%.lib: $(SLICE)/abstract_shift.inputs
	$(call stage,$(SLICE),abstract_shift_$*,MODE=shift CORNER=$* ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_ENV) \
	  SDC=constraints/tsdf_slice.shift.sdc $(OPENROAD) flow/abstract_slice.tcl)

$(SLICE_MODES_VIEWS): $(SLICE)/tsdf_slice_modes_%.lib: $(SLICE)/tsdf_slice_%.lib $(SLICE)/tsdf_slice_shift_%.lib flow/merge_views.py
	python3 flow/merge_views.py --func $(SLICE)/tsdf_slice_$*.lib --shift $(SLICE)/tsdf_slice_shift_$*.lib --out $@

# Top physical stages
# The flow reads the functional SDC through tsdf_top.flow.sdc, which adds
# the one exception that only its runs with scan_en free need.
TOP_SDC := constraints/tsdf_top.flow.sdc
TOP_SDCS := constraints/tsdf_top.func.sdc $(TOP_SDC)
TOP_ENV = LEVEL=tsdf_top OUT_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) SLICE_DIR=$(SLICE) \
  $(TOP_SETTINGS) $(PLACE_SETTINGS) CHECKS_FATAL=$(TOP_CHECKS_FATAL)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_slow.lib FORCE
	$(call inputs,flow/setup.tcl flow/floorplan_top.tcl $(TOP)/synth.v $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_slow.lib,$(TOP_SETTINGS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call stage,$(TOP),floorplan,$(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl)

# Scan flops before the grid, chains stitched before detailed placement
$(TOP)/scan_swap.inputs: $(TOP)/floorplan.odb FORCE
	$(call inputs,flow/scan_swap.tcl $<,)

$(TOP)/scan_swap.odb: $(TOP)/scan_swap.inputs
	$(call stage,$(TOP),scan_swap,INPUT_DB=$(TOP)/floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/scan_swap.tcl)

$(TOP)/grid.inputs: $(TOP)/scan_swap.odb FORCE
	$(call inputs,flow/setup.tcl flow/grid_rails.tcl flow/grid_top.tcl $<,$(TOP_SETTINGS))

$(TOP)/grid.odb: $(TOP)/grid.inputs
	$(call stage,$(TOP),grid,$(TOP_ENV) $(OPENROAD) flow/grid_top.tcl)

$(TOP)/place_global.inputs: $(TOP)/grid.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_global.tcl $(TOP_SDCS) $(SLICE)/tsdf_slice_slow.lib $<,$(PLACE_SETTINGS) $(TOP_CHECKS_FATAL))

$(TOP)/place_global.odb: $(TOP)/place_global.inputs
	$(call stage,$(TOP),place_global,$(TOP_ENV) $(OPENROAD) flow/place_global.tcl)

$(TOP)/scan_stitch.inputs: $(TOP)/place_global.odb FORCE
	$(call inputs,flow/scan_stitch.tcl $<,SCAN_OUT_GATE=1)

# The top's chains leave through an AND with scan_en (flow/scan_stitch.tcl)
$(TOP)/scan_stitch.odb: $(TOP)/scan_stitch.inputs
	$(call stage,$(TOP),scan_stitch,SCAN_OUT_GATE=1 INPUT_DB=$(TOP)/place_global.odb OUTPUT_DB=$@ CHAINS=$(TOP)/scan_chains.txt $(OPENROAD) flow/scan_stitch.tcl)

$(TOP)/scan_chains.txt: $(TOP)/scan_stitch.odb ;

# Slice links: the channels, blocked for global placement, are cleared and
# opened, and every net to a slice east of u_slice0 gets a repeater at the
# hub's edge and in each channel it crosses.
# The repeaters sit on lanes that spread the slices' 63 um pin band over
# 270 um, so that the M6 tracks over the slices hold every link.
TOP_LINK_REPEATER ?= BUFx6f_ASAP7_75t_L
TOP_LINK_SPAN_UM ?= 270
TOP_LINK_SETTINGS = LINK_REPEATER=$(TOP_LINK_REPEATER) LINK_SPAN_UM=$(TOP_LINK_SPAN_UM)

$(TOP)/links.inputs: $(TOP)/scan_stitch.odb FORCE
	$(call inputs,flow/setup.tcl flow/links_top.tcl $<,$(TOP_LINK_SETTINGS))

$(TOP)/links.odb: $(TOP)/links.inputs
	$(call stage,$(TOP),links,$(TOP_LINK_SETTINGS) $(TOP_ENV) $(OPENROAD) flow/links_top.tcl)

$(TOP)/place.inputs: $(TOP)/links.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_detail.tcl $(TOP_SDCS) $<,$(PLACE_SETTINGS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call stage,$(TOP),place_detail,PLACE_INPUT=links.odb $(TOP_ENV) $(OPENROAD) flow/place_detail.tcl)

# Top clock tree
# The register tree is built in the hub, and its groups are trimmed to
# within 15 ps of one another. Each slice's clock pin is fed from a trunk
# with a buffer in each channel, ahead of the top's register mean by the
# slice's own mean clock arrival, measured on the database its views come
# from. The staging macros hang on the register tree as the slice's macros
# do, and repair follows as in the slice.
TOP_CLOCK_WIRE_LAYER ?= M6
TOP_CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
TOP_CLOCK_DELAY_STEP_PS ?= 25
TOP_CLOCK_TRIM_PS ?= 15
TOP_MACRO_CLOCK_LEAD_PS ?= 20
TOP_CTS_SETTINGS = CORNERS="$(BACKEND_CORNERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) \
  CLOCK_DELAY_STEP_PS=$(TOP_CLOCK_DELAY_STEP_PS) CLOCK_TRIM_PS=$(TOP_CLOCK_TRIM_PS) \
  MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) MACRO_CLOCK_LEAD_PS=$(TOP_MACRO_CLOCK_LEAD_PS) \
  SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)
SLICE_VIEW_DB = $(SLICE)/$(SLICE_ABSTRACT_SOURCE).odb

.PHONY: top-cts
top-cts: $(TOP)/cts.odb

$(TOP)/slice_latency.inputs: $(SLICE_VIEW_DB) FORCE
	$(call inputs,flow/setup.tcl flow/slice_latency_top.tcl constraints/tsdf_slice.func.sdc $<,)

$(TOP)/slice_latency_%.txt: $(TOP)/slice_latency.inputs
	$(call stage,$(TOP),slice_latency_$*,CORNER=$* SLICE_DB=$(SLICE_VIEW_DB) SLICE_SDC=constraints/tsdf_slice.func.sdc \
	  OUT_DIR=$(TOP) $(OPENROAD) flow/slice_latency_top.tcl)

$(TOP)/cts.inputs: $(TOP)/place.odb $(TOP)/slice_latency_slow.txt $(TOP)/slice_latency_fast.txt FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/clock_tree.tcl flow/cts_top.tcl $(TOP_SDCS) $(TOP)/slice_latency_slow.txt \
	  $(TOP)/slice_latency_fast.txt $<,$(TOP_CTS_SETTINGS))

$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(call stage,$(TOP),cts,$(TOP_ENV) $(TOP_CTS_SETTINGS) $(OPENROAD) flow/cts_top.tcl)

# Top routing and layout
# Signals route on M2 to M7, over the slices too, and the tree on M6 and
# M7. M1 serves pin access, and M8 and M9 carry power only. Global routing
# has a script of its own (CUGR, see there); detailed routing and the
# finish are the slice's. The GDS takes the slice's own layout for each
# copy.
TOP_ROUTE_LAYER ?= M7
# Global routing gives M6 only four tracks a gcell, about half of what
# detailed routing finds, and over the slices M6 is the links' only layer
# running east. Any adjustment takes one of the four, so the top routes
# with none; its lower layers stay near 20% in use.
TOP_ROUTE_ADJUSTMENT ?= 0
TOP_ROUTE_SETTINGS = CORNERS="$(BACKEND_CORNERS)" SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
  TOP_LAYER=$(TOP_ROUTE_LAYER) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER)
TOP_LEFS = $(SLICE_LEFS) $(SLICE)/tsdf_slice.lef

.PHONY: top-route-global top-route top-eco top-swap top-final
top-route-global: $(TOP)/route_global.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-swap: $(TOP)/swap.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png

$(TOP)/route_global.inputs: $(TOP)/cts.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/route_global_top.tcl $(TOP_SDCS) $<,$(TOP_ROUTE_SETTINGS))

$(TOP)/route_global.odb: $(TOP)/route_global.inputs
	$(call stage,$(TOP),route_global,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(OPENROAD) flow/route_global_top.tcl)

$(TOP)/route.inputs: $(TOP)/route_global.odb FORCE
	$(call inputs,flow/setup.tcl flow/route_detail.tcl $<,$(TOP_ROUTE_SETTINGS))

$(TOP)/route.odb: $(TOP)/route.inputs
	$(call stage,$(TOP),route_detail,$(TOP_ENV) $(TOP_ROUTE_SETTINGS) $(OPENROAD) flow/route_detail.tcl)

# ECO on the routed top, as on the slice
TOP_ECO_SETTINGS = CORNERS="$(BACKEND_CORNERS)" SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=10 SLEW_MARGIN_PCT=10 \
  TOP_LAYER=$(TOP_ROUTE_LAYER) SDC=$(TOP_SDC)

$(TOP)/eco.inputs: $(TOP)/route.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/eco.tcl $(TOP_SDCS) $<,$(TOP_ECO_SETTINGS))

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call stage,$(TOP),eco,$(TOP_ENV) $(TOP_ECO_SETTINGS) $(OPENROAD) flow/eco.tcl)

# Metal-free ECO on the top
# After the ECO's second route the normalizer's scaling multiply missed
# setup by 16 ps and one link repeater the slew limit by 1.4 ps, and
# sign-off read hold 0.05 ps short at pg_wr_data[121]. Vt swaps keep every
# footprint, so they need no new routing.
TOP_SWAP_SETTINGS = CORNERS="$(BACKEND_CORNERS)" SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=5

$(TOP)/swap.inputs: $(TOP)/eco.odb FORCE
	$(call inputs,flow/setup.tcl flow/report.tcl flow/spef_top.tcl flow/eco_swap.tcl $(TOP_SDCS) $<,$(TOP_SWAP_SETTINGS))

$(TOP)/swap.odb: $(TOP)/swap.inputs
	$(call stage,$(TOP),swap_spef,$(TOP_ENV) DB=$(TOP)/eco.odb SPEF=$(TOP)/swap_before.spef $(OPENROAD) flow/spef_top.tcl)
	$(call stage,$(TOP),swap,$(TOP_ENV) $(TOP_SWAP_SETTINGS) $(OPENROAD) flow/eco_swap.tcl)

$(TOP)/final.inputs: $(TOP)/swap.odb FORCE
	$(call inputs,flow/setup.tcl flow/finish.tcl $(TOP_SDCS) $<,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=swap.odb)

$(TOP)/final.odb: $(TOP)/final.inputs
	$(call stage,$(TOP),finish,CORNERS="$(BACKEND_CORNERS)" FINISH_INPUT=swap.odb $(TOP_ENV) $(OPENROAD) flow/finish.tcl)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# $(call stream_top,DIR) streams DIR/final.def of the top
define stream_top
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(TOP_LEFS)
	$(call stage,$(1),stream,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsdf_top -rd in_def=$(1)/final.def \
	  -rd in_files="$(SLICE_GDS) $(SLICE)/final.gds" -rd seal_file= -rd layer_map= -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@$(call STREAM_JOINS,$(1))
endef

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds
	$(call stream_top,$(TOP))

# Flat timing
# Both levels' final netlists, each copy of the slice with the slice's own
# extracted SPEF, in one sta session for each mode and corner. The target
# fails on negative slack or on any error, and the logs name the paths.
# The delivered top is the corridor ECO's database; FLAT_LEVEL=tsdf_top
# times the top as built.
FLAT_LEVEL ?= tsdf_top_corridor
FLAT_TOP := $(BUILD)/$(FLAT_LEVEL)
FLAT := $(FLAT_TOP)/flat

.PHONY: flat-timing
$(FLAT)/tsdf_top.spef: $(FLAT_TOP)/final.odb flow/spef_top.tcl
	@mkdir -p $(FLAT)
	$(call stage,$(FLAT),spef_top,$(TOP_ENV) DB=$< SPEF=$@ $(OPENROAD) flow/spef_top.tcl)

$(FLAT)/tsdf_slice.spef: $(SLICE)/final.odb flow/spef_top.tcl
	@mkdir -p $(FLAT)
	$(call stage,$(FLAT),spef_slice,$(SLICE_ENV) DB=$< SPEF=$@ $(OPENROAD) flow/spef_top.tcl)

flat-timing: $(FLAT)/tsdf_top.spef $(FLAT)/tsdf_slice.spef $(FLAT_TOP)/final.v $(SLICE)/final.v
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(FLAT)/$${mode}_$${corner}.log; \
	  MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v \
	    TOP_SPEF=$(FLAT)/tsdf_top.spef SLICE_SPEF=$(FLAT)/tsdf_slice.spef \
	    sta -no_splash -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -h "^flat timing\|FLAT TIMING FAILED" $$log || { echo "$$log gave no result"; status=1; }; \
	done; done; \
	exit $$status

# Pictures
%/place.png: %/place.odb flow/picture.tcl flow/picture.py
	$(call stage,$*,picture,LEVEL=$(notdir $*) OUT_DIR=$* $(OPENROAD) flow/picture.tcl)

%/final.png: %/final.odb flow/picture.tcl flow/picture.py
	$(call stage,$*,picture_final,LEVEL=$(notdir $*) OUT_DIR=$* PICTURE=final $(OPENROAD) flow/picture.tcl)

# Floorplan checks
# check_floorplan.tcl holds a placed database to the settings above. With
# BREAK=pin it first moves one pin to the wrong edge in memory, and
# check-fails passes only when the check then fails.
CHECK_ENV = $(SLICE_SETTINGS) $(TOP_SETTINGS)

slice-check: $(SLICE)/place.odb
	$(CHECK_ENV) LEVEL=tsdf_slice DB=$< $(OPENROAD) flow/check_floorplan.tcl

top-check: $(TOP)/place.odb
	$(CHECK_ENV) LEVEL=tsdf_top DB=$< $(OPENROAD) flow/check_floorplan.tcl

check-fails: $(SLICE)/scan_stitch.odb
	@for fault in pin chain; do \
	  if $(CHECK_ENV) LEVEL=tsdf_slice DB=$< BREAK=$$fault $(OPENROAD) flow/check_floorplan.tcl > $(SLICE)/check_fails_$$fault.log 2>&1; then \
	    echo "check_floorplan passed a slice broken by BREAK=$$fault"; exit 1; \
	  else \
	    grep "FLOORPLAN CHECK FAILED" $(SLICE)/check_fails_$$fault.log; echo "check_floorplan fails with BREAK=$$fault, as it should"; \
	  fi; \
	done

# Continuous integration: the slice through global placement and scan
# stitching, and the floorplan and chain checks on that placement.
ci-flow: $(SLICE)/scan_stitch.odb
	$(CHECK_ENV) LEVEL=tsdf_slice DB=$< $(OPENROAD) flow/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-fails

model:
	bash model/murphi/run.sh

# Continuous integration
# The bench with coverage and mutants at both levels, the slice tested
# where it stands in the top, and the lock of the corridor ECO's level,
# whose bench is the top's; the four-state reset check; the slice through global placement with its floorplan checks;
# and the early sign-off runs of both levels.
CI_OUT ?= $(BUILD)/ci

.PHONY: ci
ci:
	python3 model/test_model.py
	signoff run signoff/tsdf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top
	signoff run signoff/tsdf_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice
	signoff run signoff/tsdf_top_corridor.toml --only lock --out $(CI_OUT)/corridor
	tests/xcheck/run.sh
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/tsdf_slice.toml --early $(SLICE)/place_global.odb --out $(CI_OUT)/slice_early
	$(MAKE) --no-print-directory slice-abstract top-synth SLICE_ABSTRACT_SOURCE=place
	signoff run signoff/tsdf_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/top_early

# Sign-off, own checks and the bus plan
-include $(wildcard mk/*.mk)
