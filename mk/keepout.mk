# Routing access to the monitor keep-out
# keepout_access.tcl counts the free tracks of M1 to M9 over the keep-out
# and along corridors of its width to the die's south and west edges, on
# the top's final database, and rewrites the table in the integration notes.
KEEPOUT_DB ?= $(TOP)/final.odb
KEEPOUT_DIR ?= $(BUILD)/keepout
KEEPOUT_DOC ?= doc/integration.rst
KEEPOUT_ENV = DB=$(KEEPOUT_DB) TOP_KEEPOUT=$(TOP_KEEPOUT)

.PHONY: keepout-access keepout-access-fails
keepout-access:
	@mkdir -p $(KEEPOUT_DIR)
	$(KEEPOUT_ENV) OUT=$(KEEPOUT_DIR)/keepout_access.rst DOC=$(KEEPOUT_DOC) $(OPENROAD) flow/keepout_access.tcl

# With BREAK=move the measured box is moved onto the routed hub, and the
# script must fail on the tracks taken there. A missing database must fail
# as well.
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
