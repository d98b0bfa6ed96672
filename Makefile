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

BUILD ?= build
SLICE := $(BUILD)/tsdf_slice
TOP := $(BUILD)/tsdf_top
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
# M4 tracks apart, and an M8 pitch under the 20 um limit between via stacks.
TOP_ASPECT ?= 2.2
TOP_CHANNEL ?= 12
TOP_KEEPOUT ?= 25
TOP_WINDOW_CHANNEL ?= 10.8
TOP_PIN_TRACKS ?= 3
TOP_M8_PITCH ?= 17.28
TOP_SETTINGS = TOP_ASPECT=$(TOP_ASPECT) TOP_CHANNEL=$(TOP_CHANNEL) TOP_KEEPOUT=$(TOP_KEEPOUT) \
  TOP_WINDOW_CHANNEL=$(TOP_WINDOW_CHANNEL) TOP_PIN_TRACKS=$(TOP_PIN_TRACKS) TOP_M8_PITCH=$(TOP_M8_PITCH)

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
slice-abstract: $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_fast.lib $(SLICE)/tsdf_slice_typical.lib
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
SLICE_ENV = LEVEL=tsdf_slice OUT_DIR=$(SLICE) NETLIST=$(SLICE)/synth.v SDC=constraints/tsdf_slice.func.sdc \
  $(SLICE_SETTINGS) $(PLACE_SETTINGS) CHECKS_FATAL=$(SLICE_CHECKS_FATAL)

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v FORCE
	$(call inputs,flow/setup.tcl flow/floorplan_slice.tcl $<,$(SLICE_SETTINGS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(call stage,$(SLICE),floorplan,$(SLICE_ENV) $(OPENROAD) flow/floorplan_slice.tcl)

$(SLICE)/grid.inputs: $(SLICE)/floorplan.odb FORCE
	$(call inputs,flow/setup.tcl flow/grid_slice.tcl $<,$(SLICE_SETTINGS))

$(SLICE)/grid.odb: $(SLICE)/grid.inputs
	$(call stage,$(SLICE),grid,$(SLICE_ENV) $(OPENROAD) flow/grid_slice.tcl)

$(SLICE)/place_global.inputs: $(SLICE)/grid.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_global.tcl constraints/tsdf_slice.func.sdc $<,$(PLACE_SETTINGS) $(SLICE_CHECKS_FATAL))

$(SLICE)/place_global.odb: $(SLICE)/place_global.inputs
	$(call stage,$(SLICE),place_global,$(SLICE_ENV) $(OPENROAD) flow/place_global.tcl)

$(SLICE)/place.inputs: $(SLICE)/place_global.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_detail.tcl constraints/tsdf_slice.func.sdc $<,$(PLACE_SETTINGS))

$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(call stage,$(SLICE),place_detail,$(SLICE_ENV) $(OPENROAD) flow/place_detail.tcl)

# Slice views: the LEF and the slow Liberty in one session, every other
# corner in a session of its own.
$(SLICE)/abstract.inputs: $(SLICE)/place.odb FORCE
	$(call inputs,flow/setup.tcl flow/abstract_slice.tcl constraints/tsdf_slice.func.sdc $<,)

$(SLICE)/tsdf_slice.lef: $(SLICE)/abstract.inputs
	$(call stage,$(SLICE),abstract_slow,CORNER=slow $(SLICE_ENV) $(OPENROAD) flow/abstract_slice.tcl)

$(SLICE)/tsdf_slice_slow.lib: $(SLICE)/tsdf_slice.lef ;

$(SLICE)/tsdf_slice_%.lib: $(SLICE)/abstract.inputs
	$(call stage,$(SLICE),abstract_$*,CORNER=$* $(SLICE_ENV) $(OPENROAD) flow/abstract_slice.tcl)

