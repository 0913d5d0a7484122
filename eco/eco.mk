# Hysteresis revision: the base sources patched in a copy, and the bench on them under the sign-off command

HYST_BUILD ?= build/hyst
HYST_SRC = $(HYST_BUILD)/src
HYST_PATCHES = eco/hysteresis_rtl.patch eco/hysteresis_model.patch eco/hysteresis_bench.patch
HYST_CORES ?= 2

.PHONY: hyst_sources hyst_bench hyst_synth hyst_cells

# A reject or a hunk that needs fuzz fails the target
hyst_sources:
	rm -rf $(HYST_SRC)
	mkdir -p $(HYST_SRC)
	cp -r rtl model tb design.json $(HYST_SRC)/
	for file in $(HYST_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(HYST_SRC) -i $(abspath $$file) || exit 1; \
	done
	sed 's/^module tse_model /module tse_base_model /' model/tse_model.sv > $(HYST_SRC)/model/tse_base_model.sv
	$(PYTHON) -c 'import json; \
	  design = json.load(open("$(HYST_SRC)/design.json")); \
	  prefix = lambda files: ["$(HYST_SRC)/" + name for name in files]; \
	  design["files"] = prefix(design["files"]); \
	  design["model"] = prefix([design["model"]])[0]; \
	  design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  design["bench"]["inc"] = prefix(design["bench"]["inc"]); \
	  json.dump(design, open("$(HYST_BUILD)/design.json", "w"), indent=2)'

# The base configuration with the patched design, for the design and bench checks only
hyst_bench: hyst_sources
	sed 's|^design = .*|design = "$(HYST_BUILD)/design.json"|' signoff/tse.toml > $(HYST_BUILD)/tse_hyst.toml
	@$(SIGNOFF) run $(HYST_BUILD)/tse_hyst.toml --only design,bench -j $(HYST_CORES) --out $(HYST_BUILD)/signoff \
	  > $(HYST_BUILD)/bench.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF)|^figures' $(HYST_BUILD)/bench.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SIGNOFF PARTIAL' $(HYST_BUILD)/bench.log; then exit 1; fi

# Synthesis of the patched RTL by the base flow, for its cell count
HYST_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(name for name in json.load(open("$(HYST_BUILD)/design.json"))["files"] if "/models/" not in name))')

hyst_synth: hyst_sources
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(HYST_BUILD)/flow RTL_FILES="$(HYST_RTL)"

# Cells by unit, base against patched
hyst_cells: hyst_synth synth
	@awk 'FNR == 1 { next } FNR == NR { base[$$1] = $$3; next } \
	  { printf "%-24s %8d %8d %+6d\n", $$1, base[$$1], $$3, $$3 - base[$$1]; total += $$3 - base[$$1] } \
	  END { printf "%-24s %8s %8s %+6d\n", "total", "", "", total }' \
	  $(FLOW_BUILD)/reports/synth_units.rpt $(HYST_BUILD)/flow/reports/synth_units.rpt

# ECO of the revision on the base's routed database
# The stages below read the base's databases and netlist as files and never remake them, so they are named in the
# recipes and not as prerequisites. The base's own ECO and final stages then run in the revision's folder.
HYST_FLOW = $(HYST_BUILD)/flow
HYST_START ?= $(FLOW_BUILD)/6_eco.odb
HYST_BASE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
HYST_BASE_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
HYST_LIBERTY = $(shell echo 'source flow/settings.tcl; source flow/kit.tcl; foreach file [kit_liberty SS] { \
  foreach vt $$synth_vt { if {[string match *_[kit_vt_name $$vt]_* $$file] && ![string match *SEQ* $$file]} { puts $$file } } }' | tclsh)
HYST_DONT_USE = $(shell echo 'source flow/settings.tcl; puts $$flow_dont_use' | tclsh)

.PHONY: hyst_patch hyst_route hyst_eco hyst_final hyst_scan hyst_macros hyst_macros_broken hyst_signoff hyst_loop_slack

hyst_patch:
	@test -f $(HYST_BASE_NETLIST) && test -f $(HYST_FLOW)/1_synth.v || { echo "hyst_patch: run synth and hyst_synth first"; exit 1; }
	$(PYTHON) eco/hysteresis_patch.py --base $(HYST_BASE_NETLIST) --patched $(HYST_FLOW)/1_synth.v \
	  --liberty $(HYST_LIBERTY) --dont-use $(foreach cell,$(HYST_DONT_USE),'$(cell)') --out $(HYST_FLOW)/hysteresis_patch.tcl

