# Sign-off runs of the slice and the delivered top, and the project's own
# checks on bad input

RELEASE := $(BUILD)/signoff_release
SIGNOFF_CORES ?= $(THREADS)
# The detailed router's result depends on its thread count, so each level
# is built at the count of its recorded build (runs/top_rebuild.rst).
SLICE_BUILD_THREADS ?= 14
TOP_BUILD_THREADS ?= 12
LIMIT_FILES := signoff/tsdf_slice.limits.toml signoff/tsdf_top_corridor.limits.toml

# The delivered top is the corridor ECO's database. A top's levels check
# reads the slice's sign-off run when it starts, so the slice's run goes
# first, and the top-level runs follow it: the ECO's, and beside it the
# released top's own unless SIGNOFF_TOP=0, the two sharing the cores. The
# own steps (flat timing, simulations and checks) need no sign-off run and
# go beside them on one core.
SIGNOFF_TOP ?= 1
LEVEL_SIGNOFF_CORES ?= $(shell echo $$(( $(SIGNOFF_CORES) > 1 ? $(SIGNOFF_CORES) - 1 : 1 )))
SLICE_SIGNOFF_CORES ?= $(LEVEL_SIGNOFF_CORES)
CORRIDOR_SIGNOFF_CORES ?= $(if $(filter 1,$(SIGNOFF_TOP)),$(shell echo $$(( ($(LEVEL_SIGNOFF_CORES) + 1) / 2 ))),$(LEVEL_SIGNOFF_CORES))
RELEASED_TOP_SIGNOFF_CORES ?= $(shell echo $$(( $(LEVEL_SIGNOFF_CORES) > $(CORRIDOR_SIGNOFF_CORES) ? $(LEVEL_SIGNOFF_CORES) - $(CORRIDOR_SIGNOFF_CORES) : 1 )))

# Own checks on the final databases
VT_CHECK = SLICE_DB=$(SLICE)/final.odb TOP_DB=$(CORRIDOR)/final.odb LIMITS="$(LIMIT_FILES)" $(OPENROAD) flow/check_vt.tcl
SLICE_ROUTED_CHECK = LEVEL=tsdf_slice DB=$(SLICE)/final.odb FLOORPLAN_DB=$(SLICE)/floorplan.odb \
  LIMITS=signoff/tsdf_slice.limits.toml $(OPENROAD) flow/check_routed.tcl
TOP_ROUTED_CHECK = LEVEL=tsdf_top DB=$(CORRIDOR)/final.odb FLOORPLAN_DB=$(TOP)/floorplan.odb \
  LIMITS=signoff/tsdf_top_corridor.limits.toml $(OPENROAD) flow/check_routed.tcl
SHIFT_CHECK = CORNER=slow sta -no_splash -exit flow/check_shift.tcl
SLICE_SHIFT_CHECK = LEVEL=tsdf_slice NETLIST=$(SLICE)/final.v SDC=constraints/tsdf_slice.shift.sdc \
  VIEWS="$(foreach corner,slow typical fast,$(SLICE)/tsdf_slice_modes_$(corner).lib)" $(SHIFT_CHECK)
TOP_SHIFT_CHECK = LEVEL=tsdf_top NETLIST=$(CORRIDOR)/final.v SDC=constraints/tsdf_top.shift.sdc \
  SLICE_LIB=$(SLICE)/tsdf_slice_modes_slow.lib $(SHIFT_CHECK)
SLICE_FLOORPLAN_CHECK = $(CHECK_ENV) LEVEL=tsdf_slice DB=$(SLICE)/final.odb $(OPENROAD) flow/check_floorplan.tcl
TOP_FLOORPLAN_CHECK = $(CHECK_ENV) LEVEL=tsdf_top DB=$(CORRIDOR)/final.odb $(OPENROAD) flow/check_floorplan.tcl

# $(call release_step,NAME,COMMAND) runs COMMAND into NAME.log and adds a
# row to the results. The recipe goes on after a failure. A sign-off run
# passes only with SIGNOFF PASS, and its row shows any other verdict.
define release_run
	echo "signoff: $(1)"; \
	start=$$(date +%s); \
	if ( $(2) ) > $(RELEASE)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(RELEASE)/$(1).log | tail -n 1 | cut -d ' ' -f 2); \
	if [ -n "$$verdict" ] && [ "$$verdict" != PASS ]; then result=$$verdict; fi; \
	printf '%-16s %-8s %7d  %s\n' $(1) $$result $$(( $$(date +%s) - start )) $(RELEASE)/$(1).log >> $(RELEASE)/results.txt
endef
release_step = @$(call release_run,$(1),$(2))

