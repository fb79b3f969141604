# Sukkur-BDE build

DESIGN := sukkur_bde
UW_LANES ?= 4
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow
DESIGN_SETUP := $(FLOW_DIR)/$(DESIGN)/setup.tcl
SDC_FILE ?= $(FLOW_DIR)/sdc/func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
THREADS := 4

export FLOW_DIR BUILD_DIR DESIGN_SETUP SDC_FILE RTL_FILES UW_LANES THREADS

YOSYS := yosys
OPENROAD := openroad -threads $(THREADS) -no_init -exit
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

# Stage keys
# The checkout is laid anew each session while build/ stays, so a stage reruns when the content
# of its inputs changes, never on file dates. Each key hashes its own inputs and the key of the
# stage before, and names that stage's stamp file.
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
TOOLS := $(shell ($(YOSYS) -V; $(OPENROAD) -version; echo $(FLOW_HOME) $(PDK_ROOT)) 2>&1 | sha256sum | cut -c1-16)
COMMON := $(DESIGN_SETUP) $(FLOW_DIR)/lib/kit.tcl
OPENROAD_COMMON := $(COMMON) $(sort $(wildcard $(FLOW_DIR)/lib/*.tcl)) $(wildcard $(FLOW_DIR)/sdc/*.sdc) $(SDC_FILE)

SYNTH_KEY := $(call key,$(TOOLS) $(UW_LANES) $(RTL_FILES),$(RTL_FILES) $(COMMON) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/abc.script)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(SDC_FILE),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/floorplan.tcl)
PDN_KEY := $(call key,$(FLOORPLAN_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/pdn.tcl)
GPLACE_KEY := $(call key,$(PDN_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/gplace.tcl)
PLACE_KEY := $(call key,$(GPLACE_KEY),$(OPENROAD_COMMON) $(FLOW_DIR)/scripts/place.tcl)
IMAGE_KEY := $(call key,$(PLACE_KEY),$(FLOW_DIR)/scripts/image.py)

SYNTH_STAMP := $(STAMPS)/1_synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.$(FLOORPLAN_KEY)
PDN_STAMP := $(STAMPS)/3_pdn.$(PDN_KEY)
GPLACE_STAMP := $(STAMPS)/4_gplace.$(GPLACE_KEY)
PLACE_STAMP := $(STAMPS)/5_place.$(PLACE_KEY)
IMAGE_STAMP := $(STAMPS)/place_png.$(IMAGE_KEY)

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

.PHONY: synth floorplan pdn gplace place image ci-place clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
gplace: $(GPLACE_STAMP)
place: $(PLACE_STAMP) $(IMAGE_STAMP)
image: $(IMAGE_STAMP)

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

# CI: through global placement, then the checks on its database, which run every time
ci-place: $(GPLACE_STAMP)
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/scripts/check_place.tcl > $(LOGS)/check_place.log 2>&1 || { tail -60 $(LOGS)/check_place.log; exit 1; }
	@tail -1 $(LOGS)/check_place.log

clean:
	rm -rf $(BUILD_DIR)