# A stop on a pin without an access point (DRT-1231) writes that pin's net to a file, and the ECO runs again from the
# base's database with those nets routed from the start, at most eight times (on trial S1's base it stopped three
# times, each on another pin). Each attempt keeps its log.
HYST_ACCESS_NETS = $(HYST_FLOW)/hysteresis_access_nets.txt
HYST_ATTEMPTS ?= 8
hyst_route: hyst_patch
	@test -f $(HYST_START) || { echo "hyst_route: $(HYST_START) does not exist"; exit 1; }
	@mkdir -p $(HYST_FLOW)/logs; rm -f $(HYST_ACCESS_NETS) $(HYST_FLOW)/logs/6_hysteresis*.log
	@for attempt in $$(seq 1 $(HYST_ATTEMPTS)); do \
	  echo "hyst_route: attempt $$attempt"; \
	  FLOW_BUILD=$(HYST_FLOW) HYST_START=$(HYST_START) HYST_CHAINS=$(HYST_BASE_CHAINS) HYST_ACCESS_NETS=$(HYST_ACCESS_NETS) \
	    $(OPENROAD) -no_init -exit eco/hysteresis.tcl > $(HYST_FLOW)/logs/6_hysteresis.log 2>&1 && break; \
	  cp $(HYST_FLOW)/logs/6_hysteresis.log $(HYST_FLOW)/logs/6_hysteresis_attempt$$attempt.log; \
	  grep -q '^hysteresis: DRT-1231 on .* written to' $(HYST_FLOW)/logs/6_hysteresis.log \
	    && [ $$attempt -lt $(HYST_ATTEMPTS) ] || { tail -20 $(HYST_FLOW)/logs/6_hysteresis.log; exit 1; }; \
	  grep '^hysteresis: DRT-1231' $(HYST_FLOW)/logs/6_hysteresis.log; \
	done
	@cat $(HYST_FLOW)/reports/hysteresis.rpt

# The base's timing ECO and fill on the revision's routed database. It repairs real misses only (hold margin 0):
# the base's run of it left its hold margin, and every cell added here counts against the revision's budget. The
# clock tree is frozen, so no register clock pin is buffered here.
hyst_eco:
	@mkdir -p $(HYST_FLOW)/logs; $(call eco_attempts,$(HYST_FLOW),ECO_HOLD_MARGIN=0 ECO_CLOCK_SINKS=0)

# The GDS is removed and written again on every run: the database is marked old for make (-o), which would
# otherwise take a GDS already in the folder as up to date
hyst_final:
	FLOW_BUILD=$(HYST_FLOW) $(OPENROAD) -no_init -exit flow/final.tcl > $(HYST_FLOW)/logs/6_final.log 2>&1 \
	  || { tail -20 $(HYST_FLOW)/logs/6_final.log; exit 1; }
	rm -f $(HYST_FLOW)/6_final.gds
	$(MAKE) --no-print-directory FLOW_BUILD=$(HYST_FLOW) $(HYST_FLOW)/6_final.gds -o $(HYST_FLOW)/6_final.odb

# Scan shift through the revision's chains
HYST_NETLIST ?= $(HYST_FLOW)/6_final.v
hyst_scan:
	$(MAKE) --no-print-directory scan_shift FLOW_BUILD=$(HYST_FLOW) SCAN_NETLIST=$(HYST_NETLIST) \
	  SCAN_CHAINS=$(HYST_FLOW)/reports/scan_chains.txt

# Every macro in the base's place and orientation, and the check seen to fail on a macro shifted by 1 nm
HYST_ODB ?= $(HYST_FLOW)/6_final.odb
hyst_macros:
	@HYST_BASE_ODB=$(HYST_START) HYST_ODB=$(HYST_ODB) $(OPENROAD) -no_init -exit eco/check_macros.tcl \
	  > $(HYST_FLOW)/logs/check_macros.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HYST_FLOW)/logs/check_macros.log; exit $$status

hyst_macros_broken:
	@HYST_BASE_ODB=$(HYST_START) HYST_ODB=$(HYST_ODB) HYST_SHIFT_MACRO=1 $(OPENROAD) -no_init -exit \
	  eco/check_macros.tcl > $(HYST_FLOW)/logs/check_macros_broken.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_macros)' $(HYST_FLOW)/logs/check_macros_broken.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "FAIL hyst_macros_broken: the shifted macro passed"; exit 1; fi; \
	  echo "PASS hyst_macros_broken: the check fails on the shifted macro"