# A sign-off run is judged by the first two words of its last verdict line
# ("SIGNOFF PASS tsdf_slice: 28 passed; ..."), since OPEN exits 0.
signoff_verdict = test "$$(grep '^SIGNOFF ' $(RELEASE)/$(1).log | tail -n 1 | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

.PHONY: signoff signoff-own-steps signoff-record checks-fail

# Sign-off runs in release mode, so that nothing may stand open and every
# figure must agree with runs/signoff.csv. After a change that moves the
# figures, signoff-record renews the file, which is then committed.
signoff-record:
	signoff run signoff/tsdf_slice.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/tsdf_top.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/tsdf_top_corridor.toml --record -j $(SIGNOFF_CORES)

# $(call signoff_level,STEP,LEVEL,CORES) runs one level's release sign-off
signoff_level = signoff run signoff/$(2).toml --release -j $(3); $(call signoff_verdict,$(1))

signoff:
	@rm -rf $(RELEASE)
	@mkdir -p $(RELEASE)
	@printf '%-16s %-8s %7s  %s\n' step result seconds log > $(RELEASE)/results.txt
	$(call release_step,checkout,git rev-parse HEAD && git status --porcelain && test -z "$$(git status --porcelain)")
	$(call release_step,slice_build,$(MAKE) --no-print-directory slice-final THREADS=$(SLICE_BUILD_THREADS))
	$(call release_step,top_build,$(MAKE) --no-print-directory top-final THREADS=$(TOP_BUILD_THREADS))
	$(call release_step,corridor_build,$(MAKE) --no-print-directory corridor THREADS=$(TOP_BUILD_THREADS))
	@{ $(call release_run,signoff_slice,$(call signoff_level,signoff_slice,tsdf_slice,$(SLICE_SIGNOFF_CORES))); \
	  { $(call release_run,signoff_corridor,$(call signoff_level,signoff_corridor,tsdf_top_corridor,$(CORRIDOR_SIGNOFF_CORES))); } & \
	  $(if $(filter 1,$(SIGNOFF_TOP)),{ $(call release_run,signoff_top,$(call signoff_level,signoff_top,tsdf_top,$(RELEASED_TOP_SIGNOFF_CORES))); } &) \
	  wait; } & \
	$(MAKE) --no-print-directory signoff-own-steps; \
	wait
	@echo; echo "Sign-off run of $$(git rev-parse --short HEAD), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	cat $(RELEASE)/results.txt; \
	awk 'NR > 1 && $$2 != "PASS" { failed++ } END { if (failed) { print failed " steps did not pass"; exit 1 } print "every step passed" }' $(RELEASE)/results.txt

