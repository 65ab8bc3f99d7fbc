# Top level tse_top: synthesis to GDS

TOP_DESIGN ?= design.json
TOP_BUILD ?= build/tse_top
TOP_SDC ?= constraints/tse_top.func.sdc
TOP_SHIFT_SDC ?= constraints/tse_top.shift.sdc
# The partition's views, which make builds when they are the partition's
# own. Copied views from another run go in a folder of their own, named
# here with the clock report and the GDS beside them.
TOP_BANK_VIEWS ?= build/tse_bank/abstract
TOP_BANK_CLOCK_REPORT ?= build/tse_bank/reports/5_cts_clock.rpt
TOP_BANK_GDS ?= build/tse_bank/final.gds
TOP_GUI ?= xvfb-run -a
TOP_SYNTH_SCRIPT ?= flow/yosys_synth.tcl
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

TOP_STAMPS := $(TOP_BUILD)/stamps

# Under make -j the top's synthesis, floorplan and power grid can run beside
# a partition stage that holds THREADS, and the supply drop beside the ECO,
# so they take what the machine has left, at most 4
CORES ?= $(shell nproc)
TOP_EARLY_THREADS ?= $(if $(filter -j%,$(MAKEFLAGS)),$(shell n=$$(( $(CORES) - $(THREADS) - 1 )); \
  echo $$(( n < 1 ? 1 : n > 4 ? 4 : n ))),$(THREADS))
TOP_RTL = $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_COMMON := flow/common.tcl flow/scan.tcl flow/top_common.tcl flow/top_settings.tcl
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/tse_bank.lef
TOP_BANK_FILES = $(TOP_BANK_LEF) $(TOP_BANK_VIEWS)/tse_bank_ss.lib $(TOP_BANK_VIEWS)/tse_bank_ff.lib
# With the partition's own views, placement also waits for the check that
# the routed partition gives the LEF that the floorplan read
TOP_BANK_LEF_CHECK = $(filter $(BANK_BUILD)/abstract/%,$(TOP_BANK_VIEWS)/tse_bank_final.lef)
TOP_ECO_DATABASE = $(TOP_BUILD)/9_eco.odb
# The signed-off database: the ECO stage's, with the drivers of pins that
# sign-off's extraction of it puts over the slew limit on their SLVT twins
TOP_SIGNED_DATABASE = $(TOP_BUILD)/9_eco_slew.odb
# Another extraction of the same 8_final.odb may be named on the command line
TOP_ECO_SPEF_DIR ?= $(TOP_BUILD)/spef_8_final/parasitics

# The partitions' own insertion delay at SS and FF (mean over their flops),
# which the top's register clusters are balanced to
top_bank_latency = $(shell awk '$$1 == "$(1)" && $$2 == "flops:" {print $$9}' $(TOP_BANK_CLOCK_REPORT) 2>/dev/null)
TOP_BANK_LATENCY_SS ?= $(call top_bank_latency,ss)
TOP_BANK_LATENCY_FF ?= $(call top_bank_latency,ff)

TOP_ENV = BUILD_DIR=$(TOP_BUILD) LIB_COPY_DIR=$(TOP_BUILD)/lib SDC=$(TOP_SDC) BANK_VIEWS=$(TOP_BANK_VIEWS) \
  BANK_CLOCK_LATENCY_PS=$(TOP_BANK_LATENCY_SS) BANK_CLOCK_LATENCY_FF_PS=$(TOP_BANK_LATENCY_FF) \
  BANK_CLOCK_REPORT=$(TOP_BANK_CLOCK_REPORT) THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE)

# Runs one tool into its log and shows the log's end when it fails
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  echo "top: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "top: $(1) failed, see $(TOP_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds top-clean \
  top-stamp-force top-bank-latency

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_ECO_DATABASE) $(TOP_SIGNED_DATABASE) $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v
top-final: $(TOP_BUILD)/8_final.odb top-eco $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/8_final_ir.rpt
top-gds: $(TOP_BUILD)/final.gds

# Placement and the tree need the partitions' insertion delay
top-bank-latency:
	@if [ -z "$(TOP_BANK_LATENCY_SS)" ] || [ -z "$(TOP_BANK_LATENCY_FF)" ]; then \
	  echo "top: no partition insertion delay in $(TOP_BANK_CLOCK_REPORT); run make bank-cts"; exit 1; fi

# Stamps follow the content of each stage's inputs. Synthesis, floorplan
# and power grid give the same result at any thread count, so their stamps
# leave it out, and they can run on fewer threads beside the partition.
top-stamp-force:

$(TOP_STAMPS)/synth: top-stamp-force
	@scripts/stamp.sh $@ $(TOP_SYNTH_SCRIPT) flow/common.tcl $(TOP_DESIGN) $(TOP_RTL)

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_BANK_LEF) top-stamp-force
	@scripts/stamp.sh $@ flow/top_floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BUILD)/1_synth.v

