# Killyleagh-PME: models, bench, layout and sign-off, all from the project root

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/pme_top.toml

.PHONY: all model bench mutants ci signoff clean

all: ci

include flow/flow.mk

# Murphi models of the replay and ordering rules (outside CI)
model:
	$(MAKE) -C murphi

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# bench, mutants, the flow to global placement with its checks, equivalence and the early sign-off
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/pme_top build/signoff

# four-state simulation: no control output unknown after each reset, and its bad input
.PHONY: xprop xprop-case
xprop:
	bash tools/xprop.sh rtl build/xprop

xprop-case:
	bash tests/cases/xprop_no_reset.sh

# hold-buffer and SLVT shares of the routed layout, and their bad input
.PHONY: cell-shares cell-shares-case
cell-shares:
	DEF_FILE=$(FLOW_RESULTS)/6_final.def openroad -no_init -exit scripts/cell_shares.tcl

cell-shares-case:
	bash tests/cases/cell_shares_bad.sh $(FLOW_RESULTS)/6_final.def

# clock insertion and skew per domain in both modes on the routed layout, macros' clock pins
# included, with the sign-off run's SS parasitics; and its bad input
.PHONY: clock-tree clock-tree-case
CLOCK_TREE = DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef openroad -no_init -exit scripts/clock_tree.tcl
clock-tree:
	MODE=func $(CLOCK_TREE); func=$$?; MODE=shift $(CLOCK_TREE); shift=$$?; [ $$func -eq 0 ] && [ $$shift -eq 0 ]

clock-tree-case:
	EXTRA_SDC=tests/cases/clock_late.sdc MODE=func $(CLOCK_TREE) | grep -q '^FAIL core_clk' && echo "clock tree case: caught"

# a pseudo-random stream shifted through every scan chain of the routed netlist, and its bad input
.PHONY: scan-shift scan-shift-case
scan-shift:
	$(SCAN_SHIFT) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv build/scan_shift/run

scan-shift-case:
	bash tests/cases/scan_shift_bad.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv $(SCAN_SHIFT)
