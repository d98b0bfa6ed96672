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
	@log=$(KEEPOUT_DIR)/keepout_move.log; \
	if $(KEEPOUT_ENV) BREAK=move $(OPENROAD) flow/keepout_access.tcl > $$log 2>&1; then \
	  echo "keepout_access.tcl passed a keep-out moved by BREAK=move"; exit 1; \
	elif grep "^KEEPOUT ACCESS FAILED: .* tracks over the keep-out carry shapes" $$log; then \
	  echo "keepout_access.tcl fails with BREAK=move, as it should"; \
	else \
	  tail -n 20 $$log; echo "keepout_access.tcl failed with BREAK=move, but not on the keep-out"; exit 1; \
	fi
	@log=$(KEEPOUT_DIR)/keepout_missing.log; \
	if DB=$(KEEPOUT_DIR)/missing.odb TOP_KEEPOUT=$(TOP_KEEPOUT) $(OPENROAD) flow/keepout_access.tcl > $$log 2>&1; then \
	  echo "keepout_access.tcl passed a missing database"; exit 1; \
	elif grep "^KEEPOUT ACCESS FAILED: cannot read" $$log; then \
	  echo "keepout_access.tcl fails on a missing database, as it should"; \
	else \
	  tail -n 20 $$log; echo "keepout_access.tcl failed on a missing database, but not on reading it"; exit 1; \
	fi
	@log=$(KEEPOUT_DIR)/keepout_released.log; \
	if $(KEEPOUT_ENV) DB=$(TOP)/final.odb $(OPENROAD) flow/keepout_access.tcl > $$log 2>&1; then \
	  echo "keepout_access.tcl passed the released top, whose nets cross the corridor"; exit 1; \
	elif grep "^KEEPOUT ACCESS FAILED: .* signal nets of the block run on M7 in the south corridor" $$log; then \
	  echo "keepout_access.tcl fails on the released top's nets in the corridor, as it should"; \
	else \
	  tail -n 20 $$log; echo "keepout_access.tcl failed on the released top, but not on its nets in the corridor"; exit 1; \
	fi