$(TOP_STAMPS)/pdn: $(TOP_BUILD)/2_floorplan.odb $(TOP_BANK_LEF) top-stamp-force
	@scripts/stamp.sh $@ flow/top_pdn.tcl $(TOP_COMMON) $(TOP_BANK_LEF) $(TOP_BUILD)/2_floorplan.odb

$(TOP_STAMPS)/place: $(TOP_BUILD)/3_pdn.odb $(TOP_BANK_FILES) $(TOP_BANK_CLOCK_REPORT) $(TOP_BANK_LEF_CHECK) \
  top-stamp-force top-bank-latency
	@scripts/stamp.sh $@ -s "threads $(THREADS) latency $(TOP_BANK_LATENCY_SS)" flow/top_place.tcl $(TOP_COMMON) \
	  $(TOP_SDC) $(TOP_BANK_FILES) $(TOP_BUILD)/3_pdn.odb

$(TOP_STAMPS)/cts: $(TOP_BUILD)/4_place.odb $(TOP_BANK_FILES) $(TOP_BANK_CLOCK_REPORT) top-stamp-force top-bank-latency
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_cts.tcl flow/top_clock.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_BANK_FILES) $(TOP_BANK_CLOCK_REPORT) $(TOP_BUILD)/4_place.odb

$(TOP_STAMPS)/grt: $(TOP_BUILD)/5_cts.odb $(TOP_BANK_FILES) top-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_grt.tcl flow/top_clock.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_BANK_FILES) $(TOP_BUILD)/5_cts.odb

$(TOP_STAMPS)/route: $(TOP_BUILD)/6_grt.odb $(TOP_BANK_FILES) top-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_route.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BANK_FILES) \
	  $(TOP_BUILD)/6_grt.odb

$(TOP_STAMPS)/final: $(TOP_BUILD)/7_route.odb $(TOP_BANK_FILES) $(TOP_BANK_CLOCK_REPORT) top-stamp-force top-bank-latency
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_final.tcl flow/top_clock.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_BANK_FILES) $(TOP_BANK_CLOCK_REPORT) $(TOP_BUILD)/7_route.odb

$(TOP_STAMPS)/drop: $(TOP_BUILD)/8_final.odb top-stamp-force
	@scripts/stamp.sh $@ flow/top_drop.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/8_final.odb

# The ECO is timed on sign-off's parasitics of the database that it edits
$(TOP_STAMPS)/spef_8_final: $(TOP_BUILD)/8_final.odb top-stamp-force
	@scripts/stamp.sh $@ $(TOP_BUILD)/8_final.odb

$(TOP_STAMPS)/eco: $(TOP_BUILD)/8_final.odb $(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_BANK_FILES) top-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_eco.tcl flow/top_eco_route.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_SHIFT_SDC) $(TOP_BANK_FILES) $(TOP_BANK_VIEWS)/tse_bank_tt.lib $(TOP_BUILD)/8_final.odb

# The finish stage writes final.def and final.v too, so a new finish also
# brings the ECO's views back
$(TOP_STAMPS)/views: $(TOP_SIGNED_DATABASE) $(TOP_STAMPS)/final top-stamp-force
	@scripts/stamp.sh $@ $(TOP_SIGNED_DATABASE) $(TOP_STAMPS)/final

# The slew ECO is timed on sign-off's parasitics of the ECO stage's database
$(TOP_STAMPS)/spef_9_eco: $(TOP_ECO_DATABASE) top-stamp-force
	@scripts/stamp.sh $@ $(TOP_ECO_DATABASE)

$(TOP_STAMPS)/eco_slew: $(TOP_ECO_DATABASE) $(TOP_BUILD)/spef_9_eco/parasitics/SS.spef $(TOP_BANK_FILES) top-stamp-force
	@scripts/stamp.sh $@ -s "threads $(THREADS)" flow/top_eco_slew.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_BANK_FILES) $(TOP_BANK_VIEWS)/tse_bank_tt.lib $(TOP_ECO_DATABASE) $(TOP_BUILD)/spef_9_eco/parasitics/SS.spef

$(TOP_STAMPS)/gds: $(TOP_BUILD)/final.def $(TOP_BANK_GDS) top-stamp-force
	@scripts/stamp.sh $@ scripts/stream_gds.py $(TOP_BANK_VIEWS)/tse_bank.lef $(TOP_BANK_GDS) $(TOP_BUILD)/final.def

