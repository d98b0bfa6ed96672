# Hand-off views for chip integration
# Everything comes from the final databases of the slice and of the
# delivered top, which is the corridor ECO's database (tsdf_top_corridor),
# and from the sign-off runs that judged them (signoff run ... writes
# build/signoff/NAME). The top's views keep the name tsdf_top.
# Files that sign-off judged are copied as they are: the GDS, the slice's LEF
# and Liberty, and the SPEF that sign-off extracted itself. The slice's
# Liberty is the view of both modes that the top's sign-off read. The top's
# own LEF, its Liberty for each mode and the stand-alone SDC are written here.
# The databases are named by absolute path, so that make only compares their
# times and never rebuilds one: the hand-off takes what sign-off judged, and
# the manifest fails where a source differs from it.
HANDOFF ?= $(BUILD)/handoff
FINAL := $(abspath $(BUILD))
HANDOFF_WORK := $(HANDOFF)/work
SIGNOFF_RUNS ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
LEVELS := tsdf_slice tsdf_top
# The top's views come from the corridor ECO's database and its sign-off run
TOP_SOURCE := tsdf_top_corridor
source_of = $(if $(filter tsdf_top,$(1)),$(TOP_SOURCE),$(1))

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/, \
  $(foreach level,$(LEVELS),$(level).gds $(level).lef $(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),tsdf_top_shift_$(corner).lib))

.PHONY: handoff handoff-fails
handoff: $(HANDOFF)/manifest.txt

# Copies of what sign-off judged
define level_copy
$(HANDOFF)/$(1).gds: $(FINAL)/$(call source_of,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(FINAL)/$(call source_of,$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_copy,$(level))))

$(HANDOFF)/tsdf_slice.lef: $(FINAL)/tsdf_slice/tsdf_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tsdf_slice_%.lib: $(FINAL)/tsdf_slice/tsdf_slice_modes_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Sign-off extracts each corner itself, and its timing read these files.
# The kit has one set of extraction rules, so the three corners hold the
# same parasitics.
define spef_copy
$(HANDOFF)/$(1)_$(2).spef: $(SIGNOFF_RUNS)/$(call source_of,$(1))/parasitics/$(3).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call spef_copy,$(level),slow,SS)) \
  $(eval $(call spef_copy,$(level),typical,TT)) $(eval $(call spef_copy,$(level),fast,FF)))

$(SIGNOFF_RUNS)/%.spef $(SIGNOFF_RUNS)/%/report.json:
	@echo "$@ is missing: the hand-off takes the sign-off runs of the final databases"; exit 1

# Top views for the SoC
# One corner and mode a session, from the mode's SDC without
# set_driving_cell, as for the slice's views. The LEF comes with the slow
# functional Liberty.
HANDOFF_TOP_ENV = LEVEL=tsdf_top SLICE_DIR=$(HANDOFF) DB=$(FINAL)/$(TOP_SOURCE)/final.odb SDC=constraints/tsdf_top.func.sdc \
  WORK_DIR=$(HANDOFF_WORK) TOP_KEEPOUT=$(TOP_KEEPOUT)

$(HANDOFF)/tsdf_top_shift_%.lib: $(FINAL)/$(TOP_SOURCE)/final.odb $(HANDOFF)/tsdf_top_%.spef $(HANDOFF)/tsdf_slice_%.lib \
  flow/setup.tcl flow/handoff_abstract.tcl flow/signoff_parasitics.tcl constraints/tsdf_top.shift.sdc
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK),abstract_shift_$*,$(HANDOFF_TOP_ENV) MODE=shift SDC=constraints/tsdf_top.shift.sdc CORNER=$* \
	  SPEF=$(HANDOFF)/tsdf_top_$*.spef LIB=$@ $(OPENROAD) flow/handoff_abstract.tcl)

$(HANDOFF)/tsdf_top_%.lib: $(FINAL)/$(TOP_SOURCE)/final.odb $(HANDOFF)/tsdf_top_%.spef $(HANDOFF)/tsdf_slice_%.lib flow/setup.tcl \
  flow/handoff_abstract.tcl flow/signoff_parasitics.tcl constraints/tsdf_top.func.sdc
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK),abstract_$*,$(HANDOFF_TOP_ENV) CORNER=$* SPEF=$(HANDOFF)/tsdf_top_$*.spef LIB=$@ \
	  $(if $(filter slow,$*),LEF=$(HANDOFF)/tsdf_top.lef) $(OPENROAD) flow/handoff_abstract.tcl)

