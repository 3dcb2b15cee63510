# Pin order tables and their check

PIN_ORDER_OUT ?= build/pin_order
PIN_ORDER_LANE_ODB ?= $(LANE_FINAL_RESULTS)/6_final.odb
PIN_ORDER_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb

# The plan comes from the floorplan generator on the inputs of floorplan-files
PIN_ORDER_LANE_STAT ?= $(LANE_REPORTS)/synth_stat.txt
PIN_ORDER_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
PIN_ORDER_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
PIN_ORDER_LAYOUT = --arrangement $(TOP_ARRANGEMENT) --strip $(TOP_STRIP) \
  --lane-stat $(PIN_ORDER_LANE_STAT) --lane-netlist $(PIN_ORDER_LANE_NETLIST)

PIN_TABLE = openroad -no_splash -no_init -threads 1 -exit scripts/pin_order.tcl

.PHONY: pin-order pin-order-catches

# Both levels run, and the target fails if either does
pin-order:
	mkdir -p $(PIN_ORDER_OUT)
	status=0; \
	PIN_ORDER_ODB=$(PIN_ORDER_LANE_ODB) PIN_ORDER_TABLE=$(PIN_ORDER_OUT)/canceller_lane_pins.csv \
	  $(PIN_TABLE) && \
	python3 scripts/check_pin_order.py lane $(PIN_ORDER_OUT)/canceller_lane_pins.csv $(PIN_ORDER_LAYOUT) \
	  || status=1; \
	PIN_ORDER_ODB=$(PIN_ORDER_TOP_ODB) PIN_ORDER_TABLE=$(PIN_ORDER_OUT)/jitter_canceller_pins.csv \
	  PIN_ORDER_BLOCK_PINS=$(PIN_ORDER_OUT)/jitter_canceller_block_pins.csv $(PIN_TABLE) && \
	python3 scripts/check_pin_order.py top $(PIN_ORDER_OUT)/jitter_canceller_pins.csv \
	  --block-pins $(PIN_ORDER_OUT)/jitter_canceller_block_pins.csv \
	  --top-netlist $(PIN_ORDER_TOP_NETLIST) $(PIN_ORDER_LAYOUT) \
	  || status=1; \
	exit $$status

# The check must reject a lane table with two pins swapped and one with a pin missing
pin-order-catches:
	mkdir -p $(PIN_ORDER_OUT)/catches
	! python3 scripts/check_pin_order.py lane tests/cases/pin_order_lane_swapped.csv $(PIN_ORDER_LAYOUT) \
	  > $(PIN_ORDER_OUT)/catches/swapped.log 2>&1
	grep -q "FAIL  order: south index [0-9]* holds fe_code\[4\], intended fe_code\[3\]" $(PIN_ORDER_OUT)/catches/swapped.log
	grep -q "FAIL  order: south index [0-9]* holds fe_code\[3\], intended fe_code\[4\]" $(PIN_ORDER_OUT)/catches/swapped.log
	grep -q "check_pin_order: FAIL  lane pin order" $(PIN_ORDER_OUT)/catches/swapped.log
	@echo "pin-order-catches: the swapped fe_code[3] and fe_code[4] were caught"
	! python3 scripts/check_pin_order.py lane tests/cases/pin_order_lane_missing.csv $(PIN_ORDER_LAYOUT) \
	  > $(PIN_ORDER_OUT)/catches/missing.log 2>&1
	grep -q "FAIL  missing: lane_clk (south, M[35]) is not in the table" $(PIN_ORDER_OUT)/catches/missing.log
	grep -q "check_pin_order: FAIL  lane pin order" $(PIN_ORDER_OUT)/catches/missing.log
	@echo "pin-order-catches: the missing lane_clk was caught"
