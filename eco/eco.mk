# ECO STAGE
# Each ECO is built into the routed database of the slice before it: the length check into the signed-off
# slice, the tag clear into the length-check slice. The checker first lists the points whose function the
# patch changes, between the two netlists.
ECO_FROZEN ?= $(BUILD)/rsm_slice
ECO_BUILD = $(BUILD)/rsm_slice_eco
ECO2_BUILD = $(BUILD)/rsm_slice_eco2

# $(call eco_stage_rules,FROZEN_FOLDER,BUILD_FOLDER,SDC,PATCHED,VARIABLES)
define eco_stage_rules
$(2)/eco_points.sum: $(1)/synth.v $(2)/synth.v FORCE
	$$(call stamp,$(1)/synth.v $(2)/synth.v tools/eco_points.py tools/flow.mk,$$(TOOL_VERSIONS))

$(2)/eco_points.txt: $(2)/eco_points.sum
	$$(call eco_points,$(1)/synth.v,$(2)/synth.v,$$@)

$(2)/final.sum: $(1)/$(DB_finish).odb $(2)/synth.v $(2)/eco_points.txt $(4) FORCE
	$$(call stamp,$(1)/$(DB_finish).odb $(2)/synth.v $(2)/eco_points.txt $(3) \
	  flow/eco.tcl flow/eco_cones.py flow/settings.tcl flow/measures.tcl flow/merge_gds.py,$$(TOOL_VERSIONS) THREADS=$$(THREADS) $(5))

$(2)/final.odb $(addprefix $(2)/,final.def rsm_slice.v rsm_slice.spef rsm_slice.gds eco.rpt eco_removed.txt) &: \
  $(2)/final.sum
	$$(call layout_script,rsm_slice,flow/eco.tcl,eco,FROZEN_DIR=$(1) SDC_FILE=$(3) $(5),$(2))
endef

# Every cell that the length check adds is named behind eco_, and the old cones stay in place unloaded, so that
# its frozen check excepts one pattern and no frozen cell is removed.
ECO_VARIABLES = ECO_PREFIX=eco_ ECO_KEEP_OLD_CONES=1
$(eval $(call eco_stage_rules,$(ECO_FROZEN),$(ECO_BUILD),$(SDC_rsm_slice_eco),$(ECO_DIR)/patched,$(ECO_VARIABLES)))
# The tag clear's cells are all named behind eco2_, so that its frozen check excepts them by one pattern, and
# the old cones stay in place unloaded, so that no frozen cell is removed. Its 148 new flops sit together by
# the coverage banks, and hung on the frozen leaves they broke the 60 ps clock slew of sign-off (101.6 ps), so
# they get leaves of their own, 16 flops to a leaf. Repair keeps 25 ps of setup in hand, because sign-off reads
# the length-check slice 7.5 ps below this stage's own figure (19.6 against 27.1 ps).
ECO2_VARIABLES = ECO_PREFIX=eco2_ ECO_BASE_PREFIXES=eco_ ECO_KEEP_OLD_CONES=1 ECO_SETUP_MARGIN_PS=25 ECO_LEAF_SINKS=16
$(eval $(call eco_stage_rules,$(ECO_BUILD),$(ECO2_BUILD),$(SDC_rsm_slice_eco2),$(ECO2_DIR)/patched,$(ECO2_VARIABLES)))

# METAL-ONLY ECO
# The slot turn is wired into the tag-clear slice's spare cells. The patch's nets are found by function in the
# tag-clear slice's routed netlist, and the patched netlist is held to the patched design's by simulation,
# before the stage runs.
ECO3_BUILD = $(BUILD)/rsm_slice_eco3
ECO3_VARIABLES = ECO_PREFIX=eco3_ ECO_BASE_PREFIXES="eco_ eco2_" ECO_METAL_PATCH=$(ECO3_BUILD)/metal_patch.txt
# Slot 0's sent flag takes its set term from the bank arbiter without the request, so the patch takes its
# input by name.
ECO3_NETS = 'sent_d_0=u_retire.g_slot[0].sent_q$$_SDFFE_PP0P_/D' 'sent_n_0=u_retire.g_slot[0].sent_q$$_SDFFE_PP0P_/QN'
# The issue bubble reads slot 0's request before the turn (the slot turn keeps the bubble's logic), and
# synthesis feeds it from the request's inverse net, so that load keeps the old net. Random simulation cannot
# tell it apart, because the case needs a waited read, the turn and an open issue at once; the equivalence
# checks of sign-off can.
ECO3_KEEPS = eco2__27217_/A2 eco2__27217_/A3

