# Overview picture of the routed top for the README
# The database is only read, so the target has no prerequisite that make
# could rebuild, and it fails when the top has no final.odb.
OVERVIEW_DIR ?= $(BUILD)/overview
OVERVIEW_IMAGE ?= runs/img/top_overview.png

.PHONY: top-overview
top-overview:
	@mkdir -p $(OVERVIEW_DIR)
	@DB=$(CORRIDOR)/final.odb OUT_DIR=$(OVERVIEW_DIR) IMAGE=$(OVERVIEW_DIR)/top_overview.png TOP_KEEPOUT=$(TOP_KEEPOUT) \
	  $(OPENROAD) flow/overview_picture.tcl > $(OVERVIEW_DIR)/overview.log 2>&1 || \
	  { tail -n 20 $(OVERVIEW_DIR)/overview.log; echo "top-overview failed, see $(OVERVIEW_DIR)/overview.log"; exit 1; }
	@grep -h "^overview:\|cells$$" $(OVERVIEW_DIR)/overview.log
	cp $(OVERVIEW_DIR)/top_overview.png $(OVERVIEW_IMAGE)