# Stages
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	$(call top_run,1_synth,$(TOP_ENV) DESIGN=tse_top DESIGN_JSON=$(TOP_DESIGN) CLOCK_PERIOD_PS=941 \
	  SYNTH_BLACKBOXES=tse_bank $(YOSYS) -c $(TOP_SYNTH_SCRIPT))
	@cp $(TOP_SDC) $(TOP_BUILD)/1_synth.sdc

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call top_run,2_floorplan,$(TOP_ENV) THREADS=$(TOP_EARLY_THREADS) $(OPENROAD) -no_init -no_splash -exit flow/top_floorplan.tcl)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn
	$(call top_run,3_pdn,$(TOP_ENV) THREADS=$(TOP_EARLY_THREADS) $(OPENROAD) -no_init -no_splash -exit flow/top_pdn.tcl)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place
	$(call top_run,4_place,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top_place.tcl)

$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts
	$(call top_run,5_cts,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top_cts.tcl)

# The congestion map is drawn by the GUI, which runs on a virtual display
$(TOP_BUILD)/6_grt.odb: $(TOP_STAMPS)/grt
	$(call top_run,6_grt,$(TOP_ENV) $(TOP_GUI) $(OPENROAD) -no_init -no_splash -gui -exit flow/top_grt.tcl)

$(TOP_BUILD)/7_route.odb: $(TOP_STAMPS)/route
	$(call top_run,7_route,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top_route.tcl)

# The final stage also draws the routed layout
$(TOP_BUILD)/8_final.odb: $(TOP_STAMPS)/final
	$(call top_run,8_final,$(TOP_ENV) $(TOP_GUI) $(OPENROAD) -no_init -no_splash -gui -exit flow/top_final.tcl)

# The flow's own supply drop, beside the ECO under make -j
$(TOP_BUILD)/reports/8_final_ir.rpt: $(TOP_STAMPS)/drop
	$(call top_run,8_final_drop,$(TOP_ENV) THREADS=$(TOP_EARLY_THREADS) $(OPENROAD) -no_init -no_splash -exit flow/top_drop.tcl)

# ECO: sign-off's extraction of the finished database, the repair, then
# the detailed route in a session of its own
$(TOP_BUILD)/spef_8_final/parasitics/SS.spef: $(TOP_STAMPS)/spef_8_final
	$(call top_run,spef_8_final,signoff run signoff/tse_top.toml --only parasitics -D top_build=$(TOP_BUILD) \
	  -D top_stage=8_final --out $(TOP_BUILD)/spef_8_final)
	@test -s $(TOP_BUILD)/spef_8_final/parasitics/TT.spef && test -s $(TOP_BUILD)/spef_8_final/parasitics/FF.spef

$(TOP_ECO_DATABASE): $(TOP_STAMPS)/eco
	$(call top_run,9_eco,$(TOP_ENV) ECO_STAGE=9_eco ECO_SOURCE=$(TOP_BUILD)/8_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) $(OPENROAD) -no_init -no_splash -exit flow/top_eco.tcl)
	$(call top_run,9_eco_route,$(TOP_ENV) ECO_STAGE=9_eco $(OPENROAD) -no_init -no_splash -exit flow/top_eco_route.tcl)

$(TOP_BUILD)/spef_9_eco/parasitics/SS.spef: $(TOP_STAMPS)/spef_9_eco
	$(call top_run,spef_9_eco,signoff run signoff/tse_top.toml --only parasitics -D top_build=$(TOP_BUILD) \
	  -D top_stage=9_eco --out $(TOP_BUILD)/spef_9_eco)
	@test -s $(TOP_BUILD)/spef_9_eco/parasitics/TT.spef && test -s $(TOP_BUILD)/spef_9_eco/parasitics/FF.spef

$(TOP_SIGNED_DATABASE): $(TOP_STAMPS)/eco_slew
	$(call top_run,9_eco_slew,$(TOP_ENV) ECO_SPEF_DIR=$(TOP_BUILD)/spef_9_eco/parasitics $(OPENROAD) -no_init \
	  -no_splash -exit flow/top_eco_slew.tcl)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_STAMPS)/views
	cp $(TOP_SIGNED_DATABASE:.odb=.def) $(TOP_BUILD)/final.def
	cp $(TOP_SIGNED_DATABASE:.odb=.v) $(TOP_BUILD)/final.v

# The partitions' own GDS takes the place of their abstract; the SRAMs have
# no layout in the kit and stay black boxes
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds
	$(call top_run,final_gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_BUILD)/final.def --top tse_top \
	  --out $@ --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_BANK_VIEWS)/tse_bank.lef \
	  --gds $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block $(TOP_BANK_GDS) --allow-empty 'fakeram*')

top-clean:
	rm -rf $(TOP_STAMPS) $(TOP_BUILD)/*.odb $(TOP_BUILD)/1_synth.* $(TOP_BUILD)/*.png $(TOP_BUILD)/final.* \
	  $(TOP_BUILD)/9_eco.* $(TOP_BUILD)/spef_*