$(ECO3_BUILD)/metal_patch.sum: $(ECO2_BUILD)/rsm_slice.v $(BUILD)/rsm_slice_probe3/synth.v $(ECO3_BUILD)/synth.v FORCE
	$(call stamp,$(ECO2_BUILD)/rsm_slice.v $(BUILD)/rsm_slice_probe3/synth.v $(ECO3_BUILD)/synth.v eco/turn3.v flow/eco_metal.py,$(CELL_LIBS) $(ECO3_NETS) $(ECO3_KEEPS))

$(ECO3_BUILD)/metal_patch.txt: $(ECO3_BUILD)/metal_patch.sum
	mkdir -p $(ECO3_BUILD)/logs
	$(PYTHON_EXE) flow/eco_metal.py --routed $(ECO2_BUILD)/rsm_slice.v --probe $(BUILD)/rsm_slice_probe3/synth.v \
	  --patched $(ECO3_BUILD)/synth.v --patch eco/turn3.v $(addprefix --lib ,$(CELL_LIBS)) --const scan_en=0 \
	  $(addprefix --net ,$(ECO3_NETS)) $(addprefix --keep ,$(ECO3_KEEPS)) --out $@ \
	  > $(ECO3_BUILD)/logs/metal_patch.log 2>&1 || { tail -20 $(ECO3_BUILD)/logs/metal_patch.log; rm -f $@; exit 1; }
	tail -1 $(ECO3_BUILD)/logs/metal_patch.log

$(ECO3_BUILD)/final.sum: $(ECO2_BUILD)/final.odb $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/metal_patch.txt FORCE
	$(call stamp,$(ECO2_BUILD)/final.odb $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/metal_patch.txt $(SDC_rsm_slice_eco3) \
	  flow/eco.tcl flow/settings.tcl flow/measures.tcl flow/merge_gds.py,$(TOOL_VERSIONS) THREADS=$(THREADS) $(ECO3_VARIABLES))

$(ECO3_BUILD)/final.odb $(addprefix $(ECO3_BUILD)/,final.def rsm_slice.v rsm_slice.spef rsm_slice.gds eco.rpt eco_removed.txt) &: \
  $(ECO3_BUILD)/final.sum
	$(call layout_script,rsm_slice,flow/eco.tcl,eco,FROZEN_DIR=$(ECO2_BUILD) SDC_FILE=$(SDC_rsm_slice_eco3) $(ECO3_VARIABLES),$(ECO3_BUILD))

# FALLBACK PROBE
# The ECO stage has a fallback for a router stop on a pin without access (DRT-1231), which the real ECO has
# never needed. The probe runs the stage from a copy of the layout scripts in which the first detailed route
# stops so, and holds that the fallback ran and routed without violations. ECO_RETRY_SED=/dev/null (the
# unforced copy) is its bad case: the fallback then does not run, and the probe must fail.
ECO_RETRY = $(BUILD)/eco_retry
ECO_RETRY_SED ?= tests/cases/eco_retry/force_retry.sed

.PHONY: eco-retry-probe eco-retry-probe-fails
eco-retry-probe: $(ECO_FROZEN)/$(DB_finish).odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_points.txt $(ECO_DIR)/patched
	rm -rf $(ECO_RETRY)
	mkdir -p $(ECO_RETRY)/out
	cp -r flow $(ECO_RETRY)/flow
	sed -i -f $(ECO_RETRY_SED) $(ECO_RETRY)/flow/eco.tcl
	cp $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_points.txt $(ECO_RETRY)/out/
	$(call layout_script,rsm_slice,$(ECO_RETRY)/flow/eco.tcl,eco,FROZEN_DIR=$(ECO_FROZEN) SDC_FILE=$(SDC_rsm_slice_eco) $(ECO_VARIABLES),$(ECO_RETRY)/out)
	grep "^route_retry .*DRT-1231" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: the fallback did not run" >&2; exit 1; }
	grep "^nets_rerouted_on_retry [0-9]" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: no nets taken away on retry" >&2; exit 1; }
	grep -x "route_violations 0" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: violations after the fallback" >&2; exit 1; }
	grep "^setup_wns_ps\|^hold_wns_ps\|^coverage_.* after" $(ECO_RETRY)/out/eco.rpt | tail -8
	echo "ECO RETRY PROBE PASSED"

eco-retry-probe-fails:
	$(call expect_failure,eco-retry-probe ECO_RETRY_SED=/dev/null,ECO RETRY PROBE FAILED,$(BUILD)/eco_retry.out)
