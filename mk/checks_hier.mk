# ----------------------------------------------------------------
# checks_hier.mk  own checks across the hierarchy
# ----------------------------------------------------------------

# HIER_FROM=placed reads copies of the placed databases, with parasitics
# estimated by make hier-placed and ideal clocks, while the routed levels are
# not built.
HIER_FROM     ?= final
HIER_OUT      := $(BUILD)/checks/hier
HIER_THREADS  ?= 3
HIER_TIMEOUT  ?= 3600
HIER_MODES    ?= func shift mbist
HIER_CORNERS  ?= SS FF
HIER_PATHS    ?= 5

ifeq ($(HIER_FROM),placed)
HIER_TOP_DIR    ?= $(HIER_OUT)/placed/txs_top
HIER_SLICE_DIR  ?= $(HIER_OUT)/placed/txs_slice
HIER_TOP_ODB    ?= $(HIER_TOP_DIR)/4_place.odb
HIER_SLICE_ODB  ?= $(HIER_SLICE_DIR)/4_place.odb
HIER_CLOCKS     ?= ideal
else
HIER_TOP_DIR    ?= $(BUILD)/signoff/txs_top
HIER_SLICE_DIR  ?= $(BUILD)/signoff/txs_slice
HIER_TOP_ODB    ?= $(TOP)/final.odb
HIER_SLICE_ODB  ?= $(SLICE)/final.odb
HIER_CLOCKS     ?= propagated
endif

HIER_TOP_NETLIST    ?= $(HIER_TOP_DIR)/layout/final.v
HIER_SLICE_NETLIST  ?= $(HIER_SLICE_DIR)/layout/final.v
HIER_TOP_SPEF       ?= $(HIER_TOP_DIR)/parasitics/%CORNER%.spef
HIER_SLICE_SPEF     ?= $(HIER_SLICE_DIR)/parasitics/%CORNER%.spef
HIER_TOP_IR         ?= $(HIER_TOP_DIR)/ir
HIER_SLICE_IR       ?= $(HIER_SLICE_DIR)/ir

HIER_UNCONSTRAINED_MAX ?= 0

HIER_ENV = env HIER_THREADS=$(HIER_THREADS) HIER_CLOCKS=$(HIER_CLOCKS) HIER_PATH_COUNT=$(HIER_PATHS) \
  HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_SLICE_NETLIST=$(HIER_SLICE_NETLIST) \
  HIER_TOP_SPEF=$(HIER_TOP_SPEF) HIER_SLICE_SPEF=$(HIER_SLICE_SPEF)

.PHONY: hier-placed flat-timing clock-figures slvt-share utilization hier-ir check-bad-hier

# ================================================================
# Placed inputs
# ================================================================

hier-placed:
	@for level in txs_slice txs_top; do \
	  mkdir -p $(HIER_OUT)/placed/$$level; \
	  cp $(BUILD)/$$level/4_place.odb $(HIER_OUT)/placed/$$level/4_place.odb || exit 1; \
	  env HIER_ODB=$(HIER_OUT)/placed/$$level/4_place.odb HIER_EXPORT_DIR=$(HIER_OUT)/placed/$$level \
	    HIER_CORNERS="$(HIER_CORNERS)" HIER_THREADS=$(HIER_THREADS) \
	    timeout $(HIER_TIMEOUT) openroad -no_splash -exit tests/hier/export_placed.tcl \
	    > $(HIER_OUT)/placed/$$level.log 2>&1 || { echo "export of $$level failed, see $(HIER_OUT)/placed/$$level.log"; exit 1; }; \
	  tail -n 1 $(HIER_OUT)/placed/$$level.log; \
	done

# ================================================================
# Flat timing
# ================================================================

# One session for each mode and corner, since an SDC can't be unloaded
flat-timing:
	@mkdir -p $(HIER_OUT)/flat
	@for mode in $(HIER_MODES); do \
	  for corner in $(HIER_CORNERS); do \
	    stem=$(HIER_OUT)/flat/$${mode}_$$corner; \
	    rm -f $$stem.rpt $$stem.log $$stem.status; \
	    started=$$(date +%s); \
	    $(HIER_ENV) HIER_MODE=$$mode HIER_CORNER=$$corner HIER_REPORT=$$stem.rpt \
	      timeout $(HIER_TIMEOUT) sta -no_splash -exit tests/hier/flat_timing.tcl > $$stem.log 2>&1; \
	    echo $$? > $$stem.status; \
	    echo "flat $$mode $$corner: $$(( $$(date +%s) - started )) s, status $$(cat $$stem.status)"; \
	  done; \
	done
	@python3 tests/hier/flat_timing.py $(HIER_OUT)/flat --modes $(HIER_MODES) --corners $(HIER_CORNERS) \
	  --unconstrained-max $(HIER_UNCONSTRAINED_MAX) > $(HIER_OUT)/flat_timing.txt; \
	  status=$$?; cat $(HIER_OUT)/flat_timing.txt; exit $$status

