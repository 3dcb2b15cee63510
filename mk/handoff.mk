# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LANE_RESULTS ?= $(LANE_FINAL_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
LANE_VIEWS ?= $(VIEW_DIR)

HANDOFF_LANE = $(HANDOFF_DIR)/canceller_lane
HANDOFF_TOP = $(HANDOFF_DIR)/jitter_canceller
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS = ss:slow tt:typical ff:fast
handoff_report_log = $(subst /results/,/logs/,$(1))/6_report.log

.PHONY: handoff handoff-lane handoff-top handoff-top-views handoff-readback handoff-readback-catches

handoff: handoff-lane handoff-top

# Lane: the flow's layout, netlist and SPEF, the views of lane-views and an SDC a mode
handoff-lane:
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_LOGS)
	cp $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE)/canceller_lane.gds
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_LANE)/canceller_lane.v
	cp $(HANDOFF_LANE_RESULTS)/6_final.spef $(HANDOFF_LANE)/canceller_lane.spef
	cp $(HANDOFF_LANE_RESULTS)/canceller_lane.lef $(HANDOFF_LANE)/canceller_lane.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_VIEWS)/canceller_lane_$${corner#*:}.lib $(HANDOFF_LANE)/ || exit 1; \
	done
	for mode in func shift; do \
	  echo "handoff: lane SDC, mode $$mode"; \
	  HANDOFF_LEVEL=lane HANDOFF_MODE=$$mode HANDOFF_ODB=$(HANDOFF_LANE_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_LANE_RESULTS)/6_final.spef HANDOFF_SDC_OUT=$(HANDOFF_LANE)/canceller_lane_$$mode.sdc \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/canceller_lane_sdc_$$mode.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/canceller_lane_sdc_$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff/manifest.py --level canceller_lane --out $(HANDOFF_LANE) \
	  --source "database=$(HANDOFF_LANE_RESULTS)/6_final.odb (flow variant $(notdir $(HANDOFF_LANE_RESULTS)))" \
	  --source "views=Liberty from $(LANE_VIEWS) and the LEF from the database folder, both written by flow/scripts/write_views.tcl (lane-views) under flow/canceller_lane/abstract.sdc, one corner a session" \
	  --source "sdc=write_sdc from a session with the SS, TT and FF Liberty and the SPEF, after reading constraints/canceller_lane_<mode>.sdc (logs in $(HANDOFF_LOGS))" \
	  --spef-log $(call handoff_report_log,$(HANDOFF_LANE_RESULTS)) \
	  --newer $(LANE_VIEWS)/canceller_lane_slow.lib:$(HANDOFF_LANE_RESULTS)/6_final.odb \
	  --newer $(LANE_VIEWS)/canceller_lane_typical.lib:$(HANDOFF_LANE_RESULTS)/6_final.odb \
	  --newer $(LANE_VIEWS)/canceller_lane_fast.lib:$(HANDOFF_LANE_RESULTS)/6_final.odb \
	  --newer $(HANDOFF_LANE_RESULTS)/canceller_lane.lef:$(HANDOFF_LANE_RESULTS)/6_final.odb \
	  --file "canceller_lane.gds=layout, the flow's 6_final.gds" \
	  --file "canceller_lane.lef=abstract, write_abstract_lef -bloat_occupied_layers" \
	  --file "canceller_lane_slow.lib=timing model, SS, write_timing_model" \
	  --file "canceller_lane_typical.lib=timing model, TT, write_timing_model" \
	  --file "canceller_lane_fast.lib=timing model, FF, write_timing_model" \
	  --file "canceller_lane.v=netlist, the flow's 6_final.v" \
	  --file "canceller_lane.spef=parasitics of the one extraction corner, for every Liberty corner" \
	  --file "canceller_lane_func.sdc=functional mode, standalone" \
	  --file "canceller_lane_shift.sdc=scan shift mode, standalone"

# Top: the same, with a timing model a corner over the lane's views and an abstract
# Each corner's session loads the lane's Liberty of that corner.
handoff-top-views:
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/jitter_canceller.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/jitter_canceller.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/jitter_canceller.spef
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: top Liberty, corner $${corner%:*}"; \
	  HANDOFF_CORNER=$${corner%:*} HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef HANDOFF_LANE_VIEWS=$(LANE_VIEWS) HANDOFF_OUT=$(HANDOFF_TOP) \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/jitter_canceller_views_$${corner%:*}.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/jitter_canceller_views_$${corner%:*}.log; exit 1; }; \
	done
	for mode in func shift; do \
	  echo "handoff: top SDC, mode $$mode"; \
	  HANDOFF_LEVEL=top HANDOFF_MODE=$$mode HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef HANDOFF_LANE_VIEWS=$(LANE_VIEWS) \
	    HANDOFF_SDC_OUT=$(HANDOFF_TOP)/jitter_canceller_$$mode.sdc \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/jitter_canceller_sdc_$$mode.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/jitter_canceller_sdc_$$mode.log; exit 1; }; \
	done

