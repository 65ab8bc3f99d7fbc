# Partition tse_bank: synthesis to GDS and the abstract for the top

BANK_DESIGN ?= designs/tse_bank.json
BANK_BUILD ?= build/tse_bank
BANK_SDC ?= constraints/tse_bank.func.sdc
BANK_SETTINGS ?= flow/bank_settings.tcl
BANK_ECO_DATABASE = $(BANK_BUILD)/9_eco.odb
BANK_ABSTRACT_SOURCE ?= $(BANK_ECO_DATABASE)
# The LEF holds only the outline, pins and supply pins, which the power grid
# stage has fixed, so the top can start on it while the partition routes
BANK_LEF_SOURCE ?= $(BANK_BUILD)/3_pdn.odb
THREADS ?= 4
# ABC's delay target: it sees no SRAM clock-to-output (240 ps with the
# derate) and no wires, so a 941 ps target leaves the SRAM paths to repair
BANK_SYNTH_TARGET_PS ?= 700
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_RTL = $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN))
BANK_COMMON = flow/common.tcl $(BANK_SETTINGS)
BANK_ENV = BUILD_DIR=$(BANK_BUILD) LIB_COPY_DIR=$(BANK_BUILD)/lib BANK_SDC=$(BANK_SDC) BANK_SETTINGS=$(BANK_SETTINGS) \
  THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE)

# Runs one tool into its log and shows the log's end when it fails
define bank_run
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	@echo "bank: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(BANK_BUILD)/logs/$(1).log 2>&1; then \
	  echo "bank: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(BANK_BUILD)/logs/$(1).log; echo "bank: $(1) failed, see $(BANK_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-abstract \
  check-floorplan-bank check-floorplan-selftest bank-early bank-clean bank-stamp-force

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-pdn: $(BANK_BUILD)/3_pdn.odb
bank-place: $(BANK_BUILD)/4_place.odb
bank-cts: $(BANK_BUILD)/5_cts.odb
bank-grt: $(BANK_BUILD)/6_grt.odb
bank-route: $(BANK_BUILD)/7_route.odb
bank-final: $(BANK_BUILD)/8_final.odb $(BANK_BUILD)/final.gds
bank-eco: $(BANK_ECO_DATABASE) $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v
bank-abstract: $(BANK_BUILD)/abstract/tse_bank.lef $(BANK_BUILD)/abstract/tse_bank_ss.lib \
  $(BANK_BUILD)/abstract/tse_bank_tt.lib $(BANK_BUILD)/abstract/tse_bank_ff.lib $(BANK_BUILD)/abstract/tse_bank_final.lef

.DELETE_ON_ERROR:

# Stamps follow the content of each stage's inputs
bank-stamp-force:

$(BANK_STAMPS)/synth: bank-stamp-force
	@scripts/stamp.sh $@ -s "target $(BANK_SYNTH_TARGET_PS)" flow/yosys_synth.tcl $(BANK_COMMON) $(BANK_DESIGN) $(BANK_RTL)

$(BANK_STAMPS)/floorplan: $(BANK_BUILD)/1_synth.v bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_floorplan.tcl flow/bank_pins.tcl flow/scan.tcl \
	  $(BANK_COMMON) $(BANK_SDC) $(BANK_BUILD)/1_synth.v

$(BANK_STAMPS)/pdn: $(BANK_BUILD)/2_floorplan.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_pdn.tcl $(BANK_COMMON) $(BANK_BUILD)/2_floorplan.odb

$(BANK_STAMPS)/place: $(BANK_BUILD)/3_pdn.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_place.tcl flow/scan.tcl $(BANK_COMMON) $(BANK_SDC) \
	  $(BANK_BUILD)/3_pdn.odb

$(BANK_STAMPS)/cts: $(BANK_BUILD)/4_place.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_cts.tcl flow/scan.tcl flow/scan_restitch.tcl $(BANK_COMMON) $(BANK_SDC) $(BANK_BUILD)/4_place.odb

$(BANK_STAMPS)/grt: $(BANK_BUILD)/5_cts.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_grt.tcl $(BANK_COMMON) $(BANK_SDC) $(BANK_BUILD)/5_cts.odb

$(BANK_STAMPS)/route: $(BANK_BUILD)/6_grt.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_route.tcl $(BANK_COMMON) $(BANK_BUILD)/6_grt.odb

$(BANK_STAMPS)/final: $(BANK_BUILD)/7_route.odb bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_final.tcl $(BANK_COMMON) $(BANK_SDC) $(BANK_BUILD)/7_route.odb

# The ECO is timed on sign-off's parasitics of the database that it edits
$(BANK_STAMPS)/spef_8_final: $(BANK_BUILD)/8_final.odb bank-stamp-force
	@scripts/stamp.sh $@ $(BANK_BUILD)/8_final.odb

$(BANK_STAMPS)/eco: $(BANK_BUILD)/8_final.odb $(BANK_BUILD)/spef_8_final/parasitics/SS.spef bank-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/bank_eco.tcl $(BANK_COMMON) $(BANK_SDC) $(BANK_BUILD)/8_final.odb

