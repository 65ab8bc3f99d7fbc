# Sign-off of both levels from a clean build, and the project's own checks on the final data

CHECKS_DIR ?= build/checks
SIGNOFF_DIR ?= build/signoff
CHECK_THREADS ?= 2
export CHECK_THREADS

# Final data of each level. Flat timing and the clock report read the
# netlists and parasitics that sign-off writes into its output folders.
CHECK_BANK_ODB = $(BANK_ECO_DATABASE)
CHECK_TOP_ODB = $(TOP_SIGNED_DATABASE)
CHECK_BANK_NETLIST = $(BANK_BUILD)/final.v
CHECK_TOP_NETLIST = $(TOP_BUILD)/final.v
CHECK_BANK_SIGNOFF = $(SIGNOFF_DIR)/tse_bank
CHECK_TOP_SIGNOFF = $(SIGNOFF_DIR)/tse_top

.PHONY: checks checks-bank checks-top checks-flat checks-selftest checks-selftest-final signoff

# Each check writes its log, and the last line of each is its verdict.
# A failed check does not stop the others. The partition's checks read only
# its own data, the top's its final database and netlists, and the flat
# ones the sign-off outputs of both levels.
CHECKS_BANK = utilization vt_share_bank fourstate_bank scan_shift_bank
CHECKS_TOP = vt_share_top fourstate_top scan_shift_top
CHECKS_FLAT = clock_tree flat_timing
check_utilization = scripts/utilization.tcl $(CHECK_BANK_ODB)
check_vt_share_bank = scripts/vt_share.tcl tse_bank $(CHECK_BANK_ODB)
check_vt_share_top = scripts/vt_share.tcl tse_top $(CHECK_TOP_ODB)
check_fourstate_bank = scripts/fourstate_sim.sh tse_bank $(CHECK_BANK_NETLIST)
check_fourstate_top = scripts/fourstate_sim.sh tse_top $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
check_scan_shift_bank = scripts/scan_shift_sim.sh tse_bank $(CHECK_BANK_NETLIST)
check_scan_shift_top = scripts/scan_shift_sim.sh tse_top $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
check_clock_tree = scripts/clock_tree_report.tcl $(CHECK_TOP_SIGNOFF) $(CHECK_BANK_SIGNOFF)
check_flat_timing = scripts/flat_timing.tcl $(CHECK_TOP_SIGNOFF) $(CHECK_BANK_SIGNOFF)

define run_checks
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	run() { \
	  local name=$$1; shift; \
	  echo "checks: $$name"; \
	  if "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep '^CHECK ' $(CHECKS_DIR)/$$name.log | tail -n 1 | grep . || echo "CHECK $$name FAIL no verdict in $(CHECKS_DIR)/$$name.log"; \
	}; \
	$(foreach name,$(1),run $(name) $(check_$(name));) \
	echo "checks: $$passed passed, $$failed failed (logs in $(CHECKS_DIR))"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call run_checks,$(CHECKS_BANK) $(CHECKS_TOP) $(CHECKS_FLAT))

checks-bank:
	$(call run_checks,$(CHECKS_BANK))

checks-top:
	$(call run_checks,$(CHECKS_TOP))

checks-flat:
	$(call run_checks,$(CHECKS_FLAT))

# Bad inputs for every check: the first on what CI builds, the second on the final data
checks-selftest:
	scripts/checks_selftest.sh placed

checks-selftest-final:
	scripts/checks_selftest.sh final

# Every level from a clean build folder, in three steps with the work that
# does not wait on the critical path run beside it:
#  1. the partition's flow, and beside it the top's synthesis, floorplan
#     and power grid, which need only the partition's LEF;
#  2. the top's flow, and beside it the partition's sign-off and checks,
#     and the top's supply drop beside its ECO;
#  3. the top's sign-off, whose levels check reads the partition's result,
#     and beside it the top's own checks; then the flat checks.
# Jobs that run beside a flow stage take the threads that it leaves (see
# TOP_EARLY_THREADS), and make runs at most two jobs, whatever -j it was
# given. The sign-off command has no thread setting, so the partition's run
# goes at a lower priority than the top's flow.
signoff:
	rm -rf $(BANK_BUILD) $(TOP_BUILD) $(SIGNOFF_DIR) $(CHECKS_DIR)
	$(MAKE) -j2 bank-final bank-abstract top-pdn
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	{ side=0; \
	  nice -n 10 signoff run signoff/tse_bank.toml --record --out $(CHECK_BANK_SIGNOFF) > $(SIGNOFF_DIR)/tse_bank.log 2>&1 || side=1; \
	  nice -n 10 $(MAKE) -j1 checks-bank > $(SIGNOFF_DIR)/checks_bank.log 2>&1 || side=1; \
	  exit $$side; } & \
	bank_side=$$!; \
	$(MAKE) -j2 top-final || status=1; \
	wait $$bank_side || status=1; \
	tail -n 5 $(SIGNOFF_DIR)/tse_bank.log; \
	tail -n 6 $(SIGNOFF_DIR)/checks_bank.log; \
	nice -n 10 $(MAKE) -j1 checks-top > $(SIGNOFF_DIR)/checks_top.log 2>&1 & \
	top_side=$$!; \
	signoff run signoff/tse_top.toml --record --out $(CHECK_TOP_SIGNOFF) || status=1; \
	wait $$top_side || status=1; \
	tail -n 5 $(SIGNOFF_DIR)/checks_top.log; \
	$(MAKE) -j1 checks-flat || status=1; \
	exit $$status
