# ============================================================================
# checks.mk  Reset and scan shift simulations
# ============================================================================

RESET_LANE_NETLIST ?= $(BUILD)/flow_lane/results/asap7/ucn_lane/base/1_2_yosys.v
RESET_TOP_NETLIST  ?= $(BUILD)/flow_top/results/asap7/ucn_top/base/1_2_yosys.v
SCAN_RESULTS       ?= $(BUILD)/flow_lane/results/asap7/ucn_lane/base
SCAN_ODB           ?= $(SCAN_RESULTS)/3_3_place_gp.odb
SCAN_CHAINS        ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_NETLIST       := $(BUILD)/scan_shift/ucn_lane_stitched.v

.PHONY: reset-sim reset-sim-netlist scan-sim checks-self-test

reset-sim:
	BUILD=$(BUILD) scripts/reset_sim.sh rtl

reset-sim-netlist:
	BUILD=$(BUILD) scripts/reset_sim.sh netlist $(RESET_LANE_NETLIST) $(RESET_TOP_NETLIST)

# The stitched design exists only as a database, so its netlist is written
# here first
scan-sim:
	mkdir -p $(BUILD)/scan_shift
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_ODB) $(SCAN_NETLIST) >$(BUILD)/scan_shift/write_netlist.tcl
	nice openroad -exit -no_init $(BUILD)/scan_shift/write_netlist.tcl >$(BUILD)/scan_shift/write_netlist.log 2>&1
	BUILD=$(BUILD) python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS)

checks-self-test:
	BUILD=$(BUILD) scripts/reset_sim.sh self-test
	BUILD=$(BUILD) python3 scripts/scan_shift_sim.py --self-test
