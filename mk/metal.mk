# ----------------------------------------------------------------------------
# metal.mk
# Metal-only change of the final revision on its spare cells
# ----------------------------------------------------------------------------

# The final revision of release 1.3 is the routed final revision of release
# 1.2's function, its base layers, with implicit RDPCM built in metal from
# the spare cells. Its own synthesis serves only as the reference of the
# equivalence check.
METAL_BASE     := build/final
METAL_BASE_DB  := $(METAL_BASE)/final/$(TOP).odb
METAL_BASE_DEF := $(METAL_BASE)/final/$(TOP).def
METAL_SPARES   := $(METAL_BASE)/spares.txt
METAL_CHANGE   := eco/implicit_rdpcm.metal

.PHONY: metal-base metal

# The base layers are built, or found up to date, by their own revision.
metal-base:
	$(MAKE) REVISION=final final spares

ifeq ($(REVISION),final_metal)

metal: $(METAL_DB)

$(STAMP_DIR)/metal: FORCE metal-base
	$(call stamp,$(METAL_BASE_DB) $(METAL_SPARES) $(METAL_CHANGE) flow/metal_eco.tcl $(FLOW_COMMON),)

$(METAL_DB): $(STAMP_DIR)/metal
	mkdir -p $(ROUTE_DIR)
	FLOW_IN=$(METAL_BASE_DB) FLOW_OUT=$(ROUTE_DIR) FLOW_SPARES=$(METAL_SPARES) FLOW_METAL_ECO=$(METAL_CHANGE) \
	  $(RUN_LAYOUT) flow/metal_eco.tcl > $(ROUTE_DIR)/metal.log 2>&1 || { tail -30 $(ROUTE_DIR)/metal.log; false; }
	cat $(ROUTE_DIR)/metal_mapping.txt

$(METAL_BASE_DEF): metal-base

# The record tables count the hold buffers after each stage on the base
# layers' stage databases, since this revision's layout starts from them,
# and after the metal-only change.
RECORD_STAGES = placement=$(METAL_BASE)/place/3_3_place.def clock_tree=$(METAL_BASE)/cts/4_cts.def \
  global_routing=$(METAL_BASE)/route/5_1_global.def eco_repair=$(METAL_BASE)/route/5_3_eco.def \
  listed_edits=$(METAL_BASE)/route/5_4_eco_list.def metal_change=$(METAL_DB:.odb=.def)

endif