# Top physical stages
TOP_ENV = LEVEL=tsdf_top OUT_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/tsdf_top.func.sdc SLICE_DIR=$(SLICE) \
  $(TOP_SETTINGS) $(PLACE_SETTINGS) CHECKS_FATAL=$(TOP_CHECKS_FATAL)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_slow.lib FORCE
	$(call inputs,flow/setup.tcl flow/floorplan_top.tcl $(TOP)/synth.v $(SLICE)/tsdf_slice.lef $(SLICE)/tsdf_slice_slow.lib,$(TOP_SETTINGS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call stage,$(TOP),floorplan,$(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/grid.inputs: $(TOP)/floorplan.odb FORCE
	$(call inputs,flow/setup.tcl flow/grid_top.tcl $<,$(TOP_SETTINGS))

$(TOP)/grid.odb: $(TOP)/grid.inputs
	$(call stage,$(TOP),grid,$(TOP_ENV) $(OPENROAD) flow/grid_top.tcl)

$(TOP)/place_global.inputs: $(TOP)/grid.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_global.tcl constraints/tsdf_top.func.sdc $(SLICE)/tsdf_slice_slow.lib $<,$(PLACE_SETTINGS) $(TOP_CHECKS_FATAL))

$(TOP)/place_global.odb: $(TOP)/place_global.inputs
	$(call stage,$(TOP),place_global,$(TOP_ENV) $(OPENROAD) flow/place_global.tcl)

$(TOP)/place.inputs: $(TOP)/place_global.odb FORCE
	$(call inputs,flow/setup.tcl flow/place_detail.tcl constraints/tsdf_top.func.sdc $<,$(PLACE_SETTINGS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call stage,$(TOP),place_detail,$(TOP_ENV) $(OPENROAD) flow/place_detail.tcl)

# Pictures
%/place.png: %/place.odb flow/picture.tcl flow/picture.py
	$(call stage,$*,picture,LEVEL=$(notdir $*) OUT_DIR=$* $(OPENROAD) flow/picture.tcl)

# Floorplan checks
# check_floorplan.tcl holds a placed database to the settings above. With
# BREAK=pin it first moves one pin to the wrong edge in memory, and
# check-fails passes only when the check then fails.
CHECK_ENV = $(SLICE_SETTINGS) $(TOP_SETTINGS)

slice-check: $(SLICE)/place.odb
	$(CHECK_ENV) LEVEL=tsdf_slice DB=$< $(OPENROAD) flow/check_floorplan.tcl

top-check: $(TOP)/place.odb
	$(CHECK_ENV) LEVEL=tsdf_top DB=$< $(OPENROAD) flow/check_floorplan.tcl

check-fails: $(SLICE)/place_global.odb
	@if $(CHECK_ENV) LEVEL=tsdf_slice DB=$< BREAK=pin $(OPENROAD) flow/check_floorplan.tcl > $(SLICE)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a slice with a pin moved to the north edge"; exit 1; \
	else \
	  grep "FLOORPLAN CHECK FAILED" $(SLICE)/check_fails.log; echo "check_floorplan fails on the broken copy, as it should"; \
	fi

# Continuous integration: the slice through global placement, its checks,
# and the floorplan check on that placement.
ci-flow: $(SLICE)/place_global.odb
	$(CHECK_ENV) LEVEL=tsdf_slice DB=$< $(OPENROAD) flow/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-fails

model:
	bash model/murphi/run.sh

# Continuous integration
# The benches with coverage and mutants at the top, whose RTL holds the
# slice's; the slice's own bench through the top; the four-state reset
# check; the slice through global placement with its floorplan checks;
# and the early sign-off runs of both levels.
CI_OUT ?= $(BUILD)/ci

.PHONY: ci
ci:
	python3 model/test_model.py
	signoff run signoff/tsdf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top
	signoff run signoff/tsdf_slice.toml --only lock,design,bench --out $(CI_OUT)/slice
	tests/xcheck/run.sh
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/tsdf_slice.toml --early $(SLICE)/place_global.odb --out $(CI_OUT)/slice_early
	$(MAKE) --no-print-directory slice-abstract top-synth
	signoff run signoff/tsdf_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/top_early
