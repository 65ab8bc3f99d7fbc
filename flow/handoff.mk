# Views for chip integration, from both levels' final databases and sign-off's extraction

HANDOFF_DIR ?= build/handoff
HANDOFF_BANK_SIGNOFF ?= build/signoff/tse_bank
HANDOFF_TOP_SIGNOFF ?= build/signoff/tse_top
HANDOFF_BANK_ABSTRACT ?= $(BANK_BUILD)/abstract
PYTHON_EXE ?= python3

.PHONY: handoff handoff-selftest budget-table latency-table tables-selftest table-run-named

# Copies one input into the hand-off folder and records both commands: the
# copy, and the make target that wrote its source
define handoff_copy
	@test -s $(1) || { echo "handoff: $(1) is missing or empty; $(3)"; exit 1; }
	cp $(1) $(HANDOFF_DIR)/$(2)
	@printf 'cp %s %s\nsource written by %s\n' $(1) $(HANDOFF_DIR)/$(2) "$(3)" > $(HANDOFF_DIR)/origin/$(2)
endef

HANDOFF_BANK_LIB_ORIGIN = make bank-abstract (flow/bank_abstract.tcl with ABSTRACT_VIEW=$(1), one corner loaded)
HANDOFF_BANK_SPEF_ORIGIN = signoff run signoff/tse_bank.toml --record --out $(HANDOFF_BANK_SIGNOFF) (parasitics of $(BANK_ECO_DATABASE))
HANDOFF_GDS_ARGUMENTS = --top-gds $(TOP_BUILD)/final.gds --bank-gds $(BANK_BUILD)/final.gds \
  --def $(TOP_BUILD)/final.def --lef $(HANDOFF_BANK_ABSTRACT)/tse_bank.lef --out $(HANDOFF_DIR)/tse_top.gds
HANDOFF_TOP_SPEF_ORIGIN = signoff run signoff/tse_top.toml --record --out $(HANDOFF_TOP_SIGNOFF) (parasitics of $(TOP_SIGNED_DATABASE))

