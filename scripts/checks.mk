# ------------------------------------------------------------------
# checks.mk    Project checks beside sign-off, included by the Makefile
# ------------------------------------------------------------------

CHECK_CHANNEL_RESULTS ?= $(or $(CHANNEL_RESULTS),build/flow_channel/results/ihp-sg13g2/pxi_channel/base)
CHECK_TOP_RESULTS     ?= $(or $(TOP_FINAL_RESULTS),build/flow_top/results/ihp-sg13g2/pxi_top/base_eco)
CHECK_SIGNOFF         ?= build/signoff
CHECK_WORK            ?= build/own_checks

# The top's sign-off configuration and the RTL that its layout implements
CHECK_TOP_NAME        ?= pxi_top
CHECK_RTL_ROOT        ?= .

.PHONY: own-checks check-scan check-reset check-flat check-outline check-ir check-antenna
.PHONY: check-interface check-interface-long

# Every check runs, and the target fails if any of them failed.
own-checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) \
	  check-scan check-reset check-flat check-outline check-ir check-antenna \
	  check-interface check-interface-long

# Scan shift through every chain of each level
check-scan:
	python3 scripts/scan_shift.py pxi_channel $(CHECK_CHANNEL_RESULTS)/6_final.v \
	  --work $(CHECK_WORK)/scan
	python3 scripts/scan_shift.py pxi_top $(CHECK_TOP_RESULTS)/6_final.v \
	  --partition $(CHECK_CHANNEL_RESULTS)/6_final.v --work $(CHECK_WORK)/scan

# Four-state reset simulation on the RTL and the final netlists
check-reset:
	python3 scripts/reset_xcheck.py --netlist $(CHECK_TOP_RESULTS)/6_final.v \
	  --partition $(CHECK_CHANNEL_RESULTS)/6_final.v --rtl-root $(CHECK_RTL_ROOT) --work $(CHECK_WORK)/reset

# Documented port edges on the RTL, on Icarus
check-interface:
	python3 scripts/interface_check.py --rtl-root $(CHECK_RTL_ROOT) --work $(CHECK_WORK)/interface

# Period at the counter limit, 16.8 million cycles a run, on Verilator
check-interface-long:
	python3 scripts/interface_check.py --long --rtl-root $(CHECK_RTL_ROOT) --work $(CHECK_WORK)/interface_long

# Flat timing of both levels in each mode and corner
check-flat:
	CHANNEL_RESULTS=$(CHECK_CHANNEL_RESULTS) TOP_RESULTS=$(CHECK_TOP_RESULTS) TOP_SIGNOFF_NAME=$(CHECK_TOP_NAME) \
	SIGNOFF_OUT=$(CHECK_SIGNOFF) FLAT_WORK=$(CHECK_WORK)/flat scripts/flat_timing.sh

# Outlines, utilization and channels between partitions
check-outline:
	openroad -exit -no_init -no_splash -python scripts/check_outline.py \
	  $(CHECK_CHANNEL_RESULTS)/6_final.odb $(CHECK_TOP_RESULTS)/6_final.odb

# Static IR drop of both levels added per rail
check-ir:
	python3 scripts/ir_total.py $(CHECK_SIGNOFF)/pxi_channel/report.json \
	  $(CHECK_SIGNOFF)/$(CHECK_TOP_NAME)/report.json

# Antenna rules across the partition edges, on the merged top layout
check-antenna:
	scripts/antenna_strict.sh $(CHECK_TOP_RESULTS)/6_final.gds pxi_top $(CHECK_WORK)/antenna
