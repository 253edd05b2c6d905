# ECO STAGE
# The length check is built into the routed database of the signed-off slice. The checker first lists the
# points whose function the patch changes, between the frozen and the patched netlist.
ECO_FROZEN ?= $(BUILD)/rsm_slice
ECO_BUILD = $(BUILD)/rsm_slice_eco

$(ECO_BUILD)/eco_points.sum: $(ECO_FROZEN)/synth.v $(ECO_BUILD)/synth.v FORCE
	$(call stamp,$(ECO_FROZEN)/synth.v $(ECO_BUILD)/synth.v tools/eco_points.py tools/flow.mk,$(TOOL_VERSIONS))

$(ECO_BUILD)/eco_points.txt: $(ECO_BUILD)/eco_points.sum
	$(call eco_points,$(ECO_FROZEN)/synth.v,$(ECO_BUILD)/synth.v,$@)

$(ECO_BUILD)/final.sum: $(ECO_FROZEN)/$(DB_finish).odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_points.txt $(ECO_DIR)/patched FORCE
	$(call stamp,$(ECO_FROZEN)/$(DB_finish).odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_points.txt $(SDC_rsm_slice_eco) \
	  flow/eco.tcl flow/eco_cones.py flow/settings.tcl flow/measures.tcl flow/merge_gds.py,$(TOOL_VERSIONS) THREADS=$(THREADS))

$(ECO_BUILD)/final.odb $(addprefix $(ECO_BUILD)/,final.def rsm_slice.v rsm_slice.spef rsm_slice.gds eco.rpt eco_removed.txt) &: \
  $(ECO_BUILD)/final.sum
	$(call layout_script,rsm_slice,flow/eco.tcl,eco,FROZEN_DIR=$(ECO_FROZEN) SDC_FILE=$(SDC_rsm_slice_eco),$(ECO_BUILD))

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
