# ============================================================================
# handoff.mk  Hand-off views of both levels from the routed databases
# ============================================================================

# Each view is written by the router in a session of its own, from the
# final routed database of its level, into build/handoff. The manifest
# lists every view with its source database, the commit and the step.
HANDOFF_DIR   := build/handoff
HANDOFF_SLICE := $(HANDOFF_DIR)/port_slice
HANDOFF_TOP   := $(HANDOFF_DIR)/ring_stop
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
HANDOFF_LIST  := $(HANDOFF_DIR)/manifest.tsv
TOP_DB         = $(call flow_results,ring_stop)/6_final.odb
SLICE_DB       = $(call flow_results,port_slice)/6_final.odb
CORNERS       := slow typical fast
MODES         := func shift mbist

# view, source database, commit, step
manifest_row = printf '%s\t%s\t%s\t%s\n' $(1) $(2) "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo '+changes')" $(3) >> $(HANDOFF_LIST)

top_view = DB=$(TOP_DB) SLICE_VIEWS=$(HANDOFF_SLICE) SRAM_LIB_DIR=$(SRAM_LIB_DIR) SDC_DIR=constraints \
  timeout 1800 $(PNR) -exit -threads $(THREADS) flow/scripts/write_block_views.tcl

.PHONY: handoff
handoff: views
	test -f $(TOP_DB) && test -f $(SLICE_DB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	printf 'view\tsource\tcommit\tstep\n' > $(HANDOFF_LIST)
	$(MAKE) abstract-port_slice VIEW_SOURCE=6_final
	cp $(call flow_results,port_slice)/port_slice.lef $(HANDOFF_SLICE)/
	$(call manifest_row,port_slice/port_slice.lef,$(SLICE_DB),abstract-port_slice:write_abstract_lef)
	for corner in $(CORNERS); do \
	  cp $(call flow_results,port_slice)/port_slice_$$corner.lib $(HANDOFF_SLICE)/; \
	  $(call manifest_row,port_slice/port_slice_$$corner.lib,$(SLICE_DB),abstract-port_slice:write_timing_model); \
	done
	cp $(call flow_results,ring_stop)/6_final.gds $(HANDOFF_TOP)/ring_stop.gds
	$(call manifest_row,ring_stop/ring_stop.gds,$(TOP_DB),flow:gds-merge)
	cp $(call flow_results,ring_stop)/6_final.v $(HANDOFF_TOP)/ring_stop.v
	$(call manifest_row,ring_stop/ring_stop.v,$(TOP_DB),flow:final-netlist)
	VIEW=lef CORNER=slow OUT=$(HANDOFF_TOP)/ring_stop.lef $(top_view) > $(HANDOFF_LOGS)/lef.log 2>&1
	$(call manifest_row,ring_stop/ring_stop.lef,$(TOP_DB),write_block_views:lef)
	for corner in $(CORNERS); do \
	  VIEW=spef CORNER=$$corner OUT=$(HANDOFF_TOP)/ring_stop_$$corner.spef $(top_view) \
	    > $(HANDOFF_LOGS)/spef_$$corner.log 2>&1 || exit 1; \
	  $(call manifest_row,ring_stop/ring_stop_$$corner.spef,$(TOP_DB),write_block_views:spef); \
	done
	for corner in $(CORNERS); do \
	  VIEW=liberty CORNER=$$corner MODE=func SPEF=$(HANDOFF_TOP)/ring_stop_$$corner.spef \
	    OUT=$(HANDOFF_TOP)/ring_stop_$$corner.lib $(top_view) > $(HANDOFF_LOGS)/liberty_$$corner.log 2>&1 || exit 1; \
	  $(call manifest_row,ring_stop/ring_stop_$$corner.lib,$(TOP_DB),write_block_views:liberty:func); \
	done
	for mode in $(MODES); do \
	  VIEW=sdc CORNER=slow MODE=$$mode OUT=$(HANDOFF_TOP)/ring_stop.$$mode.sdc $(top_view) \
	    > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || exit 1; \
	  $(call manifest_row,ring_stop/ring_stop.$$mode.sdc,$(TOP_DB),write_block_views:sdc); \
	done
	column -t -s '	' $(HANDOFF_LIST)
