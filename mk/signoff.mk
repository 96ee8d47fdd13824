# ----------------------------------------------------------------
# signoff.mk  both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------

SIGNOFF_OUT  ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top own-checks

# Sign-off exits 0 on an open result, so every step runs and the
# verdicts stand at the end of each log. Run as make -k to reach the
# own checks past a failed level.
signoff: signoff-slice signoff-top own-checks

signoff-slice: $(SLICE)/final.gds
	signoff run signoff/txs_slice.toml --out $(SIGNOFF_OUT)/txs_slice -j $(SIGNOFF_JOBS)

# Sign-off times the slices with views of the routed slice, which the
# top's own stages don't wait on. The top's power check counts each slice with the
# power of the slice's own run, which a run in progress has not written yet
# (its folder is emptied at the start), so the top's run waits for it.
signoff-top: $(TOP)/final.gds $(SLICE_FINAL_VIEWS) | signoff-slice
	signoff run signoff/txs_top.toml --out $(SIGNOFF_OUT)/txs_top -j $(SIGNOFF_JOBS)

own-checks: scan-shift-slice scan-shift-top reset-x flat-timing clock-figures slvt-share utilization hier-ir drc-spacing