# The lane's views are listed beside the top's, and must be the ones the top's views read
handoff-top: handoff-top-views handoff-lane
	for corner in $(HANDOFF_CORNERS); do \
	  cmp $(LANE_VIEWS)/canceller_lane_$${corner#*:}.lib $(HANDOFF_LANE)/canceller_lane_$${corner#*:}.lib || exit 1; \
	done
	python3 scripts/handoff/manifest.py --level jitter_canceller --out $(HANDOFF_TOP) \
	  --source "database=$(HANDOFF_TOP_RESULTS)/6_final.odb (flow variant $(notdir $(HANDOFF_TOP_RESULTS)))" \
	  --source "lane=hand-off in $(HANDOFF_LANE), from $(HANDOFF_LANE_RESULTS) (flow variant $(notdir $(HANDOFF_LANE_RESULTS))) and $(LANE_VIEWS)" \
	  --source "views=flow/scripts/handoff_views.tcl under flow/jitter_canceller/abstract.sdc, one corner a session, each with the lane's Liberty of its corner" \
	  --source "sdc=write_sdc from a session with the SS, TT and FF Liberty, the lane's Liberty and the SPEF, after reading constraints/jitter_canceller_<mode>.sdc (logs in $(HANDOFF_LOGS))" \
	  --spef-log $(call handoff_report_log,$(HANDOFF_TOP_RESULTS)) \
	  --newer $(HANDOFF_TOP_RESULTS)/6_final.gds:$(HANDOFF_LANE_RESULTS)/6_final.gds \
	  --newer $(HANDOFF_TOP_RESULTS)/6_final.odb:$(HANDOFF_LANE_RESULTS)/canceller_lane.lef \
	  --newer $(HANDOFF_TOP_RESULTS)/6_final.odb:$(LANE_VIEWS)/canceller_lane_slow.lib \
	  --file "jitter_canceller.gds=layout, the flow's 6_final.gds with the lane's layout merged" \
	  --file "jitter_canceller.lef=abstract, write_abstract_lef -bloat_occupied_layers" \
	  --file "jitter_canceller_slow.lib=timing model, SS, write_timing_model" \
	  --file "jitter_canceller_typical.lib=timing model, TT, write_timing_model" \
	  --file "jitter_canceller_fast.lib=timing model, FF, write_timing_model" \
	  --file "jitter_canceller.v=netlist, the flow's 6_final.v, instantiates canceller_lane" \
	  --file "jitter_canceller.spef=parasitics of the one extraction corner, for every Liberty corner, lanes not included" \
	  --file "jitter_canceller_func.sdc=functional mode, standalone, lanes read as their Liberty" \
	  --file "jitter_canceller_shift.sdc=scan shift mode, standalone, lanes read as their Liberty" \
	  --file "../canceller_lane/canceller_lane.lef=lane abstract, needed by the top" \
	  --file "../canceller_lane/canceller_lane_slow.lib=lane timing model at SS, needed by the top" \
	  --file "../canceller_lane/canceller_lane_typical.lib=lane timing model at TT, needed by the top" \
	  --file "../canceller_lane/canceller_lane_fast.lib=lane timing model at FF, needed by the top"

# Read-back as the receiver reads the top: its netlist with the lane's
# Liberty and LEF, in both tools, under each mode's SDC at each corner
HANDOFF_READBACK = $(HANDOFF_DIR)/readback
HANDOFF_READ = CHECK_OUT=$(HANDOFF_READBACK) HANDOFF_TOP_DIR=$(HANDOFF_TOP) HANDOFF_LANE_DIR=$(HANDOFF_LANE)

handoff-readback:
	mkdir -p $(HANDOFF_READBACK)
	status=0; \
	for mode in func shift; do \
	  for corner in ss tt ff; do \
	    for tool in openroad sta; do \
	      log=$(HANDOFF_READBACK)/readback_$${tool}_$${mode}_$$corner.log; \
	      if [ $$tool = openroad ]; then command="$(HANDOFF_OPENROAD)"; else command="$(HANDOFF_STA)"; fi; \
	      echo "handoff-readback: $$tool, mode $$mode, corner $$corner"; \
	      $(HANDOFF_READ) HANDOFF_READBACK_SDC= HANDOFF_NETLIST= HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $$command flow/scripts/handoff_readback.tcl > $$log 2>&1 || status=1; \
	      grep -E "^readback: (ok|FAIL|PASS|[a-z]+_[a-z]+_[a-z]+ )" $$log || { echo "handoff-readback: no result in $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

# The read-back must reject an SDC with an unknown port, one without port
# budgets in either mode, a netlist with an unknown cell, and in shift mode a
# path cut that the clock gates do not explain
handoff-readback-catches:
	mkdir -p $(HANDOFF_READBACK)/catches
	! $(HANDOFF_READ) HANDOFF_READBACK_SDC=tests/cases/handoff_unknown_port.sdc HANDOFF_NETLIST= HANDOFF_MODE=func \
	  HANDOFF_CORNER=ss CHECK_OUT=$(HANDOFF_READBACK)/catches/unknown_port $(HANDOFF_STA) flow/scripts/handoff_readback.tcl \
	  > $(HANDOFF_READBACK)/catches/unknown_port.log 2>&1
	grep -q "readback: FAIL  every SDC object found: .*dsp8_votes" $(HANDOFF_READBACK)/catches/unknown_port.log
	! $(HANDOFF_READ) HANDOFF_READBACK_SDC=tests/cases/handoff_clocks_only.sdc HANDOFF_NETLIST= HANDOFF_MODE=func \
	  HANDOFF_CORNER=ss CHECK_OUT=$(HANDOFF_READBACK)/catches/clocks_only $(HANDOFF_STA) flow/scripts/handoff_readback.tcl \
	  > $(HANDOFF_READBACK)/catches/clocks_only.log 2>&1
	grep -q "readback: FAIL  check_setup: .*[0-9][0-9]* unconstrained endpoints" $(HANDOFF_READBACK)/catches/clocks_only.log
	! $(HANDOFF_READ) HANDOFF_READBACK_SDC= HANDOFF_NETLIST=tests/cases/handoff_unknown_cell.v HANDOFF_MODE=func \
	  HANDOFF_CORNER=ss CHECK_OUT=$(HANDOFF_READBACK)/catches/unknown_cell $(HANDOFF_STA) flow/scripts/handoff_readback.tcl \
	  > $(HANDOFF_READBACK)/catches/unknown_cell.log 2>&1
	grep -q "readback: FAIL  netlist read with .*DFFHQNx9_ASAP7_75t_R not found" $(HANDOFF_READBACK)/catches/unknown_cell.log
	! $(HANDOFF_READ) HANDOFF_READBACK_SDC=tests/cases/handoff_clocks_only.sdc HANDOFF_NETLIST= HANDOFF_MODE=shift \
	  HANDOFF_CORNER=ss CHECK_OUT=$(HANDOFF_READBACK)/catches/clocks_only_shift $(HANDOFF_STA) flow/scripts/handoff_readback.tcl \
	  > $(HANDOFF_READBACK)/catches/clocks_only_shift.log 2>&1
	grep -q "readback: FAIL  check_setup: .*missing set_input_delay.*unconstrained endpoints" $(HANDOFF_READBACK)/catches/clocks_only_shift.log
	! $(HANDOFF_READ) HANDOFF_READBACK_SDC=tests/cases/handoff_shift_scan_in_cut.sdc HANDOFF_NETLIST= HANDOFF_MODE=shift \
	  HANDOFF_CORNER=ss CHECK_OUT=$(HANDOFF_READBACK)/catches/shift_scan_in_cut $(HANDOFF_STA) flow/scripts/handoff_readback.tcl \
	  > $(HANDOFF_READBACK)/catches/shift_scan_in_cut.log 2>&1
	grep -q "readback: FAIL  check_setup with [0-9]* clock gates open: 1 unconstrained endpoint " $(HANDOFF_READBACK)/catches/shift_scan_in_cut.log
	grep -qx "  u_lane0/scan_in\[0\]" $(HANDOFF_READBACK)/catches/shift_scan_in_cut/readback_check_setup_sta_shift_ss_gates_open.txt
	@echo "handoff-readback-catches: the unknown port, the unconstrained endpoints in both modes, the unknown cell and the cut scan input were caught"
