# Sign-off of both levels from a clean build, and the project's own checks on the final data

CHECKS_DIR ?= build/checks
SIGNOFF_DIR ?= build/signoff
CHECK_THREADS ?= 2
export CHECK_THREADS

# Final data of each level. Flat timing and the clock report read the
# netlists and parasitics that sign-off writes into its output folders.
CHECK_BANK_ODB = $(BANK_ECO_DATABASE)
CHECK_TOP_ODB = $(TOP_ECO_DATABASE)
CHECK_BANK_NETLIST = $(BANK_BUILD)/final.v
CHECK_TOP_NETLIST = $(TOP_BUILD)/final.v
CHECK_BANK_SIGNOFF = $(SIGNOFF_DIR)/tse_bank
CHECK_TOP_SIGNOFF = $(SIGNOFF_DIR)/tse_top

.PHONY: checks checks-selftest checks-selftest-final signoff

# Each check writes its log, and the last line of each is its verdict.
# A failed check does not stop the others.
checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	run() { \
	  local name=$$1; shift; \
	  echo "checks: $$name"; \
	  if "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep '^CHECK ' $(CHECKS_DIR)/$$name.log | tail -n 1 | grep . || echo "CHECK $$name FAIL no verdict in $(CHECKS_DIR)/$$name.log"; \
	}; \
	run utilization scripts/utilization.tcl $(CHECK_BANK_ODB); \
	run vt_share_bank scripts/vt_share.tcl tse_bank $(CHECK_BANK_ODB); \
	run vt_share_top scripts/vt_share.tcl tse_top $(CHECK_TOP_ODB); \
	run fourstate_bank scripts/fourstate_sim.sh tse_bank $(CHECK_BANK_NETLIST); \
	run fourstate_top scripts/fourstate_sim.sh tse_top $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST); \
	run scan_shift_bank scripts/scan_shift_sim.sh tse_bank $(CHECK_BANK_NETLIST); \
	run scan_shift_top scripts/scan_shift_sim.sh tse_top $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST); \
	run clock_tree scripts/clock_tree_report.tcl $(CHECK_TOP_SIGNOFF) $(CHECK_BANK_SIGNOFF); \
	run flat_timing scripts/flat_timing.tcl $(CHECK_TOP_SIGNOFF) $(CHECK_BANK_SIGNOFF); \
	echo "checks: $$passed passed, $$failed failed (logs in $(CHECKS_DIR))"; \
	[ $$failed -eq 0 ]

# Bad inputs for every check: the first on what CI builds, the second on the final data
checks-selftest:
	scripts/checks_selftest.sh placed

checks-selftest-final:
	scripts/checks_selftest.sh final

# Every level from a clean build folder. The partition's sign-off runs
# beside the top's flow, and the top's run follows the top's flow, since its
# levels check reads the partition's result.
signoff:
	rm -rf $(BANK_BUILD) $(TOP_BUILD) $(SIGNOFF_DIR) $(CHECKS_DIR)
	$(MAKE) bank-final bank-abstract
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	signoff run signoff/tse_bank.toml --record --out $(CHECK_BANK_SIGNOFF) > $(SIGNOFF_DIR)/tse_bank.log 2>&1 & \
	bank_signoff=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$bank_signoff || status=1; \
	tail -n 5 $(SIGNOFF_DIR)/tse_bank.log; \
	signoff run signoff/tse_top.toml --record --out $(CHECK_TOP_SIGNOFF) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
