# ----------------------------------------------------------------
# route.mk  clock tree and routing stages of the slice
# ----------------------------------------------------------------

# The thread count is one of each stage's settings, because the detailed
# router's result depends on it.
ROUTE_THREADS ?= 4
ROUTE_SETTINGS = NUM_QP=$(NUM_QP) THREADS=$(ROUTE_THREADS)
ROUTE_ENV      = env LEVEL=txs_slice OUT_DIR=$(SLICE) NUM_QP=$(NUM_QP) SDC=$(SLICE_SDC) THREADS=$(ROUTE_THREADS)

.PHONY: slice-cts slice-groute slice-route

slice-cts:    $(SLICE)/5_cts.odb
slice-groute: $(SLICE)/6_groute.odb
slice-route:  $(SLICE)/7_final.odb

# ================================================================
# Stages
# ================================================================

$(SLICE)/5_cts.odb: $(SLICE)/4_place.odb FORCE
	@$(STAGE) $@ "flow/5_cts.tcl flow/report.tcl $(FLOW_BASE) flow/txs_slice.cfg.tcl $(SLICE_SDC) $<" \
	  "$(ROUTE_SETTINGS)" \
	  $(ROUTE_ENV) IN_DB=$< \
	  openroad -no_splash -exit flow/5_cts.tcl

$(SLICE)/6_groute.odb: $(SLICE)/5_cts.odb FORCE
	@$(STAGE) $@ "flow/6_groute.tcl flow/report.tcl $(FLOW_BASE) flow/txs_slice.cfg.tcl $(SLICE_SDC) $<" \
	  "$(ROUTE_SETTINGS)" \
	  $(ROUTE_ENV) IN_DB=$< \
	  openroad -no_splash -exit flow/6_groute.tcl

$(SLICE)/7_final.odb: $(SLICE)/6_groute.odb FORCE
	@$(STAGE) $@ "flow/7_route.tcl flow/report.tcl $(FLOW_BASE) flow/txs_slice.cfg.tcl $(SLICE_SDC) $<" \
	  "$(ROUTE_SETTINGS)" \
	  $(ROUTE_ENV) IN_DB=$< \
	  openroad -no_splash -exit flow/7_route.tcl
