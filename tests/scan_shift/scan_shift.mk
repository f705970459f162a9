# Scan shift simulation of a layout database

SCAN_ODB ?= build/flow/final.odb
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_OUT ?= build/scan_shift
SCAN_CPUS ?= 11
SCAN_SHIFT := taskset -c $(SCAN_CPUS) python3 tests/scan_shift/run.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS)

.PHONY: scan-shift scan-shift-fails

# flush a pattern through every chain
scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_OUT)

# a copy with chain 3 broken must fail on chain 3 alone
scan-shift-fails:
	$(SCAN_SHIFT) --out $(SCAN_OUT)/self_test --self-test