# The finish stage writes final.def and final.v too, so a new finish also
# brings the ECO's views back
$(BANK_STAMPS)/views: $(BANK_ECO_DATABASE) $(BANK_STAMPS)/final bank-stamp-force
	@scripts/stamp.sh $@ $(BANK_ECO_DATABASE) $(BANK_STAMPS)/final

$(BANK_STAMPS)/gds: $(BANK_BUILD)/final.def bank-stamp-force
	@scripts/stamp.sh $@ scripts/stream_gds.py $(BANK_BUILD)/final.def

$(BANK_STAMPS)/abstract: $(BANK_ABSTRACT_SOURCE) bank-stamp-force
	@scripts/stamp.sh $@ -s "source $(BANK_ABSTRACT_SOURCE)" flow/bank_abstract.tcl $(BANK_COMMON) $(BANK_SDC) \
	  $(BANK_ABSTRACT_SOURCE)

$(BANK_STAMPS)/abstract_lef: $(BANK_LEF_SOURCE) bank-stamp-force
	@scripts/stamp.sh $@ -s "source $(BANK_LEF_SOURCE)" flow/bank_abstract.tcl $(BANK_COMMON) $(BANK_LEF_SOURCE)

# Stages
$(BANK_BUILD)/1_synth.v: $(BANK_STAMPS)/synth
	$(call bank_run,1_synth,$(BANK_ENV) DESIGN=tse_bank DESIGN_JSON=$(BANK_DESIGN) CLOCK_PERIOD_PS=941 \
	  SYNTH_DELAY_TARGET_PS=$(BANK_SYNTH_TARGET_PS) \
	  $(YOSYS) -c flow/yosys_synth.tcl)
	@cp $(BANK_SDC) $(BANK_BUILD)/1_synth.sdc

$(BANK_BUILD)/2_floorplan.odb: $(BANK_STAMPS)/floorplan
	$(call bank_run,2_floorplan,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_floorplan.tcl)

$(BANK_BUILD)/3_pdn.odb: $(BANK_STAMPS)/pdn
	$(call bank_run,3_pdn,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_pdn.tcl)

$(BANK_BUILD)/4_place.odb: $(BANK_STAMPS)/place
	$(call bank_run,4_place,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_place.tcl)

$(BANK_BUILD)/5_cts.odb: $(BANK_STAMPS)/cts
	$(call bank_run,5_cts,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_cts.tcl)

$(BANK_BUILD)/6_grt.odb: $(BANK_STAMPS)/grt
	$(call bank_run,6_grt,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_grt.tcl)

$(BANK_BUILD)/7_route.odb: $(BANK_STAMPS)/route
	$(call bank_run,7_route,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_route.tcl)

$(BANK_BUILD)/8_final.odb: $(BANK_STAMPS)/final
	$(call bank_run,8_final,$(BANK_ENV) $(OPENROAD) -no_init -no_splash -exit flow/bank_final.tcl)

# ECO: sign-off's extraction of the finished database, then the repair
$(BANK_BUILD)/spef_8_final/parasitics/SS.spef: $(BANK_STAMPS)/spef_8_final
	$(call bank_run,spef_8_final,signoff run signoff/tse_bank.toml --only parasitics -D bank_build=$(BANK_BUILD) \
	  -D bank_stage=8_final --out $(BANK_BUILD)/spef_8_final)
	@test -s $(BANK_BUILD)/spef_8_final/parasitics/TT.spef && test -s $(BANK_BUILD)/spef_8_final/parasitics/FF.spef

$(BANK_ECO_DATABASE): $(BANK_STAMPS)/eco
	$(call bank_run,9_eco,$(BANK_ENV) ECO_STAGE=9_eco ECO_SOURCE=$(BANK_BUILD)/8_final.odb \
	  ECO_SPEF_DIR=$(BANK_BUILD)/spef_8_final/parasitics $(OPENROAD) -no_init -no_splash -exit flow/bank_eco.tcl)

$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v &: $(BANK_STAMPS)/views
	cp $(BANK_ECO_DATABASE:.odb=.def) $(BANK_BUILD)/final.def
	cp $(BANK_ECO_DATABASE:.odb=.v) $(BANK_BUILD)/final.v

# The SRAM has no layout in the kit and stays a black box in the GDS
BANK_PLATFORM = $(FLOW_HOME)/platforms/asap7
BANK_CELL_LEFS = $(foreach vt,L R SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_CELL_GDS = $(foreach vt,L R SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BANK_BUILD)/final.gds: $(BANK_STAMPS)/gds
	$(call bank_run,gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(BANK_BUILD)/final.def --top tse_bank \
	  --out $@ --lef $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BANK_CELL_LEFS) \
	  $(BANK_PLATFORM)/lef/fakeram_256x128.lef --gds $(BANK_CELL_GDS) \
	  --allow-empty 'fakeram_*')

