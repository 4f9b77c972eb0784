OWN := build/own
OWN_REPORTS := $(OWN)/reports
REVISION ?= base
VIEWS ?= build/views/$(REVISION)
SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_ODB ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
FINAL_DEF ?= $(BUILD)/6_final.def
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
FINAL_NETLIST := $(VIEWS)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/5_1_scan_chains.json
HOLD_LIMIT_PCT ?= 6
OWN_TIMEOUT ?= 7200
CORNERS := slow typ fast
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Sign-off writes its extracted parasitics for each corner, % standing for the
# corner's name.
PARASITICS ?= $(SIGNOFF_OUT)/parasitics/%.spef

OWN_CHECKS := own-four-state own-scan-shift own-clock-slew own-clock-tree own-utilization own-hold-buffers \
  own-power-sources
OWN_OPENROAD := timeout $(OWN_TIMEOUT) $(OPENROAD)
OWN_PYTHON := timeout $(OWN_TIMEOUT) openroad -python -no_init -exit
OWN_SESSION := env DESIGN=$(FINAL_ODB) PARASITICS='$(PARASITICS)' $(OWN_OPENROAD)
SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))

.PHONY: signoff own-checks own-selftest views views-check views-clock picture $(OWN_CHECKS) $(foreach run,$(SLEW_RUNS),own-clock-slew-$(run)) \
  $(foreach corner,$(CORNERS),own-clock-tree-$(corner)) power-sources supply-report

# own logs, which the flow stages that these rules depend on keep apart from
own-%: private LOGS = $(OWN)/logs
$(VIEWS)/%: private LOGS = $(VIEWS)/logs
$(VIEWS)/%: private REPORTS = $(VIEWS)/readback

# The command and every own check run on both revisions, each to its end,
# before the verdict.
signoff: $(FINAL_GDS)
	@mkdir -p $(OWN)/logs
	@status=0; \
	  signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j 12 || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory own-checks REVISION=eco OWN=$(ECO_BUILD)/own HOLD_LIMIT_PCT=8 \
	    FINAL_ODB=$(ECO_BUILD)/6_final.odb FINAL_GDS=$(ECO_BUILD)/6_final.gds FINAL_DEF=$(ECO_BUILD)/6_final.def \
	    PARASITICS='$(ECO_SIGNOFF_OUT)/parasitics/%.spef' || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: the command or an own check failed"; fi; \
	  exit $$status