$(HANDOFF)/tsdf_top.lef: $(HANDOFF)/tsdf_top_slow.lib ;

# Stand-alone SDC per mode
# OpenSTA writes each mode as sign-off reads it at the slow corner, with the
# port budgets' arrival procedures expanded, and a fresh sta session must
# read the file back with the same timing checks and worst slacks.
HANDOFF_SDC_ENV = CORNER=slow WORK_DIR=$(HANDOFF_WORK) OUT=$@ MODE=$*

$(HANDOFF)/tsdf_slice.%.sdc: constraints/tsdf_slice.%.sdc $(FINAL)/tsdf_slice/final.odb $(HANDOFF)/tsdf_slice.v \
  $(HANDOFF)/tsdf_slice_slow.spef \
  flow/setup.tcl flow/handoff_sdc.tcl flow/signoff_parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK),sdc_tsdf_slice_$*,STEP=write LEVEL=tsdf_slice DB=$(SLICE)/final.odb SDC=$< \
	  SPEF=$(HANDOFF)/tsdf_slice_slow.spef $(HANDOFF_SDC_ENV) $(OPENROAD) flow/handoff_sdc.tcl)
	$(call stage,$(HANDOFF_WORK),sdc_check_tsdf_slice_$*,STEP=check LEVEL=tsdf_slice NETLIST=$(HANDOFF)/tsdf_slice.v \
	  SPEF=$(HANDOFF)/tsdf_slice_slow.spef $(HANDOFF_SDC_ENV) sta -no_splash -exit flow/handoff_sdc.tcl)

$(HANDOFF)/tsdf_top.%.sdc: constraints/tsdf_top.%.sdc $(FINAL)/$(TOP_SOURCE)/final.odb $(HANDOFF)/tsdf_top.v \
  $(HANDOFF)/tsdf_top_slow.spef $(HANDOFF)/tsdf_slice_slow.lib flow/setup.tcl flow/handoff_sdc.tcl flow/signoff_parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK),sdc_tsdf_top_$*,STEP=write LEVEL=tsdf_top SLICE_DIR=$(HANDOFF) DB=$(FINAL)/$(TOP_SOURCE)/final.odb SDC=$< \
	  SPEF=$(HANDOFF)/tsdf_top_slow.spef $(HANDOFF_SDC_ENV) $(OPENROAD) flow/handoff_sdc.tcl)
	$(call stage,$(HANDOFF_WORK),sdc_check_tsdf_top_$*,STEP=check LEVEL=tsdf_top NETLIST=$(HANDOFF)/tsdf_top.v \
	  SLICE_LIB=$(HANDOFF)/tsdf_slice_slow.lib SPEF=$(HANDOFF)/tsdf_top_slow.spef $(HANDOFF_SDC_ENV) \
	  sta -no_splash -exit flow/handoff_sdc.tcl)

# SPEF read back
# Each SPEF is read plainly in a fresh sta session on the final netlist with
# the functional constraints. Every driver with a load must be annotated,
# and the worst setup and hold slack must lie within 1 ps of sign-off's.
HANDOFF_SPEF_CHECKS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(level)_$(corner).txt))
HANDOFF_SPEF_ENV = TOLERANCE_PS=1.0 WORK_DIR=$(HANDOFF_WORK) SLICE_LIB=$(HANDOFF)/tsdf_slice_$(2).lib

define spef_check
$(HANDOFF_WORK)/spef_$(1)_$(2).txt: $(HANDOFF)/$(1)_$(2).spef $(HANDOFF)/$(1).v constraints/$(1).func.sdc \
  $(SIGNOFF_RUNS)/$(call source_of,$(1))/report.json $(HANDOFF)/tsdf_slice_$(2).lib flow/handoff_spef.tcl flow/handoff_views.tcl \
  flow/budget_registers.tcl
	@mkdir -p $$(@D)
	$$(call stage,$(HANDOFF_WORK),spef_check_$(1)_$(2),LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF)/$(1).v \
	  SPEF=$(HANDOFF)/$(1)_$(2).spef SDC=constraints/$(1).func.sdc REPORT=$(SIGNOFF_RUNS)/$(call source_of,$(1))/report.json OUT=$$@ \
	  $(call HANDOFF_SPEF_ENV,,$(2)) sta -no_splash -exit flow/handoff_spef.tcl)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spef_check,$(level),$(corner)))))

