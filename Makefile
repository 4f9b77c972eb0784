TOP := krabi_rlic
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
BUILD ?= build/$(TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

design = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_FILES := $(call design,files)
RTL_INCLUDES := $(call design,inc)
RTL_PARAMETERS ?=

export THREADS TOP FUNC_SDC SHIFT_SDC RTL_FILES RTL_INCLUDES RTL_PARAMETERS
export BUILD_DIR := $(BUILD)
export CORE_PERIOD_PS := 11764

OPENROAD := openroad -no_init -threads $(THREADS) -exit
TOOLS := $(shell yosys -V; openroad -version)

.PHONY: all synth floorplan pdn place-ci place scan cts route final gds report check-floorplan check-floorplan-selftest ci clean FORCE

all: report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place-ci: $(foreach mode,func shift,$(REPORTS)/$(mode)/checks_4_gpl.txt) $(REPORTS)/floorplan_4_gpl.txt
place: $(BUILD)/5_dpl.odb
scan: $(BUILD)/5_1_scan.odb
cts: $(BUILD)/5_2_cts.odb
route: $(BUILD)/5_5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
report: $(REPORTS)/timing_5_dpl.txt $(foreach mode,func shift,$(REPORTS)/$(mode)/checks_5_dpl.txt) $(REPORTS)/floorplan_5_dpl.txt
check-floorplan: $(REPORTS)/floorplan_5_dpl.txt

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a key (the hashes of its scripts, sources, previous checkpoint,
# settings and tool versions) that is rewritten only when it differs.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOLS) $(RTL_PARAMETERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# Synthesis reads the file and include lists of design.json, not its bench.
$(BUILD)/1_synth.key: flow/synth.tcl $(RTL_FILES) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo 'files $(RTL_FILES) include $(RTL_INCLUDES)'; \
	  echo '$(TOOLS) $(RTL_PARAMETERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(call run,1_synth,yosys -c flow/synth.tcl)

$(BUILD)/2_floorplan.key: flow/floorplan.tcl flow/setup.tcl flow/pin_order.cfg $(FUNC_SDC) $(BUILD)/1_synth.v FORCE
	$(key)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.key: flow/pdn.tcl flow/setup.tcl $(BUILD)/2_floorplan.odb FORCE
	$(key)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_gpl.key: flow/global_place.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/3_pdn.odb FORCE
	$(key)
$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.key
	$(call run,4_gpl,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/5_dpl.key: flow/detail_place.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/4_gpl.odb FORCE
	$(key)
$(BUILD)/5_dpl.odb: $(BUILD)/5_dpl.key
	$(call run,5_dpl,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/5_1_scan.key: flow/scan.tcl flow/clocks.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/5_dpl.odb FORCE
	$(key)
$(BUILD)/5_1_scan.odb: $(BUILD)/5_1_scan.key
	$(call run,5_1_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/5_2_cts.key: flow/cts.tcl flow/clocks.tcl flow/repair.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/5_1_scan.odb FORCE
	$(key)
$(BUILD)/5_2_cts.odb: $(BUILD)/5_2_cts.key
	$(call run,5_2_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/5_3_grt.key: flow/global_route.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/5_2_cts.odb FORCE
	$(key)
$(BUILD)/5_3_grt.odb: $(BUILD)/5_3_grt.key
	$(call run,5_3_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/5_4_route.key: flow/detail_route.tcl flow/setup.tcl $(BUILD)/5_3_grt.odb FORCE
	$(key)
$(BUILD)/5_4_route.odb: $(BUILD)/5_4_route.key
	$(call run,5_4_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/5_5_eco.key: flow/route_eco.tcl flow/clocks.tcl flow/parasitics.tcl flow/repair.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/5_4_route.odb FORCE
	$(key)
$(BUILD)/5_5_eco.odb: $(BUILD)/5_5_eco.key
	$(call run,5_5_eco,$(OPENROAD) flow/route_eco.tcl)

$(BUILD)/6_final.key: flow/final.tcl flow/parasitics.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/5_5_eco.odb FORCE
	$(key)
$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	$(call run,6_final,$(OPENROAD) flow/final.tcl)
$(BUILD)/6_final.def: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds.key: scripts/stream_gds.py $(BUILD)/6_final.def FORCE
	$(key)
$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.key
	$(call run,6_gds,$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/6_final.def $@)

# checks on a placed database, in each mode
define checks
$$(REPORTS)/$(1)/checks_%.key: flow/checks.tcl flow/setup.tcl constraints/$$(TOP)_$(1).sdc $$(BUILD)/%.odb FORCE
	$$(key)
$$(REPORTS)/$(1)/checks_%.txt: $$(REPORTS)/$(1)/checks_%.key
	$$(call run,checks_$(1)_$$*,env CHECK_DB=$$(BUILD)/$$*.odb CHECK_LEGALIZE=$$(filter 4_gpl,$$*) CHECK_SDC=constraints/$$(TOP)_$(1).sdc CHECK_REPORT=$$@ $$(OPENROAD) flow/checks.tcl)
endef
$(foreach mode,func shift,$(eval $(call checks,$(mode))))

$(REPORTS)/floorplan_%.key: scripts/check_floorplan.py flow/pin_order.cfg $(BUILD)/%.odb FORCE
	$(key)
$(REPORTS)/floorplan_%.txt: $(REPORTS)/floorplan_%.key
	$(call run,floorplan_$*,openroad -python -no_init -exit scripts/check_floorplan.py $(if $(filter 4_gpl,$*),--legalize) --report $@ $(BUILD)/$*.odb)

$(REPORTS)/timing_%.key: flow/report.tcl flow/setup.tcl $(FUNC_SDC) $(BUILD)/%.odb FORCE
	$(key)
$(REPORTS)/timing_%.txt: $(REPORTS)/timing_%.key
	$(call run,timing_$*,env REPORT_DB=$(BUILD)/$*.odb TIMING_REPORT=$@ $(OPENROAD) flow/report.tcl)

# The check must reject a fact file whose only fault is ring memory 2 in R0.
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --pin-order tests/cases/floorplan_pin_order.cfg \
	    tests/cases/floorplan_ring_unflipped.json > $(BUILD)/floorplan_selftest.txt 2>&1; then \
	  cat $(BUILD)/floorplan_selftest.txt; echo "check_floorplan.py passed a ring memory in R0"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(BUILD)/floorplan_selftest.txt)" = 1 && \
	  grep -q '^FAIL ring memory g_ring\[2\].* orientation R0' $(BUILD)/floorplan_selftest.txt || \
	  { cat $(BUILD)/floorplan_selftest.txt; echo "check_floorplan.py missed or misnamed the fault"; exit 1; }
	@echo "check_floorplan.py rejects ring memory 2 in R0"

ci:
	@mkdir -p $(LOGS)
	$(PYTHON) model/test_model.py
	@( signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 6 \
	    > $(LOGS)/ci-function.log 2>&1; echo $$? > $(LOGS)/ci-function.status ) & \
	  $(MAKE) place-ci check-floorplan-selftest; placed=$$?; \
	  wait; cat $(LOGS)/ci-function.log; \
	  test $$placed -eq 0 && test "$$(cat $(LOGS)/ci-function.status)" -eq 0
	signoff run signoff/$(TOP).toml --early $(BUILD)/4_gpl.odb --out build/signoff/ci-early -j 8

clean:
	rm -rf $(BUILD)

FORCE:

.SECONDARY:

include model/murphi/model.mk
include signoff.mk
include scripts/reports.mk
include eco/eco.mk