# Sign-off of the revision against the base's routed database, every check unless HYST_SIGNOFF_ONLY names some.
# A trial in another HYST_BUILD names a configuration with its paths in HYST_TOML.
HYST_TOML ?= signoff/tse_hyst.toml
HYST_SIGNOFF_ONLY ?=
HYST_SIGNOFF_OUT ?= build/signoff/tse_hyst
hyst_signoff:
	@mkdir -p $(HYST_FLOW)/logs
	@$(SIGNOFF) run $(HYST_TOML) $(if $(HYST_SIGNOFF_ONLY),--only $(HYST_SIGNOFF_ONLY)) -j $(SIGNOFF_CORES) \
	  --out $(HYST_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(HYST_FLOW)/logs/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|SIGNOFF)|^figures' $(HYST_FLOW)/logs/signoff.log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $(HYST_FLOW)/logs/signoff.log; then exit 1; fi

# Loop slack of the revision at SS through a SPEF. The base's loop_slack target would remake its database, so the
# script runs here on the named file alone.
hyst_loop_slack:
	@FLOW_BUILD=$(HYST_FLOW) FLOW_ODB=$(HYST_ODB) $(OPENROAD) -no_init -exit flow/loop_slack.tcl \
	  > $(HYST_FLOW)/logs/loop_slack.log 2>&1; status=$$?; \
	  grep -E '^(loop_|PASS|FAIL|CHECK)' $(HYST_FLOW)/logs/loop_slack.log; exit $$status

# Hand-off views of the revision, by the base's rules, from its final layout
.PHONY: hyst_views
hyst_views: $(HYST_FLOW)/6_final.odb $(HYST_FLOW)/6_final.gds $(HYST_FLOW)/6_final.v
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(HYST_FLOW) VIEWS=$(HYST_FLOW)/views

# Every own check of the base on the revision. The checks run with the revision's folder as FLOW_BUILD, and -o keeps
# make from remaking its final files by the base's rules. The loop needs positive slack here: its 150 ps margin was
# the base's, kept for this change.
HYST_KEEP = -o $(HYST_FLOW)/6_final.odb -o $(HYST_FLOW)/6_final.gds -o $(HYST_FLOW)/6_final.v
.PHONY: hyst_own_checks signoff_hyst
hyst_own_checks:
	@status=0; \
	for target in hyst_views hyst_macros hyst_macros_broken; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	for target in check_handoff_sdc check_demo_handoff_sdc scan_shift reset_x check_vt check_m7 check_lef_m7 check_clock \
	    check_floorplan check_spares; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target FLOW_BUILD=$(HYST_FLOW) FLOW_ODB=$(HYST_ODB) VIEWS_SOURCE=$(HYST_FLOW) \
	    SCAN_NETLIST=$(HYST_NETLIST) RESET_NETLIST=$(HYST_NETLIST) $(HYST_KEEP) || { echo "own check $$target failed"; status=1; }; \
	done; \
	echo "== hyst_loop_slack"; \
	$(MAKE) --no-print-directory hyst_loop_slack LOOP_MIN_SLACK=0 || { echo "own check hyst_loop_slack failed"; status=1; }; \
	for target in sustained_long sustained_long_planted; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target BENCH_DESIGN=$(HYST_BUILD)/design.json BENCH_LONG=$(HYST_BUILD)/bench_long \
	    || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# The revision from the base's routed database: patched sources and their synthesis, the ECO and the base's timing
# ECO, fill and GDS, then the sign-off command and every own check
signoff_hyst:
	@$(MAKE) --no-print-directory hyst_synth && $(MAKE) --no-print-directory hyst_route && \
	  $(MAKE) --no-print-directory hyst_eco && $(MAKE) --no-print-directory hyst_final && \
	  $(MAKE) --no-print-directory hyst_views || exit 1; \
	status=0; \
	$(MAKE) --no-print-directory hyst_signoff || status=1; \
	$(MAKE) --no-print-directory hyst_own_checks || status=1; \
	echo "== trace_comparison"; $(MAKE) --no-print-directory trace_comparison || status=1; \
	exit $$status

# The trace comparison of both revisions from the sign-off command's runs of test=trace (eco/trace_comparison.py),
# written to runs/ with the run's name and commit. The base's run folder must hold a whole run of the command.
RUN_NAME ?= $(notdir $(CURDIR))
TRACE_BASE_RUN ?= $(SIGNOFF_OUT)
.PHONY: trace_comparison
trace_comparison:
	@$(PYTHON) eco/trace_comparison.py --base $(TRACE_BASE_RUN) --hyst $(HYST_SIGNOFF_OUT) --run $(RUN_NAME) \
	  --commit $$(git rev-parse --short HEAD) --out runs/trace_comparison.rst