# The own steps of make signoff, which add their rows to its results
signoff-own-steps:
	$(call release_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	$(call release_step,scan_slice,tests/scan/run.sh tsdf_slice)
	$(call release_step,scan_top,tests/scan/run.sh tsdf_top $(CORRIDOR)/final.odb)
	$(call release_step,xcheck,tests/xcheck/run.sh)
	$(call release_step,shift_slice,$(SLICE_SHIFT_CHECK))
	$(call release_step,shift_top,$(TOP_SHIFT_CHECK))
	$(call release_step,floorplan_slice,$(SLICE_FLOORPLAN_CHECK))
	$(call release_step,floorplan_top,$(TOP_FLOORPLAN_CHECK))
	$(call release_step,routed_slice,$(SLICE_ROUTED_CHECK))
	$(call release_step,routed_top,$(TOP_ROUTED_CHECK))
	$(call release_step,corridor,$(CORRIDOR_ACCESS_CHECK))
	$(call release_step,vt,$(VT_CHECK))

# Own checks on bad input
# Each case breaks its check's input in memory (BREAK) or hands it a
# missing file, and passes only when the check then fails with its own
# message, not by a crash. The scan and four-state checks break copies of
# their netlist or RTL in their self-tests, which pass when the break is
# caught.
FAILS := $(BUILD)/checks/fails
MISSING_DB := $(FAILS)/missing.odb

# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@echo "checks-fail: $(1)"; \
	if ( $(2) ) > $(FAILS)/$(1).log 2>&1; then result="passed a broken input"; \
	elif grep -Eq '$(3)' $(FAILS)/$(1).log; then result=caught; \
	else result="failed without the expected message"; fi; \
	printf '%-24s %s\n' $(1) "$$result" >> $(FAILS)/results.txt
endef

comma := ,

# $(call broken_case,LOG,COMMAND,SCRIPT,PASSED,PATTERN,CASE,CAUSE) runs one
# bad-input case of a check: COMMAND must fail, and its log must show
# PATTERN. The lines name SCRIPT and say that it passed PASSED, or failed
# CASE but not on CAUSE.
define broken_case
	@log=$(1); \
	if $(2) > $$log 2>&1; then \
	  echo "$(3) passed $(4)"; exit 1; \
	elif grep "$(5)" $$log; then \
	  echo "$(3) fails $(6), as it should"; \
	else \
	  tail -n 20 $$log; echo "$(3) failed $(6), but not on $(7)"; exit 1; \
	fi
endef

# $(call expect_selftest,NAME,COMMAND,PASS_LINE)
define expect_selftest
	@echo "checks-fail: $(1)"; \
	if ( $(2) ) > $(FAILS)/$(1).log 2>&1 && grep -qx '$(3)' $(FAILS)/$(1).log; then result=caught; \
	else result="self-test failed"; fi; \
	printf '%-24s %s\n' $(1) "$$result" >> $(FAILS)/results.txt
endef

checks-fail:
	@mkdir -p $(FAILS)
	@rm -f $(FAILS)/results.txt $(MISSING_DB)
	$(call expect_failure,floorplan_slice_pin,BREAK=pin $(SLICE_FLOORPLAN_CHECK),^FLOORPLAN CHECK FAILED: port step_valid)
	$(call expect_failure,floorplan_slice_chain,BREAK=chain $(SLICE_FLOORPLAN_CHECK),^FLOORPLAN CHECK FAILED: .*(chain|scan flops))
	$(call expect_failure,floorplan_top_pin,BREAK=pin $(TOP_FLOORPLAN_CHECK),^FLOORPLAN CHECK FAILED: port pt_valid)
	$(call expect_failure,floorplan_top_chain,BREAK=chain $(TOP_FLOORPLAN_CHECK),^FLOORPLAN CHECK FAILED: .*(chain|scan flops))
	$(call expect_failure,floorplan_top_aspect,BREAK=aspect $(TOP_FLOORPLAN_CHECK),^FLOORPLAN CHECK FAILED: die is 2.288:1)
	$(call expect_failure,shift_port,BREAK=port $(SLICE_SHIFT_CHECK),^SHIFT CHECK FAILED: tsdf_slice: [0-9]+ of [0-9]+ setup and hold checks)
	$(call expect_failure,vt,BREAK=vt $(VT_CHECK),^VT CHECK FAILED: SLVT share)
	$(call expect_failure,vt_missing,$(subst $(SLICE)/final.odb,$(MISSING_DB),$(VT_CHECK)),^VT CHECK FAILED: cannot read)
	$(call expect_failure,routed_slice_layer,BREAK=layer $(SLICE_ROUTED_CHECK),^ROUTED CHECK FAILED: .* above M5)
	$(call expect_failure,routed_slice_orient,BREAK=orient $(SLICE_ROUTED_CHECK),^ROUTED CHECK FAILED: macro .* the floorplan has)
	$(call expect_failure,routed_slice_util,BREAK=util $(SLICE_ROUTED_CHECK),^ROUTED CHECK FAILED: starting utilization)
	$(call expect_failure,routed_top_layer,BREAK=layer $(TOP_ROUTED_CHECK),^ROUTED CHECK FAILED: .* above M7)
	$(call expect_failure,routed_top_orient,BREAK=orient $(TOP_ROUTED_CHECK),^ROUTED CHECK FAILED: macro .* the floorplan has)
	$(call expect_failure,routed_top_keepout_cell,BREAK=keepout-cell $(TOP_ROUTED_CHECK),^ROUTED CHECK FAILED: instance .* in the keep-out)
	$(call expect_failure,routed_top_keepout_wire,BREAK=keepout-wire $(TOP_ROUTED_CHECK),^ROUTED CHECK FAILED: net .* in the keep-out)
	$(call expect_selftest,scan_slice,tests/scan/run.sh --selftest tsdf_slice,SCAN SELFTEST PASS)
	$(call expect_selftest,scan_top,tests/scan/run.sh --selftest tsdf_top,SCAN SELFTEST PASS)
	$(call expect_selftest,xcheck,tests/xcheck/run.sh --selftest,XCHECK SELFTEST PASS)
	$(call expect_selftest,bus_plan,$(MAKE) --no-print-directory bus-plan-fails,bus_plan.tcl fails with BREAK=station$(comma) as it should)
	$(call expect_selftest,handoff,$(MAKE) --no-print-directory handoff-fails,handoff_manifest.py fails with --break source$(comma) as it should)
	$(call expect_selftest,keepout_access,$(MAKE) --no-print-directory keepout-access-fails,keepout_access.tcl fails on a missing database$(comma) as it should)
	$(call expect_selftest,cell_breakdown,$(MAKE) --no-print-directory cell-breakdown-fails,cell_breakdown.tcl fails with BREAK=rename$(comma) as it should)
	@cat $(FAILS)/results.txt; \
	awk '$$2 != "caught" { missed++ } END { if (missed) { print missed " broken inputs were not caught"; exit 1 } print "every broken input was caught" }' $(FAILS)/results.txt
