# ----------------------------------------------------------------
# checks_drc.mk  least metal spacing over each level's whole GDS
# ----------------------------------------------------------------

DRC_CHECKS  := $(BUILD)/checks/drc
SPACING     := python3 tests/drc/check_spacing.py

.PHONY: drc-spacing drc-spacing-slice drc-spacing-top check-bad-drc

# The deck that sign-off also runs as its own deck (decks.own), here on the
# whole GDS with the first places of each rule printed.
drc-spacing: drc-spacing-slice drc-spacing-top

drc-spacing-slice:
	$(SPACING) --gds $(SLICE)/final.gds --top txs_slice --report $(DRC_CHECKS)/txs_slice_spacing.lyrdb

drc-spacing-top:
	$(SPACING) --gds $(TOP)/final.gds --top txs_top --report $(DRC_CHECKS)/txs_top_spacing.lyrdb

# Every gap of the drawn bad case is marked and nothing of the clean one (CI).
check-bad-drc:
	$(SPACING) --self-test $(DRC_CHECKS)/cases
