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

$(eval $(call eco_stage_rules,$(ECO_FROZEN),$(ECO_BUILD),$(SDC_rsm_slice_eco),$(ECO_DIR)/patched,))
# The tag clear's cells are all named behind eco2_, so that its frozen check excepts them by one pattern, and
# the old cones stay in place unloaded, so that no frozen cell is removed. Its 148 new flops sit together by
# the coverage banks, and hung on the frozen leaves they broke the 60 ps clock slew of sign-off (101.6 ps), so
# they get leaves of their own, 16 flops to a leaf. Repair keeps 25 ps of setup in hand, because sign-off reads
# the length-check slice 7.5 ps below this stage's own figure (19.6 against 27.1 ps).
ECO2_VARIABLES = ECO_PREFIX=eco2_ ECO_KEEP_OLD_CONES=1 ECO_SETUP_MARGIN_PS=25 ECO_LEAF_SINKS=16
$(eval $(call eco_stage_rules,$(ECO_BUILD),$(ECO2_BUILD),$(SDC_rsm_slice_eco2),$(ECO2_DIR)/patched,$(ECO2_VARIABLES)))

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
	$(call layout_script,rsm_slice,$(ECO_RETRY)/flow/eco.tcl,eco,FROZEN_DIR=$(ECO_FROZEN) SDC_FILE=$(SDC_rsm_slice_eco),$(ECO_RETRY)/out)
	grep "^route_retry .*DRT-1231" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: the fallback did not run" >&2; exit 1; }
	grep "^nets_rerouted_on_retry [0-9]" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: no nets taken away on retry" >&2; exit 1; }
	grep -x "route_violations 0" $(ECO_RETRY)/out/eco.rpt || { echo "ECO RETRY PROBE FAILED: violations after the fallback" >&2; exit 1; }
	grep "^setup_wns_ps\|^hold_wns_ps\|^coverage_.* after" $(ECO_RETRY)/out/eco.rpt | tail -8
	echo "ECO RETRY PROBE PASSED"

eco-retry-probe-fails:
	$(call expect_failure,eco-retry-probe ECO_RETRY_SED=/dev/null,ECO RETRY PROBE FAILED,$(BUILD)/eco_retry.out)
