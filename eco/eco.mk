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
