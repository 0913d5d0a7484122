# Own layout checks: threshold-voltage mix, reserved M7 tracks in the layout and the LEF, clock latency and skew,
# spare cells

OPENROAD ?= openroad
LAYOUT_ODB = $(or $(FLOW_ODB),$(FLOW_BUILD)/6_final.odb)
LAYOUT_LOGS = $(FLOW_BUILD)/logs
LAYOUT_DEMO = $(FLOW_BUILD)/demo
CHECK_THREADS ?= 3
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS TT FF
CLOCK_MAX_SKEW_PS ?=
CLOCK_SPEF ?=
export CHECK_THREADS CLOCK_MAX_SKEW_PS CLOCK_SPEF

.PHONY: check_layout check_vt check_m7 check_clock check_lef_m7 check_spares check_demo_vt check_demo_m7 \
  check_demo_clock check_demo_lef_m7 check_demo_spares

# One OpenROAD session of a check: script, database, log, build folder. It passes only on a clean exit that prints
# CHECK PASSED and no FAIL line, so a crash or a missing database fails.
layout_session = FLOW_BUILD=$(4) FLOW_ODB=$(2) $(OPENROAD) -no_init -exit $(1) > $(3) 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|FIGURE)' $(3); \
  if [ $$code -ne 0 ] || grep -q '^FAIL' $(3) || ! grep -q '^CHECK PASSED' $(3); then \
    grep -q '^CHECK' $(3) || { tail -5 $(3); echo "FAIL $(notdir $(basename $(3))): the session did not finish"; }; \
    status=1; \
  fi

