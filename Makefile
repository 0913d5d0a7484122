# Implementation of tse

PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_BUILD ?= build/flow
export FLOW_BUILD

# RTL list from design.json unless given
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Top-level parameters for synthesis, as NAME=VALUE
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS

HASH = $(FLOW_BUILD)/hash
LOGS = $(FLOW_BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: flow synth floorplan pdn place scan cts groute route eco final check_floorplan check_constraints loop_slack ci_flow \
  clean_flow FORCE

flow: final

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/place.png
scan: $(FLOW_BUILD)/5_scan.odb
cts: $(FLOW_BUILD)/5_cts.odb
groute: $(FLOW_BUILD)/6_groute.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/final_layout.png

# Content hashes
# A stage's hash file is rewritten only when the content of its inputs changes, so a stage reruns on a changed
# input and never on a touched one. Settings count by the variables of the stages that read them.
settings_of = tclsh flow/settings_dump.tcl $(1)

$(HASH)/1_synth: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ echo $(RTL_FILES) $(SYNTH_PARAMETERS); sha256sum $(RTL_FILES) flow/synth.tcl flow/abc.script flow/kit.tcl; \
	  $(call settings_of,flow synth); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/2_floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	@mkdir -p $(@D)
	@{ sha256sum $< $(FLOW_BUILD)/reports/synth_units.rpt flow/floorplan.tcl flow/kit.tcl; \
	  $(call settings_of,flow floorplan); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/3_pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@{ sha256sum $(HASH)/2_floorplan flow/pdn.tcl flow/kit.tcl; $(call settings_of,flow floorplan pdn); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/4_place: $(FLOW_BUILD)/3_pdn.odb FORCE
	@{ sha256sum $(HASH)/3_pdn flow/place.tcl flow/loop.tcl flow/kit.tcl $(shell tclsh flow/settings_dump.tcl --sdc); \
	  $(call settings_of,flow floorplan pdn place loop); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/5_scan: $(FLOW_BUILD)/4_place.odb FORCE
	@{ sha256sum $(HASH)/4_place flow/scan.tcl flow/kit.tcl; $(call settings_of,flow floorplan scan); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/5_cts: $(FLOW_BUILD)/5_scan.odb FORCE
	@{ sha256sum $(HASH)/5_scan flow/cts.tcl flow/loop.tcl flow/kit.tcl $(shell tclsh flow/settings_dump.tcl --sdc); \
	  $(call settings_of,flow floorplan place cts loop); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/6_groute: $(FLOW_BUILD)/5_cts.odb FORCE
	@{ sha256sum $(HASH)/5_cts flow/groute.tcl flow/loop.tcl flow/kit.tcl $(shell tclsh flow/settings_dump.tcl --sdc); \
	  $(call settings_of,flow floorplan place cts groute loop); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/6_route: $(FLOW_BUILD)/6_groute.odb FORCE
	@{ sha256sum $(HASH)/6_groute flow/route.tcl flow/kit.tcl; $(call settings_of,flow floorplan); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/6_eco: $(FLOW_BUILD)/6_route.odb FORCE
	@{ sha256sum $(HASH)/6_route flow/eco.tcl flow/kit.tcl $(shell tclsh flow/settings_dump.tcl --sdc); \
	  echo "ECO_HOLD_MARGIN=$$ECO_HOLD_MARGIN ECO_CLOCK_SINKS=$$ECO_CLOCK_SINKS"; $(call settings_of,flow floorplan pdn place cts groute); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/6_final: $(FLOW_BUILD)/6_eco.odb FORCE
	@{ sha256sum $(HASH)/6_eco flow/final.tcl flow/gds.py flow/kit.tcl $(shell tclsh flow/settings_dump.tcl --sdc); \
	  $(call settings_of,flow final); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(HASH)/4_gplace: $(FLOW_BUILD)/3_pdn.odb FORCE
	@{ sha256sum $(HASH)/3_pdn flow/global_place.tcl flow/kit.tcl; $(call settings_of,flow floorplan pdn place); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Stages, each from the previous stage's saved result
$(FLOW_BUILD)/1_synth.v: $(HASH)/1_synth
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(FLOW_BUILD)/2_floorplan.odb: $(HASH)/2_floorplan
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(FLOW_BUILD)/3_pdn.odb: $(HASH)/3_pdn
	$(OPENROAD) -no_init -exit flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(FLOW_BUILD)/4_place.odb: $(HASH)/4_place
	$(OPENROAD) -no_init -exit flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }

$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/4_place.odb
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/4_place.def $@ $$(tclsh flow/settings_dump.tcl --lef) \
	  --columns $(FLOW_BUILD)/reports/floorplan_columns.rpt > $(LOGS)/4_image.log 2>&1 \
	  || { tail -20 $(LOGS)/4_image.log; exit 1; }

$(FLOW_BUILD)/5_scan.odb: $(HASH)/5_scan
	$(OPENROAD) -no_init -exit flow/scan.tcl > $(LOGS)/5_scan.log 2>&1 || { tail -20 $(LOGS)/5_scan.log; exit 1; }

$(FLOW_BUILD)/5_cts.odb: $(HASH)/5_cts
	$(OPENROAD) -no_init -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }

$(FLOW_BUILD)/6_groute.odb: $(HASH)/6_groute
	$(OPENROAD) -no_init -exit flow/groute.tcl > $(LOGS)/6_groute.log 2>&1 || { tail -20 $(LOGS)/6_groute.log; exit 1; }

$(FLOW_BUILD)/6_route.odb: $(HASH)/6_route
	$(OPENROAD) -no_init -exit flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }

# A stop on a pin without an access point (DRT-1231) writes that pin's net to a file, and the stage runs again from
# the routed database with those nets routed from the start, at most ECO_ATTEMPTS times. Each attempt keeps its log.
# The arguments: build folder, extra environment.
ECO_ATTEMPTS ?= 8
eco_attempts = rm -f $(1)/eco_access_nets.txt $(1)/logs/6_eco_attempt*.log; \
  for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
    FLOW_BUILD=$(1) ECO_ACCESS_NETS=$(1)/eco_access_nets.txt $(2) $(OPENROAD) -no_init -exit flow/eco.tcl \
      > $(1)/logs/6_eco.log 2>&1 && break; \
    cp $(1)/logs/6_eco.log $(1)/logs/6_eco_attempt$$attempt.log; \
    grep -q '^eco: DRT-1231 on .* written to' $(1)/logs/6_eco.log && [ $$attempt -lt $(ECO_ATTEMPTS) ] \
      || { tail -20 $(1)/logs/6_eco.log; exit 1; }; \
    grep '^eco: DRT-1231' $(1)/logs/6_eco.log; \
  done

$(FLOW_BUILD)/6_eco.odb: $(HASH)/6_eco
	@$(call eco_attempts,$(FLOW_BUILD),)

$(FLOW_BUILD)/6_final.odb: $(HASH)/6_final
	$(OPENROAD) -no_init -exit flow/final.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

# The fake macros have no layout in the kit, so they stay empty in the GDS
PLATFORM = $(FLOW_HOME)/platforms/asap7
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/6_final.def $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $$(tclsh flow/settings_dump.tcl --lef) --gds $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty $$(tclsh flow/settings_dump.tcl --macros) > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

$(FLOW_BUILD)/reports/final_layout.png: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/layout_image.py $< $@ --layers $(PLATFORM)/KLayout/asap7.lyp --spares $(FLOW_BUILD)/6_final.def \
	  > $(LOGS)/6_layout_image.log 2>&1 \
	  || { tail -20 $(LOGS)/6_layout_image.log; exit 1; }

# Hand-off views of one revision, from the final layout in VIEWS_SOURCE into VIEWS
VIEWS_SOURCE ?= $(FLOW_BUILD)
VIEWS ?= $(VIEWS_SOURCE)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = $(patsubst constraints/tse_%.sdc,%,$(wildcard constraints/tse_*.sdc))
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/tse_$(mode)_%.sdc))
VIEWS_FILES = $(VIEWS)/tse.v $(VIEWS)/tse.gds $(VIEWS)/tse.lef $(VIEWS_SDC) \
  $(VIEWS_CORNERS:%=$(VIEWS)/tse_%.spef) $(VIEWS_CORNERS:%=$(VIEWS)/tse_%.lib)

.PHONY: views
views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# The final stage writes its netlist beside the database
$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -f $@

# One OpenROAD session: settings, script, log. A failed session fails the target, and the log shows its time.
views_session = mkdir -p $(VIEWS_WORK); start=$$(date +%s); \
  VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS=$(VIEWS) $(1) $(OPENROAD) -no_init -exit $(2) > $(3) 2>&1 \
    || { tail -20 $(3); echo "views: $(notdir $(3)) failed"; exit 1; }; \
  echo "views: $(notdir $(3)) $$(( $$(date +%s) - start )) s" | tee -a $(3)

$(VIEWS)/tse.lef: $(VIEWS_SOURCE)/6_final.odb flow/views.tcl flow/settings.tcl
	@$(call views_session,VIEWS_STEP=abstract,flow/views.tcl,$(VIEWS_WORK)/abstract.log)

# The kit has one set of extraction rules, so one extraction is written under the name of every corner. It runs as
# the timing ECO runs it, in a session that writes only the SPEF.
$(VIEWS_WORK)/tse.spef: $(VIEWS_SOURCE)/6_final.odb flow/eco.tcl
	@$(call views_session,ECO_EXTRACT="$< $@",flow/eco.tcl,$(VIEWS_WORK)/extract.log)

$(VIEWS)/tse_%.spef: $(VIEWS_WORK)/tse.spef
	cp $< $@

# The timing model's SDC is the func mode's without its input driver
$(VIEWS_WORK)/tse_func_model.sdc: constraints/tse_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 || { echo "views: no single set_driving_cell in $<"; rm $@; exit 1; }

$(VIEWS)/tse_%.lib: $(VIEWS)/tse_%.spef $(VIEWS_WORK)/tse_func_model.sdc $(VIEWS_SOURCE)/6_final.odb flow/views.tcl \
  flow/kit.tcl
	@$(call views_session,VIEWS_STEP=$*,flow/views.tcl,$(VIEWS_WORK)/model_$*.log)

# Each mode's hand-off SDC at each corner, written by the timer from the final layout with its budgets resolved
# (flow/views.tcl)
$(VIEWS_SDC): $(VIEWS)/tse_%.sdc: $(wildcard constraints/tse_*.sdc) $(VIEWS_CORNERS:%=$(VIEWS)/tse_%.spef) \
  $(VIEWS_SOURCE)/6_final.odb flow/views.tcl flow/kit.tcl
	@$(call views_session,VIEWS_STEP=sdc_$*,flow/views.tcl,$(VIEWS_WORK)/sdc_$*.log)

$(VIEWS)/tse.v: $(VIEWS_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tse.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Hand-off SDC against the flow's constraints
# Each mode and corner is timed twice: in sta from the views alone (netlist, SPEF, hand-off SDC) and in OpenROAD from
# the final database with constraints/, and every port's worst setup and hold slack must agree within 0.5 ps.
# The planted check changes one input budget of the func SDC by 20 ps and must fail.
HANDOFF_WORK = $(VIEWS_WORK)/handoff
HANDOFF_JOBS ?= 4
handoff_command = HANDOFF_SIDE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_VIEWS=$(VIEWS) \
  HANDOFF_ODB=$(VIEWS_SOURCE)/6_final.odb HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).txt $(4) \
  $(if $(filter handoff,$(1)),sta,$(OPENROAD)) -no_init -exit checks/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1

.PHONY: check_handoff_sdc check_demo_handoff_sdc
check_handoff_sdc: $(VIEWS_FILES)
	@rm -rf $(HANDOFF_WORK); mkdir -p $(HANDOFF_WORK); status=0; \
	{ $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach side,handoff flow, \
	  echo '$(call handoff_command,$(side),$(mode),$(corner))';))) } | xargs -P $(HANDOFF_JOBS) -I{} sh -c '{}' || status=1; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  tclsh checks/handoff_compare.tcl $(HANDOFF_WORK)/handoff_$${mode}_$${corner}.txt \
	    $(HANDOFF_WORK)/flow_$${mode}_$${corner}.txt || status=1; \
	done; done; exit $$status

check_demo_handoff_sdc: $(VIEWS_FILES)
	@mkdir -p $(HANDOFF_WORK)/demo; \
	awk '!done && /^set_input_delay .*-max/ && /cpl0_valid/ { $$2 = $$2 + 20; done = 1 } { print } \
	  END { if (!done) exit 1 }' $(VIEWS)/tse_func_SS.sdc > $(HANDOFF_WORK)/demo/tse_func_SS.sdc \
	  || { echo "FAIL check_demo_handoff_sdc: no max input delay of cpl0_valid to change"; exit 1; }; \
	$(call handoff_command,handoff,func,SS,HANDOFF_SDC=$(HANDOFF_WORK)/demo/tse_func_SS.sdc); \
	mv $(HANDOFF_WORK)/handoff_func_SS.txt $(HANDOFF_WORK)/demo/handoff_func_SS.txt; \
	test -f $(HANDOFF_WORK)/flow_func_SS.txt || $(call handoff_command,flow,func,SS); \
	tclsh checks/handoff_compare.tcl $(HANDOFF_WORK)/demo/handoff_func_SS.txt $(HANDOFF_WORK)/flow_func_SS.txt \
	  > $(HANDOFF_WORK)/demo/compare.txt; code=$$?; sed 's/^/  /' $(HANDOFF_WORK)/demo/compare.txt; \
	if [ $$code -eq 0 ] || ! grep -q '^FAIL handoff_sdc .*cpl0_valid' $(HANDOFF_WORK)/demo/compare.txt; then \
	  echo "FAIL check_demo_handoff_sdc: the changed budget passed"; exit 1; fi; \
	echo "PASS check_demo_handoff_sdc: the check fails on a budget changed by 20 ps"

# Global placement alone, with its own checks, for CI
$(FLOW_BUILD)/4_gplace.odb: $(HASH)/4_gplace
	@$(OPENROAD) -no_init -exit flow/global_place.tcl > $(LOGS)/4_gplace.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LOGS)/4_gplace.log; \
	  [ $$status -eq 0 ] || { tail -5 $(LOGS)/4_gplace.log; exit 1; }

# Checks of a database, the placed one unless FLOW_ODB names another
FLOW_ODB ?=
export FLOW_ODB
LOOP_MIN_SLACK ?=
export LOOP_MIN_SLACK
CHECKED_ODB = $(or $(FLOW_ODB),$(FLOW_BUILD)/4_place.odb)

# Floorplan targets held against the placed design
check_floorplan: $(CHECKED_ODB)
	@$(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LOGS)/check_floorplan.log; exit $$status

# Every mode's SDC against the design
MODES = func shift
check_constraints: $(CHECKED_ODB)
	@status=0; for mode in $(MODES); do \
	  FLOW_MODE=$$mode $(OPENROAD) -no_init -exit flow/check_constraints.tcl > $(LOGS)/check_constraints_$$mode.log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/check_constraints_$$mode.log \
	    || { tail -5 $(LOGS)/check_constraints_$$mode.log; status=1; }; \
	done; exit $$status

# Setup slack of the link-choice loop at the slow corner
loop_slack: $(CHECKED_ODB)
	@$(OPENROAD) -no_init -exit flow/loop_slack.tcl > $(LOGS)/loop_slack.log 2>&1; status=$$?; \
	  grep -E '^(loop_|PASS|FAIL|CHECK)' $(LOGS)/loop_slack.log; \
	  [ $$status -eq 0 ] || { grep -q '^CHECK' $(LOGS)/loop_slack.log || tail -5 $(LOGS)/loop_slack.log; exit 1; }

# Placed cells by kind, for the size figures of the specification
.PHONY: cell_report
cell_report: $(FLOW_BUILD)/6_final.odb
	@$(OPENROAD) -no_init -exit flow/cell_report.tcl > $(LOGS)/cell_report.log 2>&1 \
	  || { tail -5 $(LOGS)/cell_report.log; exit 1; }
	@head -12 $(FLOW_BUILD)/reports/cells.rpt

# CI: through global placement, then the constraints, the early sign-off run and the floorplan checks on that
# database. Every check runs, and any failure fails the target.
SIGNOFF ?= signoff
GPLACE = $(FLOW_BUILD)/4_gplace.odb
ci_flow: $(GPLACE)
	@status=0; \
	$(MAKE) --no-print-directory check_constraints FLOW_ODB=$(GPLACE) || status=1; \
	$(SIGNOFF) run signoff/tse.toml -j 8 --early $(GPLACE) --out $(FLOW_BUILD)/signoff > $(LOGS)/ci_signoff.log 2>&1 || status=1; \
	tail -1 $(LOGS)/ci_signoff.log; \
	if grep -q 'SIGNOFF FAIL' $(LOGS)/ci_signoff.log; then status=1; fi; \
	$(MAKE) --no-print-directory check_floorplan FLOW_ODB=$(GPLACE) || status=1; \
	exit $$status

clean_flow:
	rm -rf $(FLOW_BUILD)

include ci.mk
include flow/digest.mk
include checks/scan.mk
include checks/layout.mk
include signoff.mk
include model/model.mk
include eco/eco.mk
include tb/bench.mk
