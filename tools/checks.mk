# Simulator runs of the project's own checks

CHECK_THREADS := 2
SCAN_NETLIST ?= $(BUILD_ROOT)/seg_port/3_place.def

# The scripts fill in {filelist} and {top}
RESET_SIM_COMMAND := $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {filelist} --top {top}
SCAN_SIM_COMMAND := $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {filelist} --top {top}

.PHONY: check-reset-x check-reset-x-case check-scan-shift check-scan-shift-case

check-reset-x:
	python3 $(PROJECT_ROOT)/scripts/four_state_reset.py --simulator '$(RESET_SIM_COMMAND)'

check-reset-x-case:
	python3 $(PROJECT_ROOT)/scripts/four_state_reset.py --bad-case --simulator '$(RESET_SIM_COMMAND)'

check-scan-shift:
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --simulator '$(SCAN_SIM_COMMAND)'

# The small case must pass as written and fail with one scan input opened
check-scan-shift-case:
	python3 $(PROJECT_ROOT)/tests/cases/scan_chain/make_netlist.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)'
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)' --break-chain 1 --expect-fail
