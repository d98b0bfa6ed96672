# Placed cells of both levels by origin
# The final databases are read as they stand and are not prerequisites, so
# that this target never rebuilds a level. Where a sign-off run of the same
# database is in build/signoff, its placed_cells must agree.
CELL_BREAKDOWN = SLICE_DB=$(SLICE)/final.odb SLICE_NETLIST=$(SLICE)/synth.v TOP_DB=$(TOP)/final.odb \
  TOP_NETLIST=$(TOP)/synth.v SIGNOFF_RUNS=$(BUILD)/signoff $(OPENROAD) flow/cell_breakdown.tcl

.PHONY: cell-breakdown cell-breakdown-fails
cell-breakdown:
	OUT=runs/cell_breakdown.rst $(CELL_BREAKDOWN)

# With BREAK=rename one cell of the slice takes, in memory, a name that no
# stage gives, and the script must then fail on that cell.
cell-breakdown-fails:
	@mkdir -p $(BUILD)/checks
	$(call broken_case,$(BUILD)/checks/cell_breakdown_rename.log,BREAK=rename $(CELL_BREAKDOWN),cell_breakdown.tcl,a database broken by BREAK=rename,^CELL BREAKDOWN FAILED: tsdf_slice has 1 instances in no category: spare_cell0,with BREAK=rename,the renamed cell)
