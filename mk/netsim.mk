# Netlist simulations

NETSIM = build/netsim
NETSIM_THREADS ?= 2
LANE_NETLIST ?= $(LANE_FINAL_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
LANE_CHAINS ?= $(LANE_FINAL_RESULTS)/scan_chains.txt
TOP_CHAINS ?= $(TOP_FINAL_RESULTS)/scan_chains.txt

SCAN_SHIFT = python3 scripts/netsim/scan_shift.py
RESET_X = python3 scripts/netsim/reset_x.py

.PHONY: netsim-netlists check-scan-shift check-scan-shift-catches check-reset-x check-reset-x-catches

# Netlists of an earlier stage, for runs before 6_final.v exists:
# make netsim-netlists, then give LANE_NETLIST and TOP_NETLIST the files it wrote
NETSIM_STAGE ?= 3_place
netsim-netlists:
	mkdir -p $(NETSIM)
	NETSIM_ODB=$(LANE_RESULTS)/$(NETSIM_STAGE).odb NETSIM_NETLIST=$(NETSIM)/canceller_lane_$(NETSIM_STAGE).v \
	  openroad -exit -no_init -threads $(NETSIM_THREADS) scripts/netsim/write_netlist.tcl
	NETSIM_ODB=$(TOP_RESULTS)/$(NETSIM_STAGE).odb NETSIM_NETLIST=$(NETSIM)/jitter_canceller_$(NETSIM_STAGE).v \
	  openroad -exit -no_init -threads $(NETSIM_THREADS) scripts/netsim/write_netlist.tcl

# Shift through every chain of the lane, then of the top with its lanes
# Both levels run, one after the other, and the target fails if either does.
check-scan-shift:
	status=0; \
	$(SCAN_SHIFT) lane --lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
	  --threads $(NETSIM_THREADS) --out $(NETSIM)/lane_scan || status=1; \
	$(SCAN_SHIFT) top --lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
	  --top-netlist $(TOP_NETLIST) --top-chains $(TOP_CHAINS) --threads $(NETSIM_THREADS) \
	  --out $(NETSIM)/top_scan || status=1; \
	exit $$status

# The shift must break at a flop whose scan enable is held low
check-scan-shift-catches:
	mkdir -p $(NETSIM)
	! $(SCAN_SHIFT) lane --lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
	  --edit tests/cases/netsim_scan_enable_cut.txt --threads $(NETSIM_THREADS) --out $(NETSIM)/lane_scan_bad \
	  > $(NETSIM)/scan_shift_bad.log
	grep -q "FAIL  chain  2:" $(NETSIM)/scan_shift_bad.log
	grep -q "scan-shift: FAIL  lane:" $(NETSIM)/scan_shift_bad.log
	@echo "check-scan-shift-catches: the flop without scan enable was caught"

# Start from every flop unknown, reset at the minimum low times, look for unknown outputs
check-reset-x:
	status=0; \
	$(RESET_X) lane --lane-netlist $(LANE_NETLIST) --out $(NETSIM)/lane_reset || status=1; \
	$(RESET_X) top --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --out $(NETSIM)/top_reset || status=1; \
	exit $$status

# The check must see bank_swap unknown when its register has no reset
check-reset-x-catches:
	mkdir -p $(NETSIM)
	! $(RESET_X) lane --lane-netlist $(LANE_NETLIST) --edit tests/cases/netsim_swap_without_reset.txt \
	  --out $(NETSIM)/lane_reset_bad > $(NETSIM)/reset_x_bad.log
	grep -q "FAIL  bank_swap" $(NETSIM)/reset_x_bad.log
	grep -q "reset-x: FAIL  lane:" $(NETSIM)/reset_x_bad.log
	@echo "check-reset-x-catches: the bank_swap register without reset was caught"
