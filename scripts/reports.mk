RUN_NAME ?= $(notdir $(patsubst %/,%,$(dir $(FINAL_ODB))))
ANALYSIS ?= build/analysis/$(RUN_NAME)
UNIT_DB ?= $(FINAL_ODB)
UNIT_PICTURE ?= doc/images/units_$(RUN_NAME).png
ANALYSIS_SESSION = env DESIGN=$(FINAL_ODB) PARASITICS='$(PARASITICS)' $(OWN_OPENROAD)
HOLD_CORNERS := slow fast

STEPPING_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
WORST_RUNS := $(foreach mode,func shift,$(foreach corner,$(HOLD_CORNERS),$(mode)_$(corner)))

.PHONY: unit-picture exception-endpoints stepping-size worst-paths \
  $(foreach mode,func shift,exception-endpoints-$(mode)) $(addprefix stepping-size-,$(STEPPING_RUNS)) \
  $(addprefix worst-paths-,$(WORST_RUNS))

# These read a database and never build one, so that they can be pointed at
# another run's folder (FINAL_ODB, PARASITICS) without make starting its flow.
unit-picture exception-endpoints stepping-size worst-paths: private LOGS = $(ANALYSIS)/logs
exception-endpoints-% stepping-size-% worst-paths-%: private LOGS = $(ANALYSIS)/logs

# placement coloured by unit, and the table of units
unit-picture:
	@mkdir -p $(ANALYSIS)/logs
	$(call run,unit_placement,$(OWN_PYTHON) scripts/unit_placement.py $(UNIT_DB) --run $(RUN_NAME) \
	  --cells $(ANALYSIS)/units.json --table $(ANALYSIS)/units.txt)
	$(PYTHON_EXE) scripts/unit_placement.py --draw $(ANALYSIS)/units.json $(UNIT_PICTURE)
	@cat $(ANALYSIS)/units.txt

# endpoints that each exception of each mode reaches, at the slow corner
exception-endpoints: $(foreach mode,func shift,exception-endpoints-$(mode))
	@for mode in func shift; do tail -n 1 $(ANALYSIS)/exceptions_$$mode.txt || exit 1; done

define exception_endpoints
exception-endpoints-$(1):
	@mkdir -p $$(ANALYSIS)
	$$(call run,exceptions_$(1),env MODE=$(1) CORNER=slow SDC=constraints/$$(TOP)_$(1).sdc \
	  REPORT=$$(ANALYSIS)/exceptions_$(1).txt $$(ANALYSIS_SESSION) scripts/exception_endpoints.tcl)
endef
$(foreach mode,func shift,$(eval $(call exception_endpoints,$(mode))))

# hold endpoints within the second stepping's added uncertainty, and nets
# over its transition limit, in each mode at each corner
stepping-size: $(addprefix stepping-size-,$(STEPPING_RUNS))
	@for run in $(STEPPING_RUNS); do tail -n 1 $(ANALYSIS)/stepping_$$run.txt || exit 1; done \
	  > $(ANALYSIS)/stepping_summary.txt
	@cat $(ANALYSIS)/stepping_summary.txt

# The slow session also reads the setup slack on the fast session's hold
# endpoints, since a delay added there for hold is paid for at slow.
define stepping_size
stepping-size-$(1)_$(2): $(if $(filter slow,$(2)),stepping-size-$(1)_fast)
	@mkdir -p $$(ANALYSIS)
	$$(call run,stepping_$(1)_$(2),env MODE=$(1) CORNER=$(2) SDC=constraints/$$(TOP)_$(1).sdc \
	  REPORT=$$(ANALYSIS)/stepping_$(1)_$(2).txt \
	  OTHER_ENDPOINTS=$(if $(filter slow,$(2)),$$(ANALYSIS)/stepping_$(1)_fast.endpoints) \
	  $$(ANALYSIS_SESSION) scripts/stepping_size.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call stepping_size,$(mode),$(corner)))))

# worst setup and hold path in each mode at the slow and fast corners
worst-paths: $(addprefix worst-paths-,$(WORST_RUNS))
	@for run in $(WORST_RUNS); do tail -n 1 $(ANALYSIS)/worst_$$run.txt || exit 1; done \
	  > $(ANALYSIS)/worst_summary.txt
	@cat $(ANALYSIS)/worst_summary.txt

define worst_paths
worst-paths-$(1)_$(2):
	@mkdir -p $$(ANALYSIS)
	$$(call run,worst_$(1)_$(2),env MODE=$(1) CORNER=$(2) SDC=constraints/$$(TOP)_$(1).sdc \
	  REPORT=$$(ANALYSIS)/worst_$(1)_$(2).txt $$(ANALYSIS_SESSION) scripts/worst_paths.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(HOLD_CORNERS),$(eval $(call worst_paths,$(mode),$(corner)))))