# ================================================================
# Clock figures
# ================================================================

# Insertion delay budget and skew of the specification's clock tree section
HIER_SLICE_INSERTION_PS ?= 270
HIER_SLICE_SKEW_PS      ?= 80
HIER_TOP_INSERTION_PS   ?= 300
HIER_INSERTION_PS       ?= 595
HIER_SKEW_PS            ?= 100

clock-figures:
	@mkdir -p $(HIER_OUT)
	@rm -f $(HIER_OUT)/clock_arrivals.txt
	@started=$$(date +%s); \
	  $(HIER_ENV) HIER_CLOCKS=propagated HIER_MODE=func HIER_CORNER=SS HIER_REPORT=$(HIER_OUT)/clock_arrivals.txt \
	  timeout $(HIER_TIMEOUT) sta -no_splash -exit tests/hier/clock_figures.tcl > $(HIER_OUT)/clock_arrivals.log 2>&1; \
	  status=$$?; echo "clock arrivals: $$(( $$(date +%s) - started )) s, status $$status"
	@python3 tests/hier/clock_figures.py $(HIER_OUT)/clock_arrivals.txt \
	  --slice-insertion $(HIER_SLICE_INSERTION_PS) --slice-skew $(HIER_SLICE_SKEW_PS) \
	  --top-insertion $(HIER_TOP_INSERTION_PS) --insertion $(HIER_INSERTION_PS) --skew $(HIER_SKEW_PS) \
	  > $(HIER_OUT)/clock_figures.txt; \
	  status=$$?; cat $(HIER_OUT)/clock_figures.txt; exit $$status

# ================================================================
# SLVT share
# ================================================================

HIER_SLVT_MAX_PCT ?= 35

slvt-share:
	@mkdir -p $(HIER_OUT)
	@python3 tests/hier/slvt_share.py --top $(HIER_TOP_NETLIST) --slice $(HIER_SLICE_NETLIST) \
	  --max-pct $(HIER_SLVT_MAX_PCT) > $(HIER_OUT)/slvt_share.txt; \
	  status=$$?; cat $(HIER_OUT)/slvt_share.txt; exit $$status

# ================================================================
# Utilization
# ================================================================

# The slice is sized to land at 54% (cells, taps and macros over the core).
# One resize step of its outline moves that by about 3 points.
HIER_UTILIZATION_PCT       ?= 54
HIER_UTILIZATION_TOLERANCE ?= 3
HIER_SLICE_MACROS          ?= fakeram_256x128 1 fakeram7_256x32 1 fakeram7_64x256 4
HIER_TOP_MACROS            ?= txs_slice 8

utilization:
	@mkdir -p $(HIER_OUT)
	@status=0; \
	  for level in txs_slice txs_top; do \
	    if [ $$level = txs_slice ]; then \
	      layout=$(HIER_SLICE_ODB); macros="$(HIER_SLICE_MACROS)"; target=$(HIER_UTILIZATION_PCT); \
	    else \
	      layout=$(HIER_TOP_ODB); macros="$(HIER_TOP_MACROS)"; target=; \
	    fi; \
	    rm -f $(HIER_OUT)/utilization_$$level.txt; \
	    env HIER_LAYOUT=$$layout HIER_LEVEL=$$level HIER_MACROS="$$macros" HIER_UTILIZATION_PCT=$$target \
	      HIER_UTILIZATION_TOLERANCE=$(HIER_UTILIZATION_TOLERANCE) HIER_REPORT=$(HIER_OUT)/utilization_$$level.txt \
	      timeout $(HIER_TIMEOUT) openroad -no_splash -exit tests/hier/utilization.tcl \
	      > $(HIER_OUT)/utilization_$$level.log 2>&1 || status=1; \
	    cat $(HIER_OUT)/utilization_$$level.txt 2>/dev/null; \
	    grep -h "^Error" $(HIER_OUT)/utilization_$$level.log; \
	  done; \
	  echo "utilization: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ================================================================