# Clock sessions, one a mode and corner, then the report over all of them: database, build folder, modes, corners
layout_clock_sessions = mkdir -p $(2)/logs $(2)/clock_tree; rm -f $(2)/clock_tree/*.rows; \
  for mode in $(3); do \
    for corner in $(4); do \
      export CLOCK_MODE=$$mode CLOCK_CORNER=$$corner; \
      $(call layout_session,checks/clock_tree.tcl,$(1),$(2)/logs/check_clock_$${mode}_$${corner}.log,$(2)); \
    done; \
  done; \
  FLOW_BUILD=$(2) tclsh checks/clock_report.tcl $(1) "$(3)" "$(4)" || status=1

# Every check runs, and any failure fails the target
check_layout:
	@mkdir -p $(LAYOUT_LOGS); status=0; \
	$(call layout_session,checks/vt_mix.tcl,$(LAYOUT_ODB),$(LAYOUT_LOGS)/check_vt.log,$(FLOW_BUILD)); \
	$(call layout_session,checks/m7_tracks.tcl,$(LAYOUT_ODB),$(LAYOUT_LOGS)/check_m7.log,$(FLOW_BUILD)); \
	$(call layout_clock_sessions,$(LAYOUT_ODB),$(FLOW_BUILD),$(CLOCK_MODES),$(CLOCK_CORNERS)); \
	exit $$status

check_vt:
	@mkdir -p $(LAYOUT_LOGS); status=0; \
	$(call layout_session,checks/vt_mix.tcl,$(LAYOUT_ODB),$(LAYOUT_LOGS)/check_vt.log,$(FLOW_BUILD)); \
	exit $$status

check_m7:
	@mkdir -p $(LAYOUT_LOGS); status=0; \
	$(call layout_session,checks/m7_tracks.tcl,$(LAYOUT_ODB),$(LAYOUT_LOGS)/check_m7.log,$(FLOW_BUILD)); \
	exit $$status

check_spares:
	@mkdir -p $(LAYOUT_LOGS); status=0; \
	$(call layout_session,checks/spare_cells.tcl,$(LAYOUT_ODB),$(LAYOUT_LOGS)/check_spares.log,$(FLOW_BUILD)); \
	exit $$status

# The abstract LEF of a revision's views against the track grid of its final database
CHECK_LEF ?= $(VIEWS)/tse.lef
LEF_ODB = $(or $(FLOW_ODB),$(VIEWS_SOURCE)/6_final.odb)
check_lef_m7:
	@mkdir -p $(LAYOUT_LOGS); status=0; export CHECK_LEF=$(CHECK_LEF); \
	$(call layout_session,checks/lef_m7.tcl,$(LEF_ODB),$(LAYOUT_LOGS)/check_lef_m7.log,$(FLOW_BUILD)); \
	exit $$status

check_clock:
	@status=0; \
	$(call layout_clock_sessions,$(LAYOUT_ODB),$(FLOW_BUILD),$(CLOCK_MODES),$(CLOCK_CORNERS)); \
	exit $$status

# Faults planted by odb
# Each check runs once on a copy of the database with one fault, in a build folder of its own, and must fail on
# exactly that fault.
layout_plant = mkdir -p $(LAYOUT_DEMO)/logs; \
  PLANT_FROM=$(LAYOUT_ODB) PLANT_TO=$(LAYOUT_DEMO)/$(1).odb $(OPENROAD) -no_init -exit checks/plant_$(1).tcl \
    > $(LAYOUT_DEMO)/logs/plant_$(1).log 2>&1 \
    || { tail -5 $(LAYOUT_DEMO)/logs/plant_$(1).log; echo "FAIL check_demo_$(1): the faulty database was not written"; exit 1; }
layout_demo_log = $(LAYOUT_DEMO)/logs/check_demo_$(1).log
layout_demo_failed = if [ $$status -eq 0 ]; then echo "FAIL check_demo_$(1): the check passed on the faulty database"; exit 1; fi

check_demo_vt:
	@$(call layout_plant,vt); status=0; \
	{ $(call layout_session,checks/vt_mix.tcl,$(LAYOUT_DEMO)/vt.odb,$(LAYOUT_DEMO)/logs/check_vt.log,$(LAYOUT_DEMO)); } \
	  > $(call layout_demo_log,vt); \
	$(call layout_demo_failed,vt); \
	if grep -E '^FAIL vt_slvt:' $(call layout_demo_log,vt); then \
	  echo "PASS check_demo_vt: check_vt failed on SLVT just over a quarter of the cells"; \
	else \
	  cat $(call layout_demo_log,vt); echo "FAIL check_demo_vt: check_vt failed, but not on the SLVT share"; exit 1; \
	fi

check_demo_m7:
	@$(call layout_plant,m7); status=0; \
	{ $(call layout_session,checks/m7_tracks.tcl,$(LAYOUT_DEMO)/m7.odb,$(LAYOUT_DEMO)/logs/check_m7.log,$(LAYOUT_DEMO)); } \
	  > $(call layout_demo_log,m7); \
	$(call layout_demo_failed,m7); \
	grep -E '^FAIL m7_reserved:' $(call layout_demo_log,m7); \
	if awk 'NR == FNR { planted[$$2 " " $$3 " " $$4] = $$1; next } \
	    { found[$$1 " " $$2 " " $$NF] = 1 } \
	    END { for (key in planted) if ((planted[key] == "reserved") != (key in found)) wrong++; exit wrong > 0 }' \
	    $(LAYOUT_DEMO)/m7.odb.expect $(LAYOUT_DEMO)/reports/m7_tracks.rpt; then \
	  echo "PASS check_demo_m7: check_m7 found the planted segment, via and patch on reserved tracks, and not the shape on a free track"; \
	else \
	  echo "FAIL check_demo_m7: the offenders differ from the planted shapes"; exit 1; \
	fi

# The failed items must be exactly the planted ones, and each must name its planted pin
check_demo_spares:
	@$(call layout_plant,spares); status=0; \
	{ $(call layout_session,checks/spare_cells.tcl,$(LAYOUT_DEMO)/spares.odb,$(LAYOUT_DEMO)/logs/check_spares.log,$(LAYOUT_DEMO)); } \
	  > $(call layout_demo_log,spares); \
	$(call layout_demo_failed,spares); \
	grep -E '^FAIL ' $(call layout_demo_log,spares); \
	if awk 'NR == FNR { planted[$$1] = $$2; next } \
	    /^FAIL / { item = $$2; sub(/:$$/, "", item); found[item] = 1; \
	      if (item in planted && index($$0, planted[item] " ")) named[item] = 1 } \
	    END { for (item in found) if (!(item in planted)) wrong++; \
	      for (item in planted) if (!(item in named)) wrong++; exit wrong > 0 }' \
	    $(LAYOUT_DEMO)/spares.odb.expect $(call layout_demo_log,spares); then \
	  echo "PASS check_demo_spares: check_spares failed on the connected gate output and the untied input alone"; \
	else \
	  echo "FAIL check_demo_spares: the failed items differ from the planted faults"; exit 1; \
	fi

# One session is enough to see the planted delay
check_demo_clock:
	@$(call layout_plant,clock); status=0; \
	{ $(call layout_clock_sessions,$(LAYOUT_DEMO)/clock.odb,$(LAYOUT_DEMO),func,TT); } > $(call layout_demo_log,clock); \
	$(call layout_demo_failed,clock); \
	pin=$$(cat $(LAYOUT_DEMO)/clock.odb.expect); \
	if grep -E '^FAIL clock_skew/clk/func/TT:' $(call layout_demo_log,clock) | grep -F -- "latest $$pin"; then \
	  echo "PASS check_demo_clock: check_clock failed on the skew of clk, with the delayed flop latest"; \
	else \
	  grep -E '^(PASS|FAIL) clock_skew' $(call layout_demo_log,clock); \
	  echo "FAIL check_demo_clock: check_clock did not fail on the delayed flop $$pin"; exit 1; \
	fi

# The LEF check on a copy with an obstruction over a reserved track and one on a free track, on a copy cut off
# halfway and on a missing file. It must fail on each, and in the first case name the reserved track alone.
LEF_DEMO = $(LAYOUT_DEMO)/lef_m7
lef_demo_case = export CHECK_LEF=$(2); status=0; \
  { $(call layout_session,checks/lef_m7.tcl,$(LEF_ODB),$(LEF_DEMO)/logs/check_lef_m7.log,$(LEF_DEMO)); } \
    > $(LEF_DEMO)/logs/check_demo_lef_m7_$(1).log; \
  if [ $$status -eq 0 ]; then echo "FAIL check_demo_lef_m7: the check passed on the $(1) LEF"; exit 1; fi; \
  grep -E '^FAIL $(3):' $(LEF_DEMO)/logs/check_demo_lef_m7_$(1).log \
    || { cat $(LEF_DEMO)/logs/check_demo_lef_m7_$(1).log; echo "FAIL check_demo_lef_m7: no $(3) failure on the $(1) LEF"; exit 1; }

check_demo_lef_m7:
	@mkdir -p $(LEF_DEMO)/logs; rm -f $(LEF_DEMO)/missing.lef; \
	PLANT_DATABASE=$(LEF_ODB) PLANT_FROM=$(CHECK_LEF) PLANT_TO=$(LEF_DEMO)/planted.lef \
	  $(OPENROAD) -no_init -exit checks/plant_lef_m7.tcl > $(LEF_DEMO)/logs/plant_lef_m7.log 2>&1 \
	  || { tail -5 $(LEF_DEMO)/logs/plant_lef_m7.log; echo "FAIL check_demo_lef_m7: the faulty LEF was not written"; exit 1; }; \
	head -n $$(( $$(wc -l < $(CHECK_LEF)) / 2 )) $(CHECK_LEF) > $(LEF_DEMO)/truncated.lef; \
	$(call lef_demo_case,planted,$(LEF_DEMO)/planted.lef,lef_m7_reserved); \
	if awk 'NR == FNR { planted[$$2] = $$1; next } $$1 == "obstruction" && NF == 7 { found[$$NF] = 1 } \
	    END { for (track in planted) if ((planted[track] == "reserved") != (track in found)) wrong++; \
	      for (track in found) if (!(track in planted)) wrong++; exit wrong > 0 }' \
	    $(LEF_DEMO)/planted.lef.expect $(LEF_DEMO)/reports/lef_m7.rpt; then \
	  echo "PASS check_demo_lef_m7: check_lef_m7 found the obstruction on the reserved track, and not the one on a free track"; \
	else \
	  echo "FAIL check_demo_lef_m7: the offenders differ from the planted obstructions"; exit 1; \
	fi; \
	$(call lef_demo_case,truncated,$(LEF_DEMO)/truncated.lef,lef_m7_parse); \
	echo "PASS check_demo_lef_m7: check_lef_m7 failed on a LEF cut off halfway"; \
	$(call lef_demo_case,missing,$(LEF_DEMO)/missing.lef,lef_m7_read); \
	echo "PASS check_demo_lef_m7: check_lef_m7 failed on a missing LEF"