own-checks:
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/*.txt
	@status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	  echo "own checks:"; \
	  for report in four_state scan_shift $(addprefix clock_slew_,$(SLEW_RUNS)) $(addprefix clock_tree_,$(CORNERS)) \
	      utilization hold_buffers power_sources; do \
	    if [ -s $(OWN_REPORTS)/$$report.txt ]; then echo "  $$(tail -n 1 $(OWN_REPORTS)/$$report.txt)"; \
	    else echo "  $$report: FAIL, no report (see $(OWN)/logs)"; status=1; fi; \
	  done; \
	  exit $$status

# four-state simulation of the synthesized netlist
own-four-state: $(SYNTH_NETLIST)
	@mkdir -p $(OWN_REPORTS)
	$(call run,four_state,$(PYTHON) scripts/four_state_sim.py $(SYNTH_NETLIST) --out $(OWN)/four_state \
	  --report $(OWN_REPORTS)/four_state.txt)
	@tail -n 1 $(OWN_REPORTS)/four_state.txt

# scan shift through every chain of the final netlist, as the stitching described it
own-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(OWN_REPORTS)
	$(call run,scan_shift,$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(OWN)/scan_shift --report $(OWN_REPORTS)/scan_shift.txt)
	@tail -n 1 $(OWN_REPORTS)/scan_shift.txt

# slew at every clock-tree pin, in each mode at each corner
own-clock-slew: $(foreach run,$(SLEW_RUNS),own-clock-slew-$(run))

define clock_slew
own-clock-slew-$(1)_$(2): $$(FINAL_ODB)
	@mkdir -p $$(OWN_REPORTS)
	$$(call run,clock_slew_$(1)_$(2),env MODE=$(1) CORNER=$(2) SDC=constraints/$$(TOP)_$(1).sdc \
	  REPORT=$$(OWN_REPORTS)/clock_slew_$(1)_$(2).txt $$(OWN_SESSION) scripts/clock_slew.tcl)
	@tail -n 1 $$(OWN_REPORTS)/clock_slew_$(1)_$(2).txt
endef
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call clock_slew,$(mode),$(corner)))))

# insertion delay, skew, port registers and the ring memories' lead, in func
own-clock-tree: $(foreach corner,$(CORNERS),own-clock-tree-$(corner))

define clock_tree
own-clock-tree-$(1): $$(FINAL_ODB)
	@mkdir -p $$(OWN_REPORTS)
	$$(call run,clock_tree_$(1),env CORNER=$(1) SDC=$$(FUNC_SDC) REPORT=$$(OWN_REPORTS)/clock_tree_$(1).txt \
	  $$(OWN_SESSION) scripts/clock_tree_report.tcl)
	@tail -n 1 $$(OWN_REPORTS)/clock_tree_$(1).txt
endef
$(foreach corner,$(CORNERS),$(eval $(call clock_tree,$(corner))))

own-utilization: $(FINAL_ODB)
	@mkdir -p $(OWN_REPORTS)
	$(call run,utilization,$(OWN_PYTHON) scripts/utilization.py $(FINAL_ODB) \
	  --report $(OWN_REPORTS)/utilization.txt)
	@tail -n 1 $(OWN_REPORTS)/utilization.txt

# HOLD_LIMIT_PCT is 6 for the base revision and 8 for the ECO's database
own-hold-buffers: $(FINAL_ODB)
	@mkdir -p $(OWN_REPORTS)
	$(call run,hold_buffers,$(OWN_PYTHON) scripts/hold_buffers.py $(FINAL_ODB) \
	  --limit-pct $(HOLD_LIMIT_PCT) --report $(OWN_REPORTS)/hold_buffers.txt)
	@tail -n 1 $(OWN_REPORTS)/hold_buffers.txt

# The chip's grid feeds each TopMetal2 strap at its west and east ends, and
# sign-off's ir check takes those points from signoff/$(TOP).power.toml.
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) --out signoff/$(TOP).power.toml

own-power-sources: $(FINAL_DEF)
	@mkdir -p $(OWN_REPORTS)
	$(call run,power_sources,$(PYTHON) scripts/power_sources.py $(FINAL_DEF) --check signoff/$(TOP).power.toml \
	  --report $(OWN_REPORTS)/power_sources.txt)
	@tail -n 1 $(OWN_REPORTS)/power_sources.txt

# worst node and current density of each rail, from sign-off's ir folder
supply-report: $(FINAL_DEF)
	@mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/supply_report.py $(SIGNOFF_OUT)/ir --def $(FINAL_DEF) | tee $(OWN_REPORTS)/supply.txt

# Each own check must reject its bad input, failing for the stated reason, and
# accept the good one beside it.
SELFTEST := $(OWN)/selftest
SELFTEST_SESSION = env PARASITICS=tests/cases/clock_tree.spef SDC=$(FUNC_SDC) MODE=func $(OWN_OPENROAD)

define rejects
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).txt 2>&1; then cat $(SELFTEST)/$(1).txt; echo "$(1): passed its bad input"; exit 1; fi
	@grep -q '$(strip $(3))' $(SELFTEST)/$(1).txt || \
	  { cat $(SELFTEST)/$(1).txt; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): rejected, $$(grep -m 1 '$(strip $(3))' $(SELFTEST)/$(1).txt)"
endef

define accepts
	@mkdir -p $(SELFTEST)
	@$(2) > $(SELFTEST)/$(1).txt 2>&1 || { cat $(SELFTEST)/$(1).txt; echo "$(1): failed its good input"; exit 1; }
	@echo "$(1): accepted"
endef

own-selftest:
	$(call rejects,four_state_unreset,$(PYTHON) scripts/four_state_sim.py tests/cases/four_state_unreset.v \
	  --out $(SELFTEST)/four_state_unreset,FAIL cmd_ready is x)
	$(call accepts,four_state_reset,$(PYTHON) scripts/four_state_sim.py tests/cases/four_state_reset.v \
	  --out $(SELFTEST)/four_state_reset)
	$(call rejects,scan_chains_broken,$(PYTHON) scripts/scan_shift_sim.py tests/cases/scan_chains_broken.v \
	  --out $(SELFTEST)/scan_chains_broken,FAIL chain scan_in\[5\] -> scan_out\[5\]: traced 3 flops)
	$(call accepts,scan_chains,$(PYTHON) scripts/scan_shift_sim.py tests/cases/scan_chains.v \
	  --chains tests/cases/scan_chains.json --out $(SELFTEST)/scan_chains)
	$(call rejects,clock_tree_gate_unbuffered,env DESIGN=tests/cases/clock_tree_gate_unbuffered.v CORNER=typ \
	  REPORT=$(SELFTEST)/clock_slew_unbuffered.txt $(SELFTEST_SESSION) scripts/clock_slew.tcl,\
	  FAIL 31 clock pins over 0.150 ns)
	$(call accepts,clock_tree_slew,env DESIGN=tests/cases/clock_tree.v CORNER=typ \
	  REPORT=$(SELFTEST)/clock_slew_good.txt $(SELFTEST_SESSION) scripts/clock_slew.tcl)
	$(call rejects,clock_tree_memory_late,env DESIGN=tests/cases/clock_tree_memory_late.v CORNER=slow \
	  REPORT=$(SELFTEST)/clock_tree_late.txt $(SELFTEST_SESSION) scripts/clock_tree_report.tcl,\
	  FAIL g_ring\[0\].u_ring.u_macro leads its port slice by 0.000)
	$(call accepts,clock_tree_lead,env DESIGN=tests/cases/clock_tree.v CORNER=slow \
	  REPORT=$(SELFTEST)/clock_tree_good.txt $(SELFTEST_SESSION) scripts/clock_tree_report.tcl)
	$(call rejects,utilization_over,$(OWN_PYTHON) scripts/utilization.py \
	  tests/cases/utilization_over.def,FAIL utilization 70.8% is above 60%)
	$(call accepts,utilization_fits,$(OWN_PYTHON) scripts/utilization.py tests/cases/utilization_fits.def)
	$(call rejects,hold_buffers_over,$(OWN_PYTHON) scripts/hold_buffers.py \
	  tests/cases/hold_buffers_over.def,FAIL hold buffers take 7.40%)
	$(call accepts,hold_buffers_fit,$(OWN_PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_fit.def)
	$(call rejects,power_sources_stale,$(PYTHON) scripts/power_sources.py tests/cases/power_sources.def \
	  --check tests/cases/power_sources_stale.toml,FAIL missing from tests/cases/power_sources_stale.toml)
	$(call accepts,power_sources,$(PYTHON) scripts/power_sources.py tests/cases/power_sources.def \
	  --check tests/cases/power_sources.toml)
	$(call accepts,hold_buffers_eco_limit,$(OWN_PYTHON) scripts/hold_buffers.py --limit-pct 8 \
	  tests/cases/hold_buffers_over.def)
	$(call rejects,eco_changes_over,$(OWN_PYTHON) scripts/eco_changes.py tests/cases/eco_base.def \
	  tests/cases/eco_over.def,FAIL touched 4 instances)
	$(call rejects,eco_changes_flop,$(OWN_PYTHON) scripts/eco_changes.py tests/cases/eco_base.def \
	  tests/cases/eco_flop_added.def,FAIL flop added: spare_register)
	$(call rejects,eco_changes_tree,$(OWN_PYTHON) scripts/eco_changes.py tests/cases/eco_base.def \
	  tests/cases/eco_tree_moved.def,FAIL clock-tree cell changed: clock_buffer_0)
	$(call accepts,eco_changes_fit,$(OWN_PYTHON) scripts/eco_changes.py tests/cases/eco_base.def tests/cases/eco_good.def)
	$(call rejects,views_lef_pin_missing,env VIEW_LEF=tests/cases/views_pin_missing.lef \
	  REFERENCE=tests/cases/views_block.def PIN_ORDER=tests/cases/views_pin_order.cfg \
	  REPORT=$(SELFTEST)/views_lef_pin_missing_report.txt $(OWN_OPENROAD) scripts/views_check_layout.tcl,\
	  FAIL pin sym_ready of the layout is missing from the view)
	$(call accepts,views_lef,env VIEW_LEF=tests/cases/views_block.lef REFERENCE=tests/cases/views_block.def \
	  PIN_ORDER=tests/cases/views_pin_order.cfg REPORT=$(SELFTEST)/views_lef_report.txt $(OWN_OPENROAD) \
	  scripts/views_check_layout.tcl)
	$(call rejects,views_pins_missing,$(PYTHON) scripts/pin_centres.py tests/cases/views_pin_missing.lef \
	  --pin-order tests/cases/views_pin_order.cfg --top $(TOP) --report $(SELFTEST)/views_pins_missing_report.txt,\
	  FAIL: pin sym_ready has 0 Metal2 shapes)
	$(call accepts,views_pins,$(PYTHON) scripts/pin_centres.py tests/cases/views_block.lef \
	  --pin-order tests/cases/views_pin_order.cfg --top $(TOP) --report $(SELFTEST)/views_pins_report.txt)
	@$(PYTHON_EXE) tests/cases/views_cases.py --gds $(SELFTEST)/views_block.gds
	$(call rejects,views_gds_pin_missing,$(PYTHON_EXE) scripts/views_check_gds.py $(SELFTEST)/views_block.gds \
	  --lef tests/cases/views_pin_missing.lef --report $(SELFTEST)/views_gds_pin_missing_report.txt,\
	  FAIL label sym_ready is not a pin of the view)
	$(call accepts,views_gds,$(PYTHON_EXE) scripts/views_check_gds.py $(SELFTEST)/views_block.gds \
	  --lef tests/cases/views_block.lef --report $(SELFTEST)/views_gds_report.txt)
	$(call rejects,views_liberty_pin_missing,env CORNER=typ NETLIST=tests/cases/clock_tree.v \
	  VIEW_LIBERTY=tests/cases/views_pin_missing.lib REPORT=$(SELFTEST)/views_liberty_pin_missing_report.txt $(VIEW_STA) \
	  scripts/views_check_liberty.tcl,FAIL port sts_ready of the netlist is not a pin of the view)
	$(call accepts,views_liberty,env CORNER=typ NETLIST=tests/cases/clock_tree.v VIEW_LIBERTY=tests/cases/views_block.lib \
	  REPORT=$(SELFTEST)/views_liberty_report.txt $(VIEW_STA) scripts/views_check_liberty.tcl)
	$(call rejects,views_spef_stale,env CORNER=typ NETLIST=tests/cases/clock_tree.v SDC=$(FUNC_SDC) \
	  SPEF=tests/cases/views_stale.spef REPORT=$(SELFTEST)/views_spef_stale_report.txt $(VIEW_STA) \
	  scripts/views_check_timing.tcl,instance clock_root_old:X not found)

# Hand-off views of one revision: base for the first stepping, eco for the
# second. Each revision has its own layout, constraints, parasitics and folder.
ECO_BUILD ?= build/$(TOP)_eco
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco
ifeq ($(REVISION),base)
VIEW_ODB ?= $(FINAL_ODB)
VIEW_GDS ?= $(FINAL_GDS)
VIEW_SDC ?= constraints/$(TOP)_%.sdc
VIEW_PARASITICS ?= $(PARASITICS)
else ifeq ($(REVISION),eco)
VIEW_ODB ?= $(ECO_BUILD)/6_final.odb
VIEW_GDS ?= $(ECO_BUILD)/6_final.gds
VIEW_SDC ?= eco/$(TOP)_eco_%.sdc
VIEW_PARASITICS ?= $(ECO_SIGNOFF_OUT)/parasitics/%.spef
else
$(error REVISION is base or eco, not $(REVISION))
endif
VIEW_MODES := func shift
VIEW_READBACK := $(VIEWS)/readback
VIEW_LIBERTIES := $(foreach mode,$(VIEW_MODES),$(foreach name,$(CORNER_NAMES),$(VIEWS)/$(TOP)_$(mode)_$(name).lib))
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(FINAL_NETLIST) $(VIEWS)/pin_order.cfg \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach name,$(CORNER_NAMES),$(VIEWS)/$(TOP)_$(name).spef) $(VIEW_LIBERTIES)
VIEW_REPORTS := layout gds pins $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),timing_$(mode)_$(corner) \
  liberty_$(mode)_$(corner)))
VIEW_OPENROAD := timeout $(OWN_TIMEOUT) openroad -no_init -threads $(THREADS) -exit
VIEW_STA := timeout $(OWN_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit

views: views-check
	@ls -l $(VIEW_FILES)

# every view read back in a session of its own
views-check: $(addprefix $(VIEW_READBACK)/,$(addsuffix .txt,$(VIEW_REPORTS)))
	@status=0; echo "readback of $(VIEWS):"; \
	  for report in $(VIEW_REPORTS); do \
	    if tail -n 1 $(VIEW_READBACK)/$$report.txt | grep -q ': PASS$$'; then \
	      echo "  $$(tail -n 1 $(VIEW_READBACK)/$$report.txt)"; \
	    else echo "  $$report: FAIL (see $(VIEW_READBACK)/$$report.txt)"; status=1; fi; \
	  done; \
	  exit $$status

# insertion delay of each clock at each corner, for the chip's tree
views-clock: $(foreach corner,$(CORNERS),$(VIEW_READBACK)/clock_insertion_$(corner).txt)
	@cat $^

define view_clock
$$(VIEW_READBACK)/clock_insertion_$(1).txt: scripts/clock_insertion.tcl scripts/sta_setup.tcl $$(VIEWS)/$$(TOP)_func.sdc \
    $$(VIEWS)/$$(TOP)_$(2).spef $$(VIEW_ODB)
	@mkdir -p $$(VIEW_READBACK)
	$$(call run,clock_insertion_$(1),env CORNER=$(1) DESIGN=$$(VIEW_ODB) SDC=$$(VIEWS)/$$(TOP)_func.sdc \
	  PARASITICS=$$(VIEWS)/$$(TOP)_%.spef REPORT=$$@ $$(VIEW_OPENROAD) scripts/clock_insertion.tcl)
endef
$(foreach index,1 2 3,$(eval $(call view_clock,$(word $(index),$(CORNERS)),$(word $(index),$(CORNER_NAMES)))))

$(VIEWS)/$(TOP).gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_%.sdc: $(VIEW_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

# Sign-off's extraction, which the Liberty views are timed on. The copy keeps
# its date, by which the timing session tells parasitics older than the layout.
$(VIEWS)/$(TOP)_%.spef: $(VIEW_PARASITICS)
	@mkdir -p $(VIEWS)
	cp -p $< $@

$(VIEWS)/$(TOP).lef: scripts/views_layout.tcl $(VIEW_ODB)
	@mkdir -p $(VIEWS)
	$(call run,view_lef,env VIEW_DB=$(VIEW_ODB) VIEW_LEF=$@ $(VIEW_OPENROAD) scripts/views_layout.tcl)

$(FINAL_NETLIST): scripts/write_netlist.tcl $(VIEW_ODB)
	@mkdir -p $(VIEWS)
	$(call run,view_netlist,env VIEW_DB=$(VIEW_ODB) VIEW_NETLIST=$@ $(VIEW_OPENROAD) scripts/write_netlist.tcl)

# Each mode and corner is written in a session of its own, since with several
# corners loaded the fast view takes the slow corner's delays.
define view_timing
$$(VIEWS)/$$(TOP)_$(1)_$(2).lib: scripts/views_timing.tcl scripts/sta_setup.tcl $$(VIEWS)/$$(TOP)_$(1).sdc \
    $$(VIEWS)/$$(TOP)_$(2).spef $$(VIEW_ODB)
	@mkdir -p $$(VIEW_READBACK)
	$$(call run,view_timing_$(1)_$(2),env MODE=$(1) CORNER=$(3) VIEW_DB=$$(VIEW_ODB) SDC=$$(VIEWS)/$$(TOP)_$(1).sdc \
	  VIEW_SDC=$$(VIEW_READBACK)/$(1)_$(2)_without_driving_cell.sdc PARASITICS=$$(VIEWS)/$$(TOP)_%.spef \
	  VIEW_LIBERTY=$$@ $$(VIEW_OPENROAD) scripts/views_timing.tcl)

$$(VIEW_READBACK)/timing_$(1)_$(3).txt: scripts/views_check_timing.tcl $$(FINAL_NETLIST) $$(VIEWS)/$$(TOP)_$(1).sdc \
    $$(VIEWS)/$$(TOP)_$(2).spef
	@mkdir -p $$(VIEW_READBACK)
	$$(call run,readback_timing_$(1)_$(3),env CORNER=$(3) NETLIST=$$(FINAL_NETLIST) SDC=$$(VIEWS)/$$(TOP)_$(1).sdc \
	  SPEF=$$(VIEWS)/$$(TOP)_$(2).spef REPORT=$$@ $$(VIEW_STA) scripts/views_check_timing.tcl)

$$(VIEW_READBACK)/liberty_$(1)_$(3).txt: scripts/views_check_liberty.tcl $$(FINAL_NETLIST) $$(VIEWS)/$$(TOP)_$(1)_$(2).lib
	@mkdir -p $$(VIEW_READBACK)
	$$(call run,readback_liberty_$(1)_$(3),env CORNER=$(3) NETLIST=$$(FINAL_NETLIST) \
	  VIEW_LIBERTY=$$(VIEWS)/$$(TOP)_$(1)_$(2).lib REPORT=$$@ $$(VIEW_STA) scripts/views_check_liberty.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach index,1 2 3,\
  $(eval $(call view_timing,$(mode),$(word $(index),$(CORNER_NAMES)),$(word $(index),$(CORNERS))))))

$(VIEW_READBACK)/layout.txt: scripts/views_check_layout.tcl $(VIEWS)/$(TOP).lef $(VIEWS)/pin_order.cfg $(VIEW_ODB)
	@mkdir -p $(VIEW_READBACK)
	$(call run,readback_layout,env VIEW_LEF=$(VIEWS)/$(TOP).lef REFERENCE=$(VIEW_ODB) PIN_ORDER=$(VIEWS)/pin_order.cfg \
	  REPORT=$@ $(VIEW_OPENROAD) scripts/views_check_layout.tcl)

# pin centres by group of the pin order, for the chip's floorplan
$(VIEW_READBACK)/pins.txt: scripts/pin_centres.py $(VIEWS)/$(TOP).lef $(VIEWS)/pin_order.cfg
	@mkdir -p $(VIEW_READBACK)
	$(call run,readback_pins,$(PYTHON) scripts/pin_centres.py $(VIEWS)/$(TOP).lef --pin-order $(VIEWS)/pin_order.cfg \
	  --top $(TOP) --report $@)

$(VIEW_READBACK)/gds.txt: scripts/views_check_gds.py $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef
	@mkdir -p $(VIEW_READBACK)
	$(call run,readback_gds,$(PYTHON_EXE) scripts/views_check_gds.py $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef \
	  --top $(TOP) --report $@)

# the layout picture of the README and the run records
PICTURE ?= doc/images/routed.png
picture: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/render_layout.py $(FINAL_GDS) $(PICTURE)
