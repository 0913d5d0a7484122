# Content digests of each stage's output, for the base and for the hysteresis revision (flow/digest.py)
# A database is digested as the DEF that OpenROAD writes of it; netlists, the patch script and GDS as they are.
# The targets read the stages' files and never remake them: a missing file fails the target.
DIGEST_BASE = synth=$(FLOW_BUILD)/1_synth.v floorplan=$(FLOW_BUILD)/2_floorplan.odb pdn=$(FLOW_BUILD)/3_pdn.odb \
  place=$(FLOW_BUILD)/4_place.odb scan=$(FLOW_BUILD)/5_scan.odb cts_tree=$(FLOW_BUILD)/5_cts_tree.odb \
  cts=$(FLOW_BUILD)/5_cts.odb groute=$(FLOW_BUILD)/6_groute.odb route=$(FLOW_BUILD)/6_route.odb \
  eco=$(FLOW_BUILD)/6_eco.odb final=$(FLOW_BUILD)/6_final.odb final_netlist=$(FLOW_BUILD)/6_final.v \
  gds=$(FLOW_BUILD)/6_final.gds
DIGEST_HYST = hyst_synth=$(HYST_FLOW)/1_synth.v hyst_patch=$(HYST_FLOW)/hysteresis_patch.tcl \
  hyst_route=$(HYST_FLOW)/6_route.odb hyst_eco=$(HYST_FLOW)/6_eco.odb hyst_final=$(HYST_FLOW)/6_final.odb \
  hyst_final_netlist=$(HYST_FLOW)/6_final.v hyst_gds=$(HYST_FLOW)/6_final.gds
DIGEST_JOBS ?= 4
# Another checkout whose build is compared with this one's
DIGESTS_OTHER ?=

.PHONY: digests hyst_digests digests_compare
digests:
	@$(PYTHON) flow/digest.py write --jobs $(DIGEST_JOBS) --stages $(DIGEST_BASE) --out $(FLOW_BUILD)/digests.txt

hyst_digests:
	@$(PYTHON) flow/digest.py write --jobs $(DIGEST_JOBS) --stages $(DIGEST_HYST) --out $(HYST_FLOW)/digests.txt

# Both revisions' digest files against those of the other checkout
digests_compare:
	@test -n "$(DIGESTS_OTHER)" || { echo "digests_compare: name the other checkout in DIGESTS_OTHER"; exit 1; }
	@status=0; \
	for file in $(FLOW_BUILD)/digests.txt $(HYST_FLOW)/digests.txt; do \
	  echo "== $$file"; \
	  $(PYTHON) flow/digest.py compare $$file $(DIGESTS_OTHER)/$$file || status=1; \
	done; exit $$status
