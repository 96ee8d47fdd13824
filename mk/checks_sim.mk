# ----------------------------------------------------------------
# checks_sim.mk  scan shift and four-state reset simulations
# ----------------------------------------------------------------

SIM_CHECKS        := $(BUILD)/checks
SIM_THREADS       := 2

# ================================================================
# Scan shift
# ================================================================

# The routed databases are checked by default. Either chain report of the
# slice serves any of its databases, because the restitching at the clock
# tree keeps each chain's flops.
SCAN_SLICE_DB     ?= $(SLICE)/final.odb
SCAN_SLICE_CHAINS ?= $(SLICE)/reports/scan_chains_cts.txt
SCAN_TOP_DB       ?= $(TOP)/final.odb
SCAN_TOP_CHAINS   ?= $(TOP)/reports/scan_chains.txt

# verilator, or icarus for four states at about ten minutes a slice
SCAN_SIMULATOR    ?= verilator
SCAN              := python3 tests/scan/scan_shift.py --threads $(SIM_THREADS) --simulator $(SCAN_SIMULATOR)

.PHONY: scan-shift-slice scan-shift-top reset-x reset-bound check-bad-sim

scan-shift-slice:
	$(SCAN) --level slice --design $(SCAN_SLICE_DB) --chains $(SCAN_SLICE_CHAINS) \
	  --out $(SIM_CHECKS)/scan/slice

scan-shift-top:
	$(SCAN) --level top --design $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
	  --slice-design $(SCAN_SLICE_DB) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --out $(SIM_CHECKS)/scan/top

# ================================================================
# Reset
# ================================================================

# A slice database or netlist in RESET_SLICE_DB adds a gate-level run of the
# slice, and RESET_TOP_DB with it one of the top, which takes about six minutes.
RESET_SLICE_DB    ?=
RESET_TOP_DB      ?=
RESET             := python3 tests/reset/reset_x.py

reset-x:
	$(RESET) --level slice --out $(SIM_CHECKS)/reset/slice
	$(RESET) --level top --out $(SIM_CHECKS)/reset/top
	$(if $(RESET_SLICE_DB),$(RESET) --level slice --design $(RESET_SLICE_DB) --out $(SIM_CHECKS)/reset/slice_netlist)
	$(if $(RESET_TOP_DB),$(RESET) --level top --design $(RESET_TOP_DB) --slice-design $(RESET_SLICE_DB) \
	  --out $(SIM_CHECKS)/reset/top_netlist)

# Every constraint file bounds the core reset at one cycle, and the case
# eased to two cycles is rejected.
reset-bound:
	python3 tests/sdc/reset_bound.py constraints/*.sdc
	python3 tests/sdc/reset_bound.py --expect-fail tests/cases/reset_bound_eased.sdc

# ================================================================
# Rejected cases
# ================================================================

BAD_SCAN_DB       ?= $(SLICE)/4_place.odb
BAD_SCAN_CHAINS   ?= $(SLICE)/reports/scan_chains.txt

# Each check must fail on its case, and for the planted fault.
check-bad-sim:
	@mkdir -p $(SIM_CHECKS)/scan/bad $(SIM_CHECKS)/reset/bad
	@if $(SCAN) --level slice --design $(BAD_SCAN_DB) --chains $(BAD_SCAN_CHAINS) \
	  --edit tests/cases/scan_broken_links.tcl --out $(SIM_CHECKS)/scan/bad > $(SIM_CHECKS)/scan/bad/result.txt; then \
	  echo "scan_shift accepted tests/cases/scan_broken_links.tcl"; exit 1; fi
	@cat $(SIM_CHECKS)/scan/bad/result.txt
	@grep -Eq '^ +2 .* FAIL' $(SIM_CHECKS)/scan/bad/result.txt && grep -Eq '^ +5 .* FAIL length' $(SIM_CHECKS)/scan/bad/result.txt \
	  || { echo "scan_shift failed without finding the broken links"; exit 1; }
	@if $(RESET) --level slice --patch tests/cases/reset_unreset_credit.patch \
	  --out $(SIM_CHECKS)/reset/bad > $(SIM_CHECKS)/reset/bad/result.txt; then \
	  echo "reset_x accepted tests/cases/reset_unreset_credit.patch"; exit 1; fi
	@cat $(SIM_CHECKS)/reset/bad/result.txt
	@grep -q 'db_credit is x' $(SIM_CHECKS)/reset/bad/result.txt \
	  || { echo "reset_x failed without finding db_credit unknown"; exit 1; }
	@echo "check-bad-sim: both cases rejected"
