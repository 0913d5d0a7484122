# Sign-off: the flow to GDS, the sign-off command in both modes, then the hand-off views and the project's own
# checks, for the base revision and for the hysteresis revision built on it

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= build/signoff/tse
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
FINAL_ODB = $(FLOW_BUILD)/6_final.odb
FINAL_NETLIST = $(FLOW_BUILD)/6_final.v

.PHONY: signoff signoff_base signoff_run own_checks

# Both revisions: the base to GDS, then its sign-off and own checks beside the hysteresis revision's ECO on the
# base's routed database, with its sign-off and own checks (eco/eco.mk). The two halves write to their own folders
# (build/flow and build/signoff/tse, build/hyst and build/signoff/tse_hyst), and each keeps its output in a file,
# shown when both have ended. The base's sign-off runs on SIGNOFF_BESIDE cores while the revision's flow takes its
# FLOW_THREADS. The stage digests of both revisions come last (flow/digest.mk).
SIGNOFF_BESIDE ?= 6
signoff: final
	@mkdir -p $(LOGS); status=0; \
	( s=0; $(MAKE) --no-print-directory signoff_run SIGNOFF_CORES=$(SIGNOFF_BESIDE) || s=1; \
	  $(MAKE) --no-print-directory own_checks || s=1; exit $$s ) > $(LOGS)/signoff_base.out 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff_hyst > $(LOGS)/signoff_hyst.out 2>&1 || status=1; \
	wait $$base || status=1; \
	echo "== base revision ($(LOGS)/signoff_base.out)"; cat $(LOGS)/signoff_base.out; \
	echo "== hysteresis revision ($(LOGS)/signoff_hyst.out)"; cat $(LOGS)/signoff_hyst.out; \
	echo "== stage digests"; $(MAKE) --no-print-directory digests hyst_digests || status=1; \
	exit $$status

# Both revisions' stages and hand-off views without the sign-off command, then their stage digests: a second build
# to compare with a release run's (make digests_compare)
.PHONY: rebuild
rebuild: final
	@$(MAKE) --no-print-directory views && $(MAKE) --no-print-directory hyst_synth && \
	  $(MAKE) --no-print-directory hyst_route && $(MAKE) --no-print-directory hyst_eco && \
	  $(MAKE) --no-print-directory hyst_final && $(MAKE) --no-print-directory hyst_views && \
	  $(MAKE) --no-print-directory digests hyst_digests

# The base revision alone
signoff_base: final
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# The command's verdict: OPEN passes here only because every failing item stands in signoff/pending. The hand-off
# views come first, since the command's rebuilt check compares them with the committed ones.
signoff_run: $(FINAL_ODB) views
	@mkdir -p $(LOGS)
	@$(SIGNOFF) run signoff/tse.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|SIGNOFF)|^figures' $(LOGS)/signoff.log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^SIGNOFF (PASS|OPEN)' $(LOGS)/signoff.log; then exit 1; fi

# Every own check runs, and any miss fails the target. The hand-off views are built first, for the LEF's check.
own_checks: $(FINAL_ODB)
	@status=0; \
	for target in views check_handoff_sdc check_demo_handoff_sdc scan_shift reset_x check_vt check_m7 check_lef_m7 \
	    check_clock check_floorplan check_spares check_demo_spares loop_slack sustained_long sustained_long_planted; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target FLOW_ODB=$(FINAL_ODB) SCAN_NETLIST=$(FINAL_NETLIST) \
	    RESET_NETLIST=$(FINAL_NETLIST) || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status
