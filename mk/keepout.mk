# Routing access to the monitor keep-out
# keepout_access.tcl counts the free tracks of M1 to M9 over the keep-out
# and along corridors of its width to the die's south and west edges, on
# the top's final database, and rewrites the table in the integration notes.
# On the delivered top it also holds the monitor's corridor free of the
# block's signal wires on M7 and M9, and reserved on M7.
KEEPOUT_DB ?= $(CORRIDOR)/final.odb
KEEPOUT_DIR ?= $(BUILD)/keepout
KEEPOUT_DOC ?= doc/integration.rst
KEEPOUT_CORRIDOR ?= M7 M9
KEEPOUT_RESERVED ?= $(CORRIDOR_LAYER)
KEEPOUT_ENV = DB=$(KEEPOUT_DB) TOP_KEEPOUT=$(TOP_KEEPOUT) CORRIDOR="$(KEEPOUT_CORRIDOR)" CORRIDOR_RESERVED="$(KEEPOUT_RESERVED)"
CORRIDOR_ACCESS_CHECK = $(KEEPOUT_ENV) $(OPENROAD) flow/keepout_access.tcl

.PHONY: keepout-access keepout-access-fails
keepout-access:
	@mkdir -p $(KEEPOUT_DIR)
	$(KEEPOUT_ENV) OUT=$(KEEPOUT_DIR)/keepout_access.rst DOC=$(KEEPOUT_DOC) $(OPENROAD) flow/keepout_access.tcl

# With BREAK=move the measured box is moved onto the routed hub, and the
# script must fail on the tracks taken there. A missing database must fail
# as well, and so must the released top, whose signal nets still cross the
# corridor on M7.
keepout-access-fails:
	@mkdir -p $(KEEPOUT_DIR)
	$(call broken_case,$(KEEPOUT_DIR)/keepout_move.log,$(KEEPOUT_ENV) BREAK=move $(OPENROAD) flow/keepout_access.tcl,keepout_access.tcl,a keep-out moved by BREAK=move,^KEEPOUT ACCESS FAILED: .* tracks over the keep-out carry shapes,with BREAK=move,the keep-out)
	$(call broken_case,$(KEEPOUT_DIR)/keepout_missing.log,DB=$(KEEPOUT_DIR)/missing.odb TOP_KEEPOUT=$(TOP_KEEPOUT) $(OPENROAD) flow/keepout_access.tcl,keepout_access.tcl,a missing database,^KEEPOUT ACCESS FAILED: cannot read,on a missing database,reading it)
	$(call broken_case,$(KEEPOUT_DIR)/keepout_released.log,$(KEEPOUT_ENV) DB=$(TOP)/final.odb $(OPENROAD) flow/keepout_access.tcl,keepout_access.tcl,the released top$(comma) whose nets cross the corridor,^KEEPOUT ACCESS FAILED: .* signal nets of the block run on M7 in the south corridor,on the released top,its nets in the corridor)