# Shift check of the views
# flow/check_shift.tcl times both levels' final netlists in shift mode with
# the kit's Liberty, the top with the slice's view, and fails where a scan
# flop or scan port has no setup or hold check. It also holds each Liberty
# that the SoC times shift with to arcs on every scan port.
HANDOFF_SHIFT_CHECKS := $(foreach level,$(LEVELS),$(HANDOFF_WORK)/shift_$(level).txt)
shift_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(if $(filter tsdf_top,$(1)),tsdf_top_shift,tsdf_slice)_$(corner).lib)

define shift_check
$(HANDOFF_WORK)/shift_$(1).txt: $(HANDOFF)/$(1).v constraints/$(1).shift.sdc $(call shift_views,$(1)) $(HANDOFF)/tsdf_slice_slow.lib \
  flow/check_shift.tcl flow/handoff_views.tcl
	@mkdir -p $$(@D)
	$$(call stage,$(HANDOFF_WORK),shift_check_$(1),LEVEL=$(1) CORNER=slow NETLIST=$(HANDOFF)/$(1).v SDC=constraints/$(1).shift.sdc \
	  SLICE_LIB=$(HANDOFF)/tsdf_slice_slow.lib VIEWS="$(call shift_views,$(1))" sta -no_splash -exit flow/check_shift.tcl)
	@grep "^shift check $(1) passed" $(HANDOFF_WORK)/shift_check_$(1).log > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call shift_check,$(level))))

# Manifest: every view with its source and the sign-off check that judged it
HANDOFF_MANIFEST = python3 flow/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --signoff $(SIGNOFF_RUNS) \
  --release $(BUILD)/signoff_release --checks $(HANDOFF_WORK) --top-source $(TOP_SOURCE)

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_SPEF_CHECKS) $(HANDOFF_SHIFT_CHECKS) flow/handoff_manifest.py \
  $(foreach level,$(LEVELS),$(SIGNOFF_RUNS)/$(call source_of,$(level))/report.json) $(FINAL)/tsdf_top/final.v
	$(HANDOFF_MANIFEST) --out $@
	@cat $@

# Own checks on bad input
# The SDC read back without one output delay, and a manifest whose slice
# GDS is taken for another file than sign-off read, must both fail.
handoff-fails: $(HANDOFF)/tsdf_slice.func.sdc $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF_WORK)/fails
	$(call broken_case,$(HANDOFF_WORK)/fails/sdc_drop.log,STEP=check LEVEL=tsdf_slice NETLIST=$(HANDOFF)/tsdf_slice.v SPEF=$(HANDOFF)/tsdf_slice_slow.spef CORNER=slow MODE=func WORK_DIR=$(HANDOFF_WORK) OUT=$(HANDOFF)/tsdf_slice.func.sdc BREAK=drop sta -no_splash -exit flow/handoff_sdc.tcl,handoff_sdc.tcl,an SDC broken by BREAK=drop,^HANDOFF SDC FAILED: .* reads back with other timing checks,with BREAK=drop,the timing checks)
	$(call broken_case,$(HANDOFF_WORK)/fails/spef_annotation.log,LEVEL=tsdf_slice CORNER=fast NETLIST=$(HANDOFF)/tsdf_slice.v SPEF=$(HANDOFF)/tsdf_slice_fast.spef SDC=constraints/tsdf_slice.func.sdc REPORT=$(SIGNOFF_RUNS)/tsdf_slice/report.json OUT=$(HANDOFF_WORK)/fails/spef.txt BREAK=annotation $(call HANDOFF_SPEF_ENV,,fast) sta -no_splash -exit flow/handoff_spef.tcl,handoff_spef.tcl,a SPEF broken by BREAK=annotation,^HANDOFF SPEF FAILED: 1 loaded drivers,with BREAK=annotation,the annotation)
	$(call broken_case,$(HANDOFF_WORK)/fails/manifest_source.log,$(HANDOFF_MANIFEST) --out $(HANDOFF_WORK)/fails/manifest.txt --break source,handoff_manifest.py,a GDS broken by --break source,^HANDOFF MANIFEST FAILED: .*tsdf_slice/final.gds,with --break source,the GDS)