# Nothing is rebuilt here: a missing input names the target that makes it.
# The SPEF of each corner comes from sign-off's extraction of the final
# database, so the netlist that sign-off exported must be the flow's final one.
handoff:
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/origin

	@# Partition abstract and timing views
	$(call handoff_copy,$(HANDOFF_BANK_ABSTRACT)/tse_bank.lef,tse_bank.lef,make bank-abstract (flow/bank_abstract.tcl with ABSTRACT_VIEW=lef))
	$(call handoff_copy,$(HANDOFF_BANK_ABSTRACT)/tse_bank_ss.lib,tse_bank_ss.lib,$(call HANDOFF_BANK_LIB_ORIGIN,ss))
	$(call handoff_copy,$(HANDOFF_BANK_ABSTRACT)/tse_bank_tt.lib,tse_bank_tt.lib,$(call HANDOFF_BANK_LIB_ORIGIN,tt))
	$(call handoff_copy,$(HANDOFF_BANK_ABSTRACT)/tse_bank_ff.lib,tse_bank_ff.lib,$(call HANDOFF_BANK_LIB_ORIGIN,ff))
	$(PYTHON_EXE) scripts/handoff.py liberty ss=$(HANDOFF_DIR)/tse_bank_ss.lib tt=$(HANDOFF_DIR)/tse_bank_tt.lib \
	  ff=$(HANDOFF_DIR)/tse_bank_ff.lib

	@# Partition netlist, parasitics and constraints
	$(call handoff_copy,$(BANK_BUILD)/final.v,tse_bank.v,make bank-eco (flow/bank_eco.tcl on $(BANK_BUILD)/8_final.odb))
	$(PYTHON_EXE) scripts/handoff.py netlist --final $(HANDOFF_DIR)/tse_bank.v --signoff $(HANDOFF_BANK_SIGNOFF)/layout/final.v
	$(call handoff_copy,$(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef,tse_bank_ss.spef,$(HANDOFF_BANK_SPEF_ORIGIN))
	$(call handoff_copy,$(HANDOFF_BANK_SIGNOFF)/parasitics/TT.spef,tse_bank_tt.spef,$(HANDOFF_BANK_SPEF_ORIGIN))
	$(call handoff_copy,$(HANDOFF_BANK_SIGNOFF)/parasitics/FF.spef,tse_bank_ff.spef,$(HANDOFF_BANK_SPEF_ORIGIN))
	$(call handoff_copy,constraints/tse_bank.func.sdc,tse_bank.func.sdc,the repository)
	$(call handoff_copy,constraints/tse_bank.shift.sdc,tse_bank.shift.sdc,the repository)

	@# Top netlist, parasitics and constraints
	$(call handoff_copy,$(TOP_BUILD)/final.v,tse_top.v,make top-final (flow/top_eco.tcl and flow/top_eco_route.tcl on $(TOP_BUILD)/8_final.odb))
	$(PYTHON_EXE) scripts/handoff.py netlist --final $(HANDOFF_DIR)/tse_top.v --signoff $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef,tse_top_ss.spef,$(HANDOFF_TOP_SPEF_ORIGIN))
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/TT.spef,tse_top_tt.spef,$(HANDOFF_TOP_SPEF_ORIGIN))
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef,tse_top_ff.spef,$(HANDOFF_TOP_SPEF_ORIGIN))
	$(call handoff_copy,constraints/tse_top.func.sdc,tse_top.func.sdc,the repository)
	$(call handoff_copy,constraints/tse_top.shift.sdc,tse_top.shift.sdc,the repository)

	@# Top layout with the partitions' own, checked against the floorplan
	$(PYTHON_EXE) scripts/handoff.py gds $(HANDOFF_GDS_ARGUMENTS)
	@printf '%s\n%s\n' "$(PYTHON_EXE) scripts/handoff.py gds $(HANDOFF_GDS_ARGUMENTS)" \
	  "sources written by make top-final (scripts/stream_gds.py) and make bank-final" > $(HANDOFF_DIR)/origin/tse_top.gds

	$(PYTHON_EXE) scripts/handoff.py manifest $(HANDOFF_DIR)

# Bad inputs for the hand-off checks, made from a finished hand-off folder
handoff-selftest:
	scripts/handoff_selftest.sh views $(HANDOFF_DIR) $(TOP_BUILD)/final.def $(HANDOFF_TOP_SIGNOFF)

# Tables of the integration and floorplan notes from a run's flat timing,
# written into doc/generated under the run's name
TABLE_RUN ?=
TABLE_DIR ?= doc/generated

table-run-named:
	@test -n "$(TABLE_RUN)" || { echo "name the run: make $(MAKECMDGOALS) TABLE_RUN=NAME"; exit 1; }

budget-table: table-run-named
	$(PYTHON_EXE) scripts/budget_table.py --run $(TABLE_RUN) --top $(HANDOFF_TOP_SIGNOFF) --bank $(HANDOFF_BANK_SIGNOFF) \
	  --work build/checks/budget --out $(TABLE_DIR)/budget_$(TABLE_RUN).rst

latency-table: table-run-named
	$(PYTHON_EXE) scripts/latency_table.py --run $(TABLE_RUN) --top $(HANDOFF_TOP_SIGNOFF) --bank $(HANDOFF_BANK_SIGNOFF) \
	  --top-def $(TOP_BUILD)/final.def --bank-def $(BANK_BUILD)/final.def \
	  --bank-lef $(HANDOFF_BANK_ABSTRACT)/tse_bank.lef --work build/checks/latency \
	  --out $(TABLE_DIR)/latency_$(TABLE_RUN).rst

# Damaged reports for both tables, made from the last reports of each
tables-selftest:
	scripts/handoff_selftest.sh tables build/checks