# Abstract: the LEF from the power grid stage, then each corner's timing
# view in a session of its own. The three sessions run side by side on a
# third of the threads each.
$(BANK_BUILD)/abstract/tse_bank.lef: $(BANK_STAMPS)/abstract_lef
	$(call bank_run,abstract_lef,$(BANK_ENV) ABSTRACT_SOURCE=$(BANK_LEF_SOURCE) ABSTRACT_VIEW=lef \
	  ABSTRACT_LEF=tse_bank.lef $(OPENROAD) -no_init -no_splash -exit flow/bank_abstract.tcl)

BANK_VIEW_THREADS = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 3 : 1 )))
$(BANK_BUILD)/abstract/tse_bank_ss.lib $(BANK_BUILD)/abstract/tse_bank_tt.lib $(BANK_BUILD)/abstract/tse_bank_ff.lib &: \
  $(BANK_STAMPS)/abstract
	@status=0; \
	for view in ss tt ff; do \
	  $(MAKE) --no-print-directory bank-abstract-view VIEW=$$view THREADS=$(BANK_VIEW_THREADS) & \
	done; \
	for view in ss tt ff; do wait -n || status=1; done; \
	exit $$status

.PHONY: bank-abstract-view
bank-abstract-view:
	$(call bank_run,abstract_$(VIEW),$(BANK_ENV) ABSTRACT_SOURCE=$(BANK_ABSTRACT_SOURCE) ABSTRACT_VIEW=$(VIEW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/bank_abstract.tcl)

# The routed partition must give the LEF that the top was built on
$(BANK_BUILD)/abstract/tse_bank_final.lef: $(BANK_STAMPS)/abstract $(BANK_BUILD)/abstract/tse_bank.lef
	$(call bank_run,abstract_final_lef,$(BANK_ENV) ABSTRACT_SOURCE=$(BANK_ABSTRACT_SOURCE) ABSTRACT_VIEW=lef \
	  ABSTRACT_LEF=tse_bank_final.lef $(OPENROAD) -no_init -no_splash -exit flow/bank_abstract.tcl)
	@cmp -s $@ $(BANK_BUILD)/abstract/tse_bank.lef || { \
	  echo "bank: the LEF of $(BANK_ABSTRACT_SOURCE) differs from the one of $(BANK_LEF_SOURCE), which the top read"; \
	  diff $@ $(BANK_BUILD)/abstract/tse_bank.lef | head -n 20; rm -f $@; exit 1; }

# The partitions' insertion delay, which the top balances to
$(BANK_BUILD)/reports/5_cts_clock.rpt: $(BANK_BUILD)/5_cts.odb
	@test -s $@

# Floorplan and scan targets on the placed design, and the check seen failing
check-floorplan-bank: $(BANK_BUILD)/4_place.odb
	CHECK_SETTINGS=$(BANK_SETTINGS) CHECK_DATABASE=$(BANK_BUILD)/4_place.odb LIB_COPY_DIR=$(BANK_BUILD)/lib \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each case names the rule it breaks in a line '# breaks: RULE'
check-floorplan-selftest:
	@mkdir -p $(BANK_BUILD)/logs
	@for case in tests/cases/floorplan_bad_*; do \
	  name=$$(basename $$case); log=$(BANK_BUILD)/logs/selftest_$$name.log; \
	  rule=$$(sed -n 's/^# breaks: //p' $$case); \
	  case $$case in \
	    *.def) settings=$(BANK_SETTINGS); database=$$case ;; \
	    *) settings=$$case; database= ;; \
	  esac; \
	  if CHECK_SETTINGS=$$settings CHECK_DATABASE=$$database LIB_COPY_DIR=$(BANK_BUILD)/lib \
	       $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-selftest: $$name passed the check but breaks $$rule"; exit 1; \
	  fi; \
	  if ! grep -q "^FLOORPLAN FAIL $$rule:" $$log; then \
	    echo "check-floorplan-selftest: $$name did not fail on $$rule, see $$log"; exit 1; \
	  fi; \
	  grep "^FLOORPLAN FAIL $$rule:" $$log; \
	done
	@echo "check-floorplan-selftest: every bad case was refused"

# Row hash: the generated module, and its check against the generator and
# against token_hash() of the package
BANK_HASH_RTL ?= rtl/tse_bank_hash.sv
.PHONY: bank-hash bank-hash-check
bank-hash:
	$(PYTHON_EXE) scripts/gen_bank_hash.py --output $(BANK_HASH_RTL)

bank-hash-check:
	$(PYTHON_EXE) scripts/gen_bank_hash.py --check --output $(BANK_HASH_RTL)
	$(call bank_run,hash_equiv,BUILD_DIR=$(BANK_BUILD) BANK_HASH_RTL=$(BANK_HASH_RTL) $(YOSYS) -c scripts/check_bank_hash.tcl)

bank-early: $(BANK_BUILD)/4_place.odb
	signoff run signoff/tse_bank.toml --early $(BANK_BUILD)/4_place.odb --out $(BANK_BUILD)/early

bank-clean:
	rm -rf $(BANK_BUILD)/stamps $(BANK_BUILD)/*.odb $(BANK_BUILD)/1_synth.* $(BANK_BUILD)/abstract \
	  $(BANK_BUILD)/final.* $(BANK_BUILD)/9_eco.* $(BANK_BUILD)/spef_*
