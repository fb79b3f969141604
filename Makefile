# Sukkur-BDE build

DESIGN := sukkur_bde
UW_LANES ?= 4
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow
DESIGN_SETUP := $(FLOW_DIR)/$(DESIGN)/setup.tcl
SDC_FILE ?= $(FLOW_DIR)/sdc/func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
THREADS := 4
ROUTE_THREADS := 12

export FLOW_DIR BUILD_DIR DESIGN_SETUP SDC_FILE RTL_FILES UW_LANES THREADS ROUTE_THREADS

YOSYS := yosys
OPENROAD := openroad -threads $(THREADS) -no_init -exit
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_init -exit
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

# Stage keys
# The checkout is laid anew each session while build/ stays, so a stage reruns when the content
# of its inputs changes, never on file dates. Each key hashes its own inputs and the key of the
# stage before, and names that stage's stamp file.
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
TOOLS := $(shell ($(YOSYS) -V; $(OPENROAD) -version; echo $(FLOW_HOME) $(PDK_ROOT)) 2>&1 | sha256sum | cut -c1-16)
# The ECO reads the sign-off command's own extraction, so its version keys that stage
SIGNOFF_VERSION := $(shell signoff --version 2>&1 | sha256sum | cut -c1-16)
# The extraction reads the design description without its bench, so only that part keys it
DESIGN_WITHOUT_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); d["bench"] = None; print(json.dumps(d, sort_keys=True))' | sha256sum | cut -c1-16)
COMMON := $(DESIGN_SETUP) $(FLOW_DIR)/lib/kit.tcl
OPENROAD_COMMON := $(COMMON) $(sort $(wildcard $(FLOW_DIR)/lib/*.tcl)) $(wildcard $(FLOW_DIR)/sdc/*.sdc) $(SDC_FILE)

SYNTH_KEY := $(call key,$(TOOLS) $(UW_LANES) $(RTL_FILES),$(RTL_FILES) $(COMMON) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/abc.script)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(SDC_FILE),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/floorplan.tcl)
PDN_KEY := $(call key,$(FLOORPLAN_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/pdn.tcl)
GPLACE_KEY := $(call key,$(PDN_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/gplace.tcl)
PLACE_KEY := $(call key,$(GPLACE_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/place.tcl)
IMAGE_KEY := $(call key,$(PLACE_KEY),$(FLOW_DIR)/scripts/image.py)
CTS_KEY := $(call key,$(PLACE_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/slack.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl)
GRT_KEY := $(call key,$(CTS_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/grt.tcl $(FLOW_DIR)/scripts/slack.tcl)
ROUTE_KEY := $(call key,$(GRT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/route.tcl)
EXTRACT_KEY := $(call key,$(ROUTE_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics.sh $(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
ECO_KEY := $(call key,$(EXTRACT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/slack.tcl)
EXTRACT2_KEY := $(call key,$(ECO_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics.sh $(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
ECO2_KEY := $(call key,$(EXTRACT2_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/slack.tcl)
HOLD_EXTRACT_KEY := $(call key,$(ECO2_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics.sh $(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
HOLD_KEY := $(call key,$(HOLD_EXTRACT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/hold.tcl $(FLOW_DIR)/scripts/slack.tcl)
CLOSE_EXTRACT_KEY := $(call key,$(HOLD_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics_close.sh $(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
CLOSE_KEY := $(call key,$(CLOSE_EXTRACT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/close.tcl $(FLOW_DIR)/scripts/clock_load.tcl $(FLOW_DIR)/scripts/slack.tcl)
FAST_EXTRACT_KEY := $(call key,$(CLOSE_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
FAST_KEY := $(call key,$(FAST_EXTRACT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/fast_hold.tcl $(FLOW_DIR)/scripts/slack.tcl)
SETUP_KEY := $(call key,$(FAST_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/setup_size.tcl $(FLOW_DIR)/scripts/clock_load.tcl $(FLOW_DIR)/scripts/slack.tcl)
SETUP_EXTRACT_KEY := $(call key,$(SETUP_KEY) $(SIGNOFF_VERSION) $(DESIGN_WITHOUT_BENCH),$(FLOW_DIR)/scripts/parasitics_db.sh signoff/sukkur_bde.limits.toml)
SETUP2_KEY := $(call key,$(SETUP_EXTRACT_KEY) $(ROUTE_THREADS),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/setup_size.tcl $(FLOW_DIR)/scripts/clock_load.tcl $(FLOW_DIR)/scripts/slack.tcl)
FINAL_KEY := $(call key,$(SETUP2_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/slack.tcl)
GDS_KEY := $(call key,$(FINAL_KEY),$(FLOW_DIR)/scripts/gds.py)
FILL_KEY := $(call key,$(GDS_KEY),$(FLOW_DIR)/scripts/fill.py)

SYNTH_STAMP := $(STAMPS)/1_synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
PDN_STAMP := $(STAMPS)/3_pdn.$(PDN_KEY)
GPLACE_STAMP := $(STAMPS)/4_gplace.$(GPLACE_KEY)
PLACE_STAMP := $(STAMPS)/5_place.$(PLACE_KEY)
IMAGE_STAMP := $(STAMPS)/place_png.$(IMAGE_KEY)
CTS_STAMP := $(STAMPS)/6_cts.$(CTS_KEY)
GRT_STAMP := $(STAMPS)/7_grt.$(GRT_KEY)
ROUTE_STAMP := $(STAMPS)/8_route.$(ROUTE_KEY)
EXTRACT_STAMP := $(STAMPS)/8_extract.$(EXTRACT_KEY)
ECO_STAMP := $(STAMPS)/8_eco.$(ECO_KEY)
EXTRACT2_STAMP := $(STAMPS)/8_extract2.$(EXTRACT2_KEY)
ECO2_STAMP := $(STAMPS)/8_eco2.$(ECO2_KEY)
HOLD_EXTRACT_STAMP := $(STAMPS)/8_extract_hold.$(HOLD_EXTRACT_KEY)
HOLD_STAMP := $(STAMPS)/8_hold.$(HOLD_KEY)
CLOSE_EXTRACT_STAMP := $(STAMPS)/8_extract_close.$(CLOSE_EXTRACT_KEY)
CLOSE_STAMP := $(STAMPS)/8_close.$(CLOSE_KEY)
FAST_EXTRACT_STAMP := $(STAMPS)/8_extract_fast.$(FAST_EXTRACT_KEY)
FAST_STAMP := $(STAMPS)/8_fast.$(FAST_KEY)
SETUP_STAMP := $(STAMPS)/8_setup.$(SETUP_KEY)
SETUP_EXTRACT_STAMP := $(STAMPS)/8_extract_setup.$(SETUP_EXTRACT_KEY)
SETUP2_STAMP := $(STAMPS)/8_setup2.$(SETUP2_KEY)
FINAL_STAMP := $(STAMPS)/9_final.$(FINAL_KEY)
GDS_STAMP := $(STAMPS)/gds.$(GDS_KEY)
FILL_STAMP := $(STAMPS)/fill.$(FILL_KEY)

# Run one stage: old stamps of the stage go first, the log and run time are kept, and the stamp is
# written only when the tool succeeds.
define run_stage
	@mkdir -p $(LOGS) $(STAMPS) $(BUILD_DIR)/reports
	@rm -f $(STAMPS)/$(1).*
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time
	@cat $(LOGS)/$(1).time
	@touch $@
endef

.PHONY: synth floorplan pdn gplace place image cts grt route eco hold close fast sizing sizing2 final gds ci-place clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
gplace: $(GPLACE_STAMP)
place: $(PLACE_STAMP) $(IMAGE_STAMP)
image: $(IMAGE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO2_STAMP)
hold: $(HOLD_STAMP)
close: $(CLOSE_STAMP)
fast: $(FAST_STAMP)
sizing: $(SETUP_STAMP)
sizing2: $(SETUP2_STAMP)
final: $(FINAL_STAMP) $(GDS_STAMP) $(FILL_STAMP)
gds: $(GDS_STAMP) $(FILL_STAMP)

$(SYNTH_STAMP):
	$(call run_stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/scripts/synth.tcl)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl)

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	$(call run_stage,3_pdn,$(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl)

$(GPLACE_STAMP): | $(PDN_STAMP)
	$(call run_stage,4_gplace,$(OPENROAD) $(FLOW_DIR)/scripts/gplace.tcl)

$(PLACE_STAMP): | $(GPLACE_STAMP)
	$(call run_stage,5_place,$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl)

$(IMAGE_STAMP): | $(PLACE_STAMP)
	$(call run_stage,place_png,klayout -zz -r $(FLOW_DIR)/scripts/image.py)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call run_stage,6_cts,$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl)

$(GRT_STAMP): | $(CTS_STAMP)
	$(call run_stage,7_grt,$(OPENROAD) $(FLOW_DIR)/scripts/grt.tcl)

# Detailed routing runs for over an hour at full size; it alone gets twelve threads.
$(ROUTE_STAMP): | $(GRT_STAMP)
	$(call run_stage,8_route,$(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/route.tcl)

# Closure ECO on the routed database, from the wires as the sign-off command extracts them, in
# two rounds: the second repairs what the first's rerouted nets left, from their real wires. A
# third round crashed in the global router during setup repair (eco_4, eco_5), so the hold stage
# after round 2 puts delay cells in front of the pins still short of hold, from the extraction
# of round 2's result.
$(EXTRACT_STAMP): | $(ROUTE_STAMP)
	$(call run_stage,8_extract,$(FLOW_DIR)/scripts/parasitics.sh 1)

$(ECO_STAMP): | $(EXTRACT_STAMP)
	$(call run_stage,8_eco,env ECO_ROUND=1 $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/eco.tcl)

$(EXTRACT2_STAMP): | $(ECO_STAMP)
	$(call run_stage,8_extract2,$(FLOW_DIR)/scripts/parasitics.sh 2)

$(ECO2_STAMP): | $(EXTRACT2_STAMP)
	$(call run_stage,8_eco2,env ECO_ROUND=2 $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/eco.tcl)

$(HOLD_EXTRACT_STAMP): | $(ECO2_STAMP)
	$(call run_stage,8_extract_hold,$(FLOW_DIR)/scripts/parasitics.sh hold)

$(HOLD_STAMP): | $(HOLD_EXTRACT_STAMP)
	$(call run_stage,8_hold,$(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/hold.tcl)

# Closing stage on the hold stage's result, from its extraction: port registers far from the
# clock's mean, slew misses at SRAM inputs, and setup by sizing alone
$(CLOSE_EXTRACT_STAMP): | $(HOLD_STAMP)
	$(call run_stage,8_extract_close,$(FLOW_DIR)/scripts/parasitics_close.sh)

$(CLOSE_STAMP): | $(CLOSE_EXTRACT_STAMP)
	$(call run_stage,8_close,$(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/close.tcl)

# Fast-corner hold stage on the closing stage's result: the stages before time three corners in
# one session, where a port path's input delay takes its reference clock pin's arrival from the
# slow corner at the fast one too. This stage lists the fast corner's hold misses in a session of
# that corner alone and mends them with delay cells in one of the slow corner alone.
$(FAST_EXTRACT_STAMP): | $(CLOSE_STAMP)
	$(call run_stage,8_extract_fast,sh $(FLOW_DIR)/scripts/parasitics_db.sh $(BUILD_DIR)/8_close.odb fast_parasitics)

$(FAST_STAMP): | $(FAST_EXTRACT_STAMP)
	$(call run_stage,8_fast,sh -c 'FAST_STEP=list $(OPENROAD) $(FLOW_DIR)/scripts/fast_hold.tcl && FAST_STEP=fix $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/fast_hold.tcl')

# Setup stage on the fast-corner hold stage's result: the fast corner's hold room listed alone,
# sizing and delayed capture clocks for the slow corner's setup misses, timed alone on the
# extraction of 8_close, then the fast corner's hold checked alone.
$(SETUP_STAMP): | $(FAST_STAMP)
	$(call run_stage,8_setup,sh -c 'SETUP_STEP=list $(OPENROAD) $(FLOW_DIR)/scripts/setup_size.tcl && SETUP_STEP=fix $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/setup_size.tcl && SETUP_STEP=check $(OPENROAD) $(FLOW_DIR)/scripts/setup_size.tcl')

# Second setup round: the same script on the setup stage's result, from the sign-off command's
# extraction of it, in a folder of its own whose 8_fast.odb and fast_parasitics are that result and
# that extraction. The first round times the nets that it resizes on the wires they had before it
# routed them again; this round reads those nets' new wires. Its result is 8_setup2.odb.
SETUP2_DIR := $(BUILD_DIR)/setup2
$(SETUP_EXTRACT_STAMP): | $(SETUP_STAMP)
	$(call run_stage,8_extract_setup,sh $(FLOW_DIR)/scripts/parasitics_db.sh $(BUILD_DIR)/8_setup.odb setup_parasitics)

$(SETUP2_STAMP): | $(SETUP_EXTRACT_STAMP)
	$(call run_stage,8_setup2,sh -c 'rm -rf $(SETUP2_DIR) && mkdir -p $(SETUP2_DIR)/reports && ln -s ../8_setup.odb $(SETUP2_DIR)/8_fast.odb && ln -s ../setup_parasitics $(SETUP2_DIR)/fast_parasitics && export BUILD_DIR=$(SETUP2_DIR) && SETUP_STEP=list $(OPENROAD) $(FLOW_DIR)/scripts/setup_size.tcl && SETUP_STEP=fix $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/setup_size.tcl && SETUP_STEP=check $(OPENROAD) $(FLOW_DIR)/scripts/setup_size.tcl && cp $(SETUP2_DIR)/8_setup.odb $(BUILD_DIR)/8_setup2.odb')

$(FINAL_STAMP): | $(SETUP2_STAMP)
	$(call run_stage,9_final,$(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl)

$(GDS_STAMP): | $(FINAL_STAMP)
	$(call run_stage,gds,klayout -zz -r $(FLOW_DIR)/scripts/gds.py)

# Metal fill of the routed GDS, which the kit's density rules need (density_1, fill_1)
$(FILL_STAMP): | $(GDS_STAMP)
	$(call run_stage,fill,klayout -zz -r $(FLOW_DIR)/scripts/fill.py)

# CI: through global placement, then the checks on its database, which run every time
ci-place: $(GPLACE_STAMP)
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/scripts/check_place.tcl > $(LOGS)/check_place.log 2>&1 || { tail -60 $(LOGS)/check_place.log; exit 1; }
	@tail -1 $(LOGS)/check_place.log

clean:
	rm -rf $(BUILD_DIR)

# Own checks
# Each check fails when an input or a tool is missing. The netlist checks read CHECK_DB, and
# UTIL_TREE=0 accepts a database from before the clock tree. The faulty inputs in
# tests/cases/*_bad name the variables that feed them.
CHECK_DB ?= $(BUILD_DIR)/final.odb
CHECK_SPEF ?= $(BUILD_DIR)/9_final.spef
GATING_NETLIST ?= $(BUILD_DIR)/1_synth.v
UTIL_TREE ?= 1
UTIL_SPEF ?=
RESET_PATCH ?=
SCAN_EDIT ?=
POWER_FULL ?=
POWER_TWO ?=
POWER_IDLE ?=
POWER_FULL_WINDOW ?=
POWER_TWO_WINDOW ?=
POWER_IDLE_WINDOW ?=
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIBERTY)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBERTY)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: check-reset check-reset-netlist check-gating check-scan check-util check-power power-domains clock-tree own-checks

check-reset:
	RESET_PATCH='$(RESET_PATCH)' bash scripts/check_reset.sh

check-reset-netlist:
	@mkdir -p build/chk
	NETLIST_DB=$(CHECK_DB) NETLIST_OUT=build/chk/reset_netlist.v $(OPENROAD) scripts/write_netlist.tcl > build/chk/reset_netlist.log 2>&1 \
	  || { tail -3 build/chk/reset_netlist.log; exit 1; }
	RESET_NETLIST=build/chk/reset_netlist.v bash scripts/check_reset.sh

check-gating:
	python3 scripts/check_gating.py $(GATING_NETLIST) $(CHECK_LIBERTY)

check-scan:
	SCAN_DB=$(CHECK_DB) SCAN_EDIT='$(SCAN_EDIT)' bash scripts/check_scan.sh

check-util:
	UTIL_DB=$(CHECK_DB) UTIL_TREE=$(UTIL_TREE) UTIL_SPEF='$(UTIL_SPEF)' $(OPENROAD) scripts/check_util.tcl

check-power:
	POWER_DB=$(CHECK_DB) POWER_SPEF='$(CHECK_SPEF)' POWER_FULL='$(POWER_FULL)' POWER_TWO='$(POWER_TWO)' \
	  POWER_IDLE='$(POWER_IDLE)' POWER_FULL_WINDOW='$(POWER_FULL_WINDOW)' POWER_TWO_WINDOW='$(POWER_TWO_WINDOW)' \
	  POWER_IDLE_WINDOW='$(POWER_IDLE_WINDOW)' bash scripts/check_power.sh

# Power of each root gate's domain, from the activity that check-power leaves
power-domains:
	POWER_DB=$(CHECK_DB) POWER_SPEF='$(CHECK_SPEF)' $(OPENROAD) scripts/power_domains.tcl

# Clock tree of clk by level, kind and size, with each level's wire and pin load, and its power
# with the activity of TREE_SAIF (build/chk/power/workload.saif after check-power)
TREE_SAIF ?=
clock-tree:
	@mkdir -p $(BUILD_DIR)/reports
	TREE_DB=$(CHECK_DB) TREE_SPEF='$(CHECK_SPEF)' TREE_SAIF='$(TREE_SAIF)' TREE_REPORT=$(BUILD_DIR)/reports/clock_tree.txt \
	  TREE_SEGMENTS=$(BUILD_DIR)/reports/clock_tree.segments $(OPENROAD) scripts/clock_tree.tcl
	python3 scripts/clock_tree_png.py $(BUILD_DIR)/reports/clock_tree.segments $(BUILD_DIR)/reports/clock_tree.png

own-checks:
	@failed=; for check in reset reset-netlist gating scan util power; do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# Landing checks
# The README's test command. Each step is a target of its own, so that .ci/run can report them
# one by one; signoff's PARTIAL and OPEN verdicts exit 0 and its FAIL and ERROR do not.
CI_STEPS := ci-function ci-place ci-early ci-floorplan

.PHONY: cases ci ci-steps ci-function ci-early ci-floorplan

cases:
	python3 model/gen_cases.py

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

ci-early: ci-place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_gplace.odb -j 8 --out build/ci/early

ci-floorplan: ci-place
	FLOORPLAN_DB=$(BUILD_DIR)/4_gplace.odb FLOORPLAN_STAGE_DB=$(BUILD_DIR)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views
# Each corner's timing model is written in a session of its own, because with several corners
# loaded every model gets the slow corner's clock-to-output. The three sessions run side by side.
# Each then resolves the SDC of every mode at its corner, one session a mode, because a session
# cannot drop the constraints that it has read.
VIEWS_DB ?= $(BUILD_DIR)/final.odb
VIEWS_GDS ?= $(BUILD_DIR)/final.gds
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift capture mbist
VIEWS_POWER_FULL ?= build/chk/power/workload.saif
VIEWS_POWER_TWO ?= build/chk/power/two_carriers.saif
VIEWS_POWER_IDLE ?= build/chk/power/idle.saif
# The view check's faulty inputs in tests/cases/views_bad name the variables that feed them
VIEWS_LEF_EDIT ?=
VIEWS_SDC_EDIT ?=
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_CHECK_MODES ?= $(VIEWS_MODES)
VIEWS_MODEL_SLOW ?=
VIEWS_MODEL_TYPICAL ?=
VIEWS_MODEL_FAST ?=
VIEWS_RUN ?=
SIGNOFF_OUT := build/signoff/$(DESIGN)
# --record renews runs/signoff.csv, which the record check compares each later run with
SIGNOFF_FLAGS ?=

.PHONY: views views-models views-power check-views views-commit signoff

views:
	$(MAKE) --no-print-directory views-models
	$(MAKE) --no-print-directory views-power
	$(MAKE) --no-print-directory check-views

views-models:
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no layout $(VIEWS_GDS)"; exit 1; }
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/reports $(LOGS)
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: $$corner corner from $(VIEWS_DB)"; \
	  ( start=$$(date +%s); \
	    VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner \
	      $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	      || { tail -20 $(LOGS)/views_$$corner.log; echo "views: $$corner corner failed"; exit 1; }; \
	    for mode in $(VIEWS_MODES); do \
	      VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	        $(OPENROAD) $(FLOW_DIR)/scripts/views_sdc.tcl > $(LOGS)/views_sdc_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/views_sdc_$${mode}_$$corner.log; echo "views: $$mode SDC at $$corner failed"; exit 1; }; \
	    done; \
	    echo "views_$$corner $$(( $$(date +%s) - start )) s" | tee $(LOGS)/views_$$corner.time ) & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed = 0
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/reports/scan_chains.txt $(VIEWS_DIR)/reports/
	@ls -l $(VIEWS_DIR) $(VIEWS_DIR)/sdc

views-power:
	@echo "views: power and IR reports from the activity of check-power"
	@start=$$(date +%s); \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) POWER_FULL=$(VIEWS_POWER_FULL) POWER_TWO=$(VIEWS_POWER_TWO) \
	  POWER_IDLE=$(VIEWS_POWER_IDLE) $(OPENROAD) $(FLOW_DIR)/scripts/power_reports.tcl > $(LOGS)/views_power.log 2>&1 \
	  || { tail -20 $(LOGS)/views_power.log; exit 1; }; \
	echo "views_power $$(( $$(date +%s) - start )) s" | tee $(LOGS)/views_power.time
	@cat $(VIEWS_DIR)/power/summary.txt $(VIEWS_DIR)/power/taps.txt

check-views:
	@start=$$(date +%s); \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF_EDIT='$(VIEWS_LEF_EDIT)' VIEWS_SDC_EDIT='$(VIEWS_SDC_EDIT)' \
	  VIEWS_CHECK_CORNERS='$(VIEWS_CHECK_CORNERS)' VIEWS_CHECK_MODES='$(VIEWS_CHECK_MODES)' \
	  VIEWS_MODEL_SLOW='$(VIEWS_MODEL_SLOW)' VIEWS_MODEL_TYPICAL='$(VIEWS_MODEL_TYPICAL)' VIEWS_MODEL_FAST='$(VIEWS_MODEL_FAST)' \
	  bash scripts/check_views.sh; status=$$?; \
	echo "check_views $$(( $$(date +%s) - start )) s"; exit $$status

# Committed views
# views/ keeps the abstract, the timing models and the SDC, and the sign-off command's rebuilt
# check holds them equal to those that make views has just built. They are renewed from the
# final database that sign-off judges, with that run's name in VIEWS_RUN, and committed with it.
views-commit:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_RUN='$(VIEWS_RUN)' bash scripts/commit_views.sh

# Sign-off
# The flow to GDS, the views and their check, then the sign-off command with the own checks and
# the power and IR reports beside it. The views come before the sign-off command, whose rebuilt
# check compares the committed views with them, and the reports after the own checks, because
# they read the activity that check-power leaves. A failed step does not stop the later ones, so
# that one run shows every miss. The target fails at the end unless the verdict is PASS or OPEN
# and every own check and view step has passed.
signoff:
	$(MAKE) --no-print-directory final gds
	@mkdir -p $(LOGS)
	@failed=; \
	$(MAKE) --no-print-directory views-models || failed="$$failed views-models"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	echo "signoff: run in $(SIGNOFF_OUT), log in $(LOGS)/signoff.log"; \
	start=$$(date +%s); \
	rm -f $(LOGS)/signoff.status; \
	( signoff run signoff/$(DESIGN).toml -j 10 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1; \
	  echo $$? > $(LOGS)/signoff.status ) & \
	signoff_job=$$!; \
	echo "own checks beside it, log in $(LOGS)/own_checks.log"; \
	$(MAKE) --no-print-directory own-checks > $(LOGS)/own_checks.log 2>&1 || failed="$$failed own-checks"; \
	tail -1 $(LOGS)/own_checks.log; \
	$(MAKE) --no-print-directory views-power || failed="$$failed views-power"; \
	wait $$signoff_job; \
	status=$$(cat $(LOGS)/signoff.status 2>/dev/null || echo missing); \
	echo "signoff $$(( $$(date +%s) - start )) s" > $(LOGS)/signoff.time; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(LOGS)/signoff.log | tail -1); \
	case "$$status $$verdict" in \
	  "0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; \
	  *) failed="$$failed sign-off"; tail -40 $(LOGS)/signoff.log ;; \
	esac; \
	cat $(LOGS)/signoff.time; \
	echo "$${verdict:-SIGNOFF verdict missing, exit status $$status}"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF TARGET FAILED:$$failed"; exit 1; fi
