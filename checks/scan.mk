# Scan shift and four-state reset simulations of gate netlists

PYTHON ?= python3
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_SIMULATOR ?= icarus
SCAN_BROKEN_CHAIN ?= 3
RESET_NETLIST ?= $(FLOW_BUILD)/6_final.v
RESET_CYCLES ?= 400
SCAN_WORK = $(FLOW_BUILD)/scan_checks

.PHONY: scan_shift scan_shift_broken reset_x reset_x_cut

# Every chain shifts a pattern from scan_in to scan_out
scan_shift:
	@$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIMULATOR) --work $(SCAN_WORK)/scan_shift

# No control output is unknown after reset
reset_x:
	@$(PYTHON) checks/reset_x.py --netlist $(RESET_NETLIST) --cycles $(RESET_CYCLES) --work $(SCAN_WORK)/reset_x

# Each check once more on a copy of its netlist with a fault in it. These pass only when the check fails there, and
# show the check's own lines indented.
scan_shift_broken:
	@mkdir -p $(SCAN_WORK); \
	  $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIMULATOR) --work $(SCAN_WORK)/scan_shift_broken --break-chain $(SCAN_BROKEN_CHAIN) \
	  > $(SCAN_WORK)/scan_shift_broken.log 2>&1; status=$$?; \
	  grep -E '^(scan_shift:|chain $(SCAN_BROKEN_CHAIN) |FAIL|PASS)' $(SCAN_WORK)/scan_shift_broken.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "FAIL scan_shift_broken: the broken chain passed"; exit 1; fi; \
	  grep -qE '^chain $(SCAN_BROKEN_CHAIN) length .*, [1-9][0-9]* wrong$$' $(SCAN_WORK)/scan_shift_broken.log \
	    || { echo "FAIL scan_shift_broken: the check did not fail on chain $(SCAN_BROKEN_CHAIN)"; exit 1; }; \
	  echo "PASS scan_shift_broken: the check fails on the broken chain"

reset_x_cut:
	@mkdir -p $(SCAN_WORK); \
	  $(PYTHON) checks/reset_x.py --netlist $(RESET_NETLIST) --cycles $(RESET_CYCLES) \
	  --work $(SCAN_WORK)/reset_x_cut --cut rst_n > $(SCAN_WORK)/reset_x_cut.log 2>&1; status=$$?; \
	  grep -E '^(reset_x:|cycle 1:|FAIL|PASS)' $(SCAN_WORK)/reset_x_cut.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "FAIL reset_x_cut: the cut reset passed"; exit 1; fi; \
	  grep -qE '^[0-9]+ cycles after reset, [1-9][0-9]* unknown control samples' $(SCAN_WORK)/reset_x_cut.log \
	    || { echo "FAIL reset_x_cut: the check did not fail on unknown outputs"; exit 1; }; \
	  echo "PASS reset_x_cut: the check fails on the cut reset"