# Hierarchical IR drop
# ================================================================

# Sign-off's drop is at its typical corner, 0.70 V. At virus power the
# hierarchy's limit is 2.4%, which is 3% at 1.25 times that power.
HIER_SUPPLY_V   ?= 0.70
HIER_IR_MAX_PCT ?= 2.4

hier-ir:
	@mkdir -p $(HIER_OUT)
	@python3 tests/hier/hier_ir.py --top $(HIER_TOP_IR) --slice $(HIER_SLICE_IR) \
	  --supply $(HIER_SUPPLY_V) --max-pct $(HIER_IR_MAX_PCT) > $(HIER_OUT)/hier_ir.txt; \
	  status=$$?; cat $(HIER_OUT)/hier_ir.txt; exit $$status

# ================================================================
# Rejected cases
# ================================================================

# Each check is run on its committed bad input and must fail for the
# reason named beside it.
HIER_CASES := tests/cases/hier
HIER_BAD   := $(HIER_OUT)/bad

check-bad-hier:
	@rm -rf $(HIER_BAD)
	@mkdir -p $(HIER_BAD)
	@missed=0; \
	  reject() { \
	    name=$$1; reason=$$2; shift 2; \
	    if "$$@" > $(HIER_BAD)/$$name.txt 2>&1; then \
	      echo "NOT REJECTED  $$name"; missed=$$((missed + 1)); \
	    elif grep -q -e "$$reason" $(HIER_BAD)/$$name.txt; then \
	      echo "rejected      $$name: $$(grep -m 1 -e "$$reason" $(HIER_BAD)/$$name.txt | tr -s ' ')"; \
	    else \
	      echo "WRONG REASON  $$name, see $(HIER_BAD)/$$name.txt"; missed=$$((missed + 1)); \
	    fi; \
	  }; \
	  reject flat_slack "FAIL  flat_func_SS_into_slice_setup_wns_ps" \
	    python3 tests/hier/flat_timing.py $(HIER_CASES)/flat --modes func --corners SS; \
	  reject flat_short "more than one driver" \
	    $(MAKE) --no-print-directory flat-timing HIER_OUT=$(HIER_BAD)/flat_short HIER_MODES=func HIER_CORNERS=SS \
	      HIER_TOP_NETLIST=$(HIER_CASES)/short/txs_top.v HIER_SLICE_NETLIST=$(HIER_CASES)/short/txs_slice.v \
	      HIER_TOP_SPEF=$(HIER_CASES)/short/empty.spef HIER_SLICE_SPEF=$(HIER_CASES)/short/empty.spef; \
	  reject clock_skew "FAIL  clock_skew_slice u_slice5" \
	    python3 tests/hier/clock_figures.py $(HIER_CASES)/clock_arrivals.txt; \
	  reject slvt_share "FAIL  slvt_share_slice" \
	    python3 tests/hier/slvt_share.py --top $(HIER_CASES)/slvt/txs_top.v --slice $(HIER_CASES)/slvt/txs_slice.v; \
	  reject utilization "FAIL  utilization_txs_slice" \
	    env HIER_LAYOUT=$(HIER_CASES)/utilization/txs_slice.def HIER_LEVEL=txs_slice \
	      HIER_MACROS="$(HIER_SLICE_MACROS)" HIER_UTILIZATION_PCT=$(HIER_UTILIZATION_PCT) \
	      HIER_UTILIZATION_TOLERANCE=$(HIER_UTILIZATION_TOLERANCE) HIER_REPORT=$(HIER_BAD)/utilization.rpt \
	      sh -c 'openroad -no_splash -exit tests/hier/utilization.tcl; status=$$?; cat $$HIER_REPORT; exit $$status'; \
	  reject hier_ir "FAIL  VDD   u_slice1" \
	    python3 tests/hier/hier_ir.py --top $(HIER_CASES)/ir/top --slice $(HIER_CASES)/ir/slice \
	      --supply $(HIER_SUPPLY_V) --max-pct $(HIER_IR_MAX_PCT); \
	  if [ $$missed -eq 0 ]; then echo "check-bad-hier: PASS"; else echo "check-bad-hier: FAIL ($$missed)"; exit 1; fi
