SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = ci
.DELETE_ON_ERROR:

BUILD ?= build
LEVEL ?= rsm_slice
LEVELS = rsm_slice rsm_top
SIGNED_LEVELS = $(LEVELS) rsm_slice_eco rsm_top_eco rsm_slice_eco2 rsm_top_eco2 rsm_slice_eco3 rsm_top_eco3
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
PROBE3_DIR = $(BUILD)/probe3
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python

include tools/flow.mk

json = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
json_value = $(shell python3 -c "import json; print(json.load(open('$(1)'))$(2))")

# DESIGN
DESIGN_rsm_slice = designs/rsm_slice.json
DESIGN_rsm_top = design.json
RTL_rsm_slice := $(call json,$(DESIGN_rsm_slice),['files'])
RTL_rsm_top := $(call json,$(DESIGN_rsm_top),['files'])
BLACKBOXES_rsm_slice =
BLACKBOXES_rsm_top = rsm_slice
CLOCKS_rsm_slice = clk
CLOCKS_rsm_top = clk axi_clk

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when a sum changes, so an edit that leaves
# every input as it was reruns nothing.
# $(call stamp,FILES,TEXT)
# Each call writes its own temporary file, because make signoff runs lanes that stamp the same inputs at once.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $@ changed"; fi
endef

FORCE:

# SYNTHESIS
.PHONY: synth
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# $(call synth_rules,LEVEL)
define synth_rules
$(BUILD)/$(1)/synth.sum: $(PATCHED_$(1)) FORCE
	$$(call stamp,$(RTL_$(1)) $(or $(SDC_$(1)),constraints/$(1).func.sdc) $(SYNTH_SCRIPT) tools/flow.mk,$$(TOOL_VERSIONS) $(CELL_LIBS) $(MACRO_LIBS_$(1)) $(DONT_USE) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$$(call synthesize,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# LAYOUT
# Each stage reads the database of the one before it in the same build folder.
STAGES = floorplan scan_replace power_grid global_place scan_stitch place cts route finish
DB_floorplan = 1_floorplan
DB_scan_replace = 2_scan_replace
DB_power_grid = 3_power_grid
DB_global_place = 4_global_place
DB_scan_stitch = 5_scan_stitch
DB_place = 6_place
DB_cts = 7_cts
DB_route = 8_route
DB_finish = final
INPUT_floorplan = synth.v
INPUT_scan_replace = $(DB_floorplan).odb
INPUT_power_grid = $(DB_scan_replace).odb
INPUT_global_place = $(DB_power_grid).odb
INPUT_scan_stitch = $(DB_global_place).odb
INPUT_place = $(DB_scan_stitch).odb
INPUT_cts = $(DB_place).odb
INPUT_route = $(DB_cts).odb
INPUT_finish = $(DB_route).odb

# What a stage writes besides its database
OUTPUTS_finish = $(DB_finish).def $(1).gds $(1).v $(1).spef

# The top places the hardened slice from the views that the slice's own layout writes, and merges its GDS.
SLICE_VIEWS = $(BUILD)/rsm_slice/rsm_slice.lef $(BUILD)/rsm_slice/rsm_slice.slow.lib $(BUILD)/rsm_slice/rsm_slice.fast.lib
VIEWS_rsm_slice =
VIEWS_rsm_top = $(SLICE_VIEWS)
EXTRA_rsm_slice_finish = flow/merge_gds.py
EXTRA_rsm_top_finish = flow/merge_gds.py $(BUILD)/rsm_slice/rsm_slice.gds

# $(call stage_rules,LEVEL,STAGE)
define stage_rules
$(BUILD)/$(1)/$(DB_$(2)).sum: $(BUILD)/$(1)/$(INPUT_$(2)) $(VIEWS_$(1)) $(EXTRA_$(1)_$(2)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(INPUT_$(2)) flow/$(2).tcl flow/settings.tcl $(wildcard flow/measures.tcl) \
	  constraints/$(1).func.sdc $(VIEWS_$(1)) $(EXTRA_$(1)_$(2)),$$(TOOL_VERSIONS) THREADS=$$(THREADS))

$(BUILD)/$(1)/$(DB_$(2)).odb $(addprefix $(BUILD)/$(1)/,$(call OUTPUTS_$(2),$(1))) &: $(BUILD)/$(1)/$(DB_$(2)).sum
	$$(call layout_stage,$(1),$(2))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

.PHONY: $(STAGES)
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$$(LEVEL)/$(DB_$(stage)).odb))

# TIMING AND ABSTRACT VIEWS
# Each corner's view is written in a session of its own, from the finished level. The top is handed over as
# one hard macro, so it gets views too, on the slice views of its own build.
VIEW_STAGE ?= $(DB_finish)
VIEW_CORNERS = slow fast typical
SLICE_TYPICAL = $(BUILD)/rsm_slice/rsm_slice.typical.lib

# $(call view_rules,LEVEL,FOLDER,SDC,VARIABLES,INPUTS)
define view_rules
$(2)/views.sum: $(2)/$(VIEW_STAGE).odb $(5) FORCE
	$$(call stamp,$(2)/$(VIEW_STAGE).odb flow/views.tcl flow/settings.tcl $(3) $(5),$$(TOOL_VERSIONS))

$(2)/$(1).slow.lib $(2)/$(1).lef &: $(2)/views.sum
	$$(call layout_script,$(1),flow/views.tcl,views_slow,CORNER=slow VIEW_STAGE=$(VIEW_STAGE) SDC_FILE=$(3) $(4),$(2))

$(2)/$(1).fast.lib: $(2)/views.sum
	$$(call layout_script,$(1),flow/views.tcl,views_fast,CORNER=fast VIEW_STAGE=$(VIEW_STAGE) SDC_FILE=$(3) $(4),$(2))

$(2)/$(1).typical.lib: $(2)/views.sum
	$$(call layout_script,$(1),flow/views.tcl,views_typical,CORNER=typical VIEW_STAGE=$(VIEW_STAGE) SDC_FILE=$(3) $(4),$(2))
endef

$(eval $(call view_rules,rsm_slice,$(BUILD)/rsm_slice,constraints/rsm_slice.func.sdc,,))
$(eval $(call view_rules,rsm_top,$(BUILD)/rsm_top,constraints/rsm_top.func.sdc,,$(SLICE_VIEWS) $(SLICE_TYPICAL)))

.PHONY: slice-views
slice-views: $(SLICE_VIEWS) $(SLICE_TYPICAL)

# HAND-OFF VIEWS
# What chip integration takes from each level: GDS, routed netlist, SPEF, the constraints of both modes, the
# abstract and a timing view at each corner. The slice adds its budgets, the top the flat timing reports, and
# the ECO slice its routed database.
VIEW_FILES = $(1).gds $(1).v $(1).spef $(1).lef $(1).slow.lib $(1).typical.lib $(1).fast.lib
HANDOFF_rsm_slice = $(addprefix $(BUILD)/rsm_slice/,$(call VIEW_FILES,rsm_slice)) $(BUILD)/rsm_top/budgets.rpt \
  constraints/rsm_slice.func.sdc constraints/rsm_slice.shift.sdc
HANDOFF_rsm_top = $(addprefix $(BUILD)/rsm_top/,$(call VIEW_FILES,rsm_top) flat_timing_func.rpt flat_timing_shift.rpt \
  flat_timing_func_paths.rpt flat_timing_shift_paths.rpt) constraints/rsm_top.func.sdc constraints/rsm_top.shift.sdc
HANDOFF_rsm_slice_eco = $(addprefix $(BUILD)/rsm_slice_eco/,$(call VIEW_FILES,rsm_slice) final.odb final.def eco.rpt) \
  $(ECO_SRC)/constraints/rsm_slice.func.sdc $(ECO_SRC)/constraints/rsm_slice.shift.sdc
HANDOFF_rsm_top_eco = $(addprefix $(BUILD)/rsm_top_eco/,$(call VIEW_FILES,rsm_top) flat_timing_func.rpt flat_timing_shift.rpt \
  flat_timing_func_paths.rpt flat_timing_shift_paths.rpt) constraints/rsm_top.func.sdc constraints/rsm_top.shift.sdc
HANDOFF_rsm_slice_eco2 = $(addprefix $(BUILD)/rsm_slice_eco2/,$(call VIEW_FILES,rsm_slice) final.odb final.def eco.rpt) \
  $(ECO2_SRC)/constraints/rsm_slice.func.sdc $(ECO2_SRC)/constraints/rsm_slice.shift.sdc
HANDOFF_rsm_top_eco2 = $(addprefix $(BUILD)/rsm_top_eco2/,$(call VIEW_FILES,rsm_top) flat_timing_func.rpt flat_timing_shift.rpt \
  flat_timing_func_paths.rpt flat_timing_shift_paths.rpt) constraints/rsm_top.func.sdc constraints/rsm_top.shift.sdc
HANDOFF_rsm_slice_eco3 = $(addprefix $(BUILD)/rsm_slice_eco3/,$(call VIEW_FILES,rsm_slice) final.odb final.def eco.rpt \
  metal_patch.txt) $(ECO3_SRC)/constraints/rsm_slice.func.sdc $(ECO3_SRC)/constraints/rsm_slice.shift.sdc
HANDOFF_rsm_top_eco3 = $(addprefix $(BUILD)/rsm_top_eco3/,$(call VIEW_FILES,rsm_top) flat_timing_func.rpt flat_timing_shift.rpt \
  flat_timing_func_paths.rpt flat_timing_shift_paths.rpt) constraints/rsm_top.func.sdc constraints/rsm_top.shift.sdc

VIEW_LEVELS ?= $(SIGNED_LEVELS)

.PHONY: views frozen-views
views: $(foreach level,$(VIEW_LEVELS),$(HANDOFF_$(level)))
	$(foreach level,$(VIEW_LEVELS),mkdir -p $(BUILD)/views/$(level) && cp $(HANDOFF_$(level)) $(BUILD)/views/$(level)/ &&) true
	ls -l $(addprefix $(BUILD)/views/,$(VIEW_LEVELS))

frozen-views:
	$(MAKE) --no-print-directory views VIEW_LEVELS="$(LEVELS)"

$(BUILD)/rsm_top/flat_timing_func.rpt $(BUILD)/rsm_top/flat_timing_shift.rpt $(BUILD)/rsm_top/flat_timing_func_paths.rpt \
  $(BUILD)/rsm_top/flat_timing_shift_paths.rpt &:
	$(MAKE) --no-print-directory flat-timing

$(BUILD)/rsm_top_eco/flat_timing_func.rpt $(BUILD)/rsm_top_eco/flat_timing_shift.rpt $(BUILD)/rsm_top_eco/flat_timing_func_paths.rpt \
  $(BUILD)/rsm_top_eco/flat_timing_shift_paths.rpt &:
	$(MAKE) --no-print-directory flat-timing-eco

$(BUILD)/rsm_top_eco2/flat_timing_func.rpt $(BUILD)/rsm_top_eco2/flat_timing_shift.rpt $(BUILD)/rsm_top_eco2/flat_timing_func_paths.rpt \
  $(BUILD)/rsm_top_eco2/flat_timing_shift_paths.rpt &:
	$(MAKE) --no-print-directory flat-timing-eco2

$(BUILD)/rsm_top_eco3/flat_timing_func.rpt $(BUILD)/rsm_top_eco3/flat_timing_shift.rpt $(BUILD)/rsm_top_eco3/flat_timing_func_paths.rpt \
  $(BUILD)/rsm_top_eco3/flat_timing_shift_paths.rpt &:
	$(MAKE) --no-print-directory flat-timing-eco3

$(BUILD)/rsm_top/budgets.rpt:
	$(MAKE) --no-print-directory check-budgets

# PICTURE
.PHONY: picture
picture: $(BUILD)/$(LEVEL)/$(DB_finish).def
	mkdir -p $(BUILD)/$(LEVEL)/logs
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/$(LEVEL) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(DB_finish) PICTURE_SPARES=1 \
	  openroad -exit -threads $(THREADS) flow/picture.tcl > $(BUILD)/$(LEVEL)/logs/picture.log 2>&1

# A placed stage as DEF for sign-off's early run, and as a netlist without scan outputs for equivalence.
$(BUILD)/%.def $(BUILD)/%.eq.v: $(BUILD)/%.odb scripts/export_stage.tcl
	$(call layout_script,$(firstword $(subst /, ,$*)),scripts/export_stage.tcl,export_$(notdir $*),\
	  STAGE_DB=$(BUILD)/$*.odb STAGE_DEF=$(BUILD)/$*.def STAGE_NETLIST=$(BUILD)/$*.eq.v)

# Placement check, held to every global placement
CHECK_PLACE_DB ?= $(BUILD)/$(LEVEL)/$(DB_global_place).odb
CHECK_PLACE_LOG ?= check_placement
.PHONY: check-place check-place-fails
check-place: $(CHECK_PLACE_DB)
	$(call layout_script,$(LEVEL),scripts/check_placement.tcl,$(CHECK_PLACE_LOG),STAGE_DB=$< $(if $(CHECK_SDC),SDC_FILE=$(CHECK_SDC)))

# Bad inputs: a constraint on a port that does not exist, the ack outputs without their delays, a register
# file moved onto a coverage bank and past the core, a scan flop cut from its supply, and one cut from its clock.
PLACE_BAD = $(CHECK_DIR)/bad/place
PLACE_BAD_LOGS = $(BUILD)/rsm_slice/logs
check-place-fails: $(BUILD)/rsm_slice/$(DB_global_place).odb
	$(call layout_script,rsm_slice,tests/cases/check_placement/bad_inputs.tcl,bad_inputs,\
	  STAGE_DB=$< SDC_FILE=constraints/rsm_slice.func.sdc BAD_DIR=$(PLACE_BAD))
	$(call expect_failure,check-place LEVEL=rsm_slice \
	  CHECK_SDC=$(PLACE_BAD)/unmatched.sdc CHECK_PLACE_LOG=bad_unmatched,PLACEMENT CHECK FAILED,$(PLACE_BAD)/unmatched.out)
	grep "FAIL constraints" $(PLACE_BAD_LOGS)/bad_unmatched.log
	$(call expect_failure,check-place LEVEL=rsm_slice \
	  CHECK_SDC=$(PLACE_BAD)/unconstrained.sdc CHECK_PLACE_LOG=bad_unconstrained,PLACEMENT CHECK FAILED,$(PLACE_BAD)/unconstrained.out)
	grep -m 3 "FAIL unconstrained endpoint" $(PLACE_BAD_LOGS)/bad_unconstrained.log
	$(call expect_failure,check-place LEVEL=rsm_slice \
	  CHECK_PLACE_DB=$(PLACE_BAD)/macro.odb CHECK_PLACE_LOG=bad_macro,PLACEMENT CHECK FAILED,$(PLACE_BAD)/macro.out)
	grep "FAIL macro .* overlaps\|FAIL macro .* outside the core" $(PLACE_BAD_LOGS)/bad_macro.log
	$(call expect_failure,check-place LEVEL=rsm_slice \
	  CHECK_PLACE_DB=$(PLACE_BAD)/supply.odb CHECK_PLACE_LOG=bad_supply,PLACEMENT CHECK FAILED,$(PLACE_BAD)/supply.out)
	grep "FAIL supply pin" $(PLACE_BAD_LOGS)/bad_supply.log
	$(call expect_failure,check-place LEVEL=rsm_slice \
	  CHECK_PLACE_DB=$(PLACE_BAD)/unclocked.odb CHECK_PLACE_LOG=bad_unclocked,PLACEMENT CHECK FAILED,$(PLACE_BAD)/unclocked.out)
	grep "FAIL timing setup: .* unclocked register pins" $(PLACE_BAD_LOGS)/bad_unclocked.log

CHECK_STAGE ?= place
CHECK_FLOORPLAN_DB ?= $(BUILD)/$(LEVEL)/$(DB_$(CHECK_STAGE)).odb
CHECK_FLOORPLAN_LOG ?= check_floorplan
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(CHECK_FLOORPLAN_DB)
	$(call layout_script,$(LEVEL),scripts/check_floorplan.tcl,$(CHECK_FLOORPLAN_LOG),STAGE_DB=$< STAGE=$(CHECK_STAGE))

# Bad slice: the bitmap unmirrored, ack_valid moved to the east end, one flop cut out of its chain, and an
# unused spare gate reading a functional net. Then the placed slice given as a stitched one, which must not
# hold spares yet.
FLOORPLAN_BAD = $(CHECK_DIR)/bad/floorplan
check-floorplan-fails: $(BUILD)/rsm_slice/$(DB_place).odb
	mkdir -p $(FLOORPLAN_BAD)
	$(call layout_script,rsm_slice,tests/cases/check_floorplan/bad_slice.tcl,bad_slice,STAGE_DB=$< BAD_DB=$(FLOORPLAN_BAD)/slice.odb)
	$(call expect_failure,check-floorplan LEVEL=rsm_slice \
	  CHECK_FLOORPLAN_DB=$(FLOORPLAN_BAD)/slice.odb CHECK_FLOORPLAN_LOG=bad_floorplan,FLOORPLAN CHECK FAILED,$(FLOORPLAN_BAD)/slice.out)
	grep "FAIL macros: bitmap" $(PLACE_BAD_LOGS)/bad_floorplan.log
	grep "FAIL pins: ack_data starts west" $(PLACE_BAD_LOGS)/bad_floorplan.log
	grep "FAIL chains: chain" $(PLACE_BAD_LOGS)/bad_floorplan.log
	grep "FAIL spares: unused spare" $(PLACE_BAD_LOGS)/bad_floorplan.log
	$(call expect_failure,check-floorplan LEVEL=rsm_slice CHECK_STAGE=scan_stitch \
	  CHECK_FLOORPLAN_DB=$< CHECK_FLOORPLAN_LOG=bad_floorplan_stage,FLOORPLAN CHECK FAILED,$(FLOORPLAN_BAD)/stage.out)
	grep "FAIL spares: .* before the placement stage" $(PLACE_BAD_LOGS)/bad_floorplan_stage.log

# EQUIVALENCE
# The last placed netlist against the RTL, in functional mode.
EQ_STAGE ?= place

.PHONY: equivalence
equivalence: $(BUILD)/$(LEVEL)/$(DB_$(EQ_STAGE)).eq.v $(BUILD)/$(LEVEL)/synth.v
	$(call eq_reference,$(LEVEL))
	$(call eq_job,$(LEVEL),$(CLOCKS_$(LEVEL)),$<)
	$(call eq_run,$(LEVEL))

# SIMULATION
BENCH_TOP := $(call json_value,$(DESIGN_rsm_top),['bench']['top'])
BENCH_FILES := $(call json,$(DESIGN_rsm_top),['bench']['files'])
BENCH_INC := $(call json,$(DESIGN_rsm_top),['bench']['inc'])
MACRO_MODELS = $(wildcard macros/*.sv)
PERIOD_NS = 0.96

# ECO=1 runs the bench of the length-check copy, ECO=2 that of the second ECO's copy, ECO=3 that of the third.
ECO ?= 0
ifeq ($(ECO),1)
SIM_DIR = $(BUILD)/sim_eco
SIM_DESIGN = $(BUILD)/eco/design.json
SIM_PREFIX = $(BUILD)/eco/src/
SIM_PATCHED = $(BUILD)/eco/patched
else ifeq ($(ECO),2)
SIM_DIR = $(BUILD)/sim_eco2
SIM_DESIGN = $(BUILD)/eco2/design.json
SIM_PREFIX = $(BUILD)/eco2/src/
SIM_PATCHED = $(BUILD)/eco2/patched
else ifeq ($(ECO),3)
SIM_DIR = $(BUILD)/sim_eco3
SIM_DESIGN = $(BUILD)/eco3/design.json
SIM_PREFIX = $(BUILD)/eco3/src/
SIM_PATCHED = $(BUILD)/eco3/patched
else
SIM_DIR = $(BUILD)/sim
SIM_DESIGN = $(DESIGN_rsm_top)
SIM_PREFIX =
SIM_PATCHED =
endif

.PHONY: sim sim-verilator sim-four-state
sim: sim-verilator sim-four-state

$(SIM_DIR)/files.f: $(SIM_PATCHED) FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(addprefix +incdir+,$(BENCH_INC)) $(filter-out %.svh,$(SIM_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/runs.txt: $(SIM_DESIGN) $(SIM_PATCHED)
	mkdir -p $(SIM_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['bench']['plusargs']))" > $@

SIM_SOURCES = $(addprefix $(SIM_PREFIX),$(MACRO_MODELS) tb/cells/ICGx2_ASAP7_75t_R.sv $(RTL_rsm_top) $(BENCH_FILES) \
  $(wildcard $(addsuffix /*.svh,$(BENCH_INC))))

$(SIM_DIR)/sources.sum: $(SIM_PATCHED) FORCE
	$(call stamp,$(SIM_SOURCES),$(shell verilator --version))

# The generated C++ is split into small files and functions, so that its compile uses every thread.
# $(call verilate,FILE_LIST,FOLDER)
define verilate
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --output-split 4000 --output-split-cfuncs 4000 --Mdir $(2)/verilator \
	  -o bench -f $(1) > $(2)/verilator.log 2>&1 || { tail -30 $(2)/verilator.log; exit 1; }
endef

$(SIM_DIR)/verilator/bench: $(SIM_DIR)/files.f $(SIM_DIR)/sources.sum
	$(call verilate,$<,$(SIM_DIR))

# A run passes when the simulator exits 0, its last line (the simulator's closing report and its own messages
# aside) is BENCH PASS and it printed no BENCH FAIL.
define bench_verdict
	if [ "$$status" -ne 0 ] || grep -q "BENCH FAIL" $(1) || [ "$$(grep -v -e '^- ' -e '$(SIM_MESSAGES)' $(1) | tail -1)" != "BENCH PASS" ]; then echo "FAIL $(2) (exit $$status)"; failed=1; else echo "pass $(2)"; fi
endef

sim-verilator: $(SIM_DIR)/verilator/bench $(SIM_DIR)/runs.txt
	failed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(SIM_DIR)/verilator_$$index.log; \
	  status=0; $(SIM_DIR)/verilator/bench +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  $(call bench_verdict,$$log,verilator $$plusargs); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

sim-four-state: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	failed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); log=$(SIM_DIR)/four_state_$$index.log; \
	  status=0; $(call simulate,$(SIM_DIR)/files.f,$$plusargs +reset_on_edge +period_ns=$(PERIOD_NS),$$log) || status=$$?; \
	  $(call bench_verdict,$$log,four-state $$plusargs); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# MODEL CHECKING
ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
.PHONY: model
model:
	echo "formal/model.mk is missing" >&2; exit 1
endif

# SIGN-OFF
SIGNOFF = signoff run -j $(THREADS)

# The early run of a placed level reads its stitched global placement; a level that is not placed yet, its netlist.
# The ECO slice is judged on its resynthesised netlist, and the ECO top on the frozen top's netlist with the
# patched design files.
EARLY_LEVELS = $(LEVELS) rsm_slice_eco rsm_top_eco rsm_slice_eco2 rsm_top_eco2 rsm_slice_eco3 rsm_top_eco3
EARLY_rsm_slice ?= $(BUILD)/rsm_slice/$(DB_scan_stitch).def
EARLY_rsm_top ?= $(BUILD)/rsm_top/synth.v
EARLY_rsm_slice_eco ?= $(BUILD)/rsm_slice_eco/synth.v
EARLY_rsm_top_eco ?= $(BUILD)/rsm_top/synth.v
EARLY_rsm_slice_eco2 ?= $(BUILD)/rsm_slice_eco2/synth.v
EARLY_rsm_top_eco2 ?= $(BUILD)/rsm_top/synth.v
EARLY_rsm_slice_eco3 ?= $(BUILD)/rsm_slice_eco3/synth.v
EARLY_rsm_top_eco3 ?= $(BUILD)/rsm_top/synth.v

.PHONY: early $(addprefix early-,$(EARLY_LEVELS))
early: $(addprefix early-,$(EARLY_LEVELS))

$(foreach level,$(EARLY_LEVELS),$(eval early-$(level): $$(EARLY_$(level))))
early-rsm_slice_eco early-rsm_top_eco: $(ECO_DIR)/patched
early-rsm_slice_eco2 early-rsm_top_eco2: $(ECO2_DIR)/patched
early-rsm_slice_eco3 early-rsm_top_eco3: $(ECO3_DIR)/patched
$(addprefix early-,$(EARLY_LEVELS)):
	$(SIGNOFF) signoff/$(@:early-%=%).toml --early $< --out $(BUILD)/signoff/$(@:early-%=%).early

.PHONY: lock signoff-checks
lock:
	signoff lock

# The checks that need only the sources, for each level in a folder of its own.
CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: $(addprefix signoff-checks-,$(LEVELS))
signoff-checks: $(addprefix signoff-checks-,$(LEVELS))

$(addprefix signoff-checks-,$(LEVELS)):
	$(SIGNOFF) signoff/$(@:signoff-checks-%=%).toml --only $(CI_CHECKS) --out $(BUILD)/signoff/$(@:signoff-checks-%=%).ci

# The second and third ECOs' benches, whose short tests cover the tag clear's meetings and the slot turn
.PHONY: bench-rsm_slice_eco2 bench-rsm_slice_eco3
bench-rsm_slice_eco2: $(ECO2_DIR)/patched
	$(SIGNOFF) signoff/rsm_slice_eco2.toml --only bench --out $(BUILD)/signoff/rsm_slice_eco2.ci

bench-rsm_slice_eco3: $(ECO3_DIR)/patched
	$(SIGNOFF) signoff/rsm_slice_eco3.toml --only bench --out $(BUILD)/signoff/rsm_slice_eco3.ci

# Flat timing of the top with both levels' netlists and parasitics, in each mode
.PHONY: flat-timing
flat-timing: $(BUILD)/rsm_top/$(DB_finish).odb $(BUILD)/rsm_slice/$(DB_finish).odb
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_func,MODE=func)
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_shift,MODE=shift)

# The whole sign-off run of one level
.PHONY: $(addprefix whole-,$(SIGNED_LEVELS))
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and --release holds it to the release bars.
SIGNOFF_FLAGS ?=
$(addprefix whole-,$(SIGNED_LEVELS)):
	$(SIGNOFF) signoff/$(@:whole-%=%).toml $(SIGNOFF_FLAGS)

# Leakage and total power of every level's whole run against release 2.0, read from the runs' reports
POWER_REPORTS ?= $(BUILD)/signoff
POWER_LEVELS ?= $(SIGNED_LEVELS)
POWER_OUT ?= $(CHECK_DIR)/power.rpt

.PHONY: power-report power-report-fails
power-report:
	mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_report.py --reports $(POWER_REPORTS) $(POWER_LEVELS) | tee $(POWER_OUT)

# Bad case: the slice's report without its two power figures
POWER_BAD = $(CHECK_DIR)/bad/power
power-report-fails:
	mkdir -p $(POWER_BAD)/rsm_slice
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); [report['figures'].pop(name) for name in ('leakage_power_mw', 'power_mw')]; \
	  json.dump(report, open(sys.argv[2], 'w'), indent=1)" $(BUILD)/signoff/rsm_slice/report.json $(POWER_BAD)/rsm_slice/report.json
	$(call expect_failure,power-report POWER_REPORTS=$(POWER_BAD) POWER_LEVELS=rsm_slice POWER_OUT=$(POWER_BAD)/power.rpt,POWER REPORT FAILED,$(POWER_BAD)/power.out)
	grep "FAIL power: .*no figure leakage_power_mw" $(POWER_BAD)/power.out

# Every level from the sources to GDS, then the sign-off command and the own checks, in lanes side by side:
# the sign-off runs one level at a time, each once its layout is built; the layouts and then the own checks
# that read them; and the simulations, which read only the sources, in four lanes of their own. The patched
# copies of both ECOs are made first, since every lane reads them. The faster
# simulator's compile of the bench runs mostly on one core, because the bench's test sequence becomes one
# function of about 500,000 lines, so the four benches are compiled side by side. Once every lane and run has
# ended, the power report reads the runs' figures. A failing step does not stop the others, and any failure
# fails the target.
LANES = $(BUILD)/lanes
BUILD_STEPS = rsm_top:top-layout rsm_slice_eco:eco rsm_top_eco:eco-top rsm_slice_eco2:eco2 rsm_top_eco2:eco2-top \
  rsm_slice_eco3:eco3 rsm_top_eco3:eco3-top
CHECK_STEPS = 'check-floorplan LEVEL=rsm_slice' 'check-floorplan LEVEL=rsm_top' \
  'equivalence LEVEL=rsm_slice EQ_STAGE=finish' 'equivalence LEVEL=rsm_top EQ_STAGE=finish' \
  flat-timing check-scan-shift check-xprop check-targets check-budgets eco-checks eco2-checks eco3-checks views check-views
SIM_LANES = sims1 sims2 sims3 sims4 sims5
SIM_STEPS_sims1 = sim
SIM_STEPS_sims2 = 'sim ECO=1'
SIM_STEPS_sims3 = 'sim ECO=2' tag-alias
SIM_STEPS_sims4 = tag-alias-fails retire-fairness-fails
SIM_STEPS_sims5 = 'sim ECO=3' retire-fairness
SIM_THREADS = 2

# $(call lane_step,LANE,MAKE_ARGUMENTS)
define lane_step
start=$$(date +%s); verdict=pass; echo "== $(2)" >> $(LANES)/$(1).log; \
$(MAKE) --no-print-directory $(2) >> $(LANES)/$(1).log 2>&1 || verdict=FAIL; \
echo "$$verdict $(2) ($$(( $$(date +%s) - start )) s)" | tee -a $(LANES)/$(1).steps
endef

.PHONY: signoff
signoff: lock
	rm -rf $(LANES)
	mkdir -p $(LANES)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory finish LEVEL=rsm_slice && $(MAKE) --no-print-directory slice-views \
	  && touch $(LANES)/rsm_slice.built || touch $(LANES)/rsm_slice.failed
	( for pair in $(BUILD_STEPS); do \
	    level=$${pair%%:*}; \
	    $(call lane_step,builds,$${pair#*:}); \
	    if [ $$verdict = pass ]; then touch $(LANES)/$$level.built; else touch $(LANES)/$$level.failed; fi; \
	  done; \
	  for step in $(CHECK_STEPS); do $(call lane_step,builds,$$step); done; \
	  echo ended > $(LANES)/builds.ended ) & \
	$(foreach lane,$(SIM_LANES),( for step in $(SIM_STEPS_$(lane)); do $(call lane_step,$(lane),$$step THREADS=$(SIM_THREADS)); done; \
	  echo ended > $(LANES)/$(lane).ended ) &) \
	for level in $(SIGNED_LEVELS); do \
	  while [ ! -e $(LANES)/$$level.built ] && [ ! -e $(LANES)/$$level.failed ]; do sleep 10; done; \
	  if [ -e $(LANES)/$$level.built ]; then $(call lane_step,runs,whole-$$level); \
	  else echo "FAIL whole-$$level (its layout failed)" | tee -a $(LANES)/runs.steps; fi; \
	done; \
	wait; \
	$(call lane_step,runs,power-report); \
	failed=""; \
	for lane in builds $(SIM_LANES); do test -e $(LANES)/$$lane.ended || failed="$$failed, lane $$lane did not end"; done; \
	echo "==== steps"; cat $(LANES)/*.steps; \
	failed="$$failed$$(sed -n 's/^FAIL \(.*\) ([0-9]* s)$$/, \1/p' $(LANES)/*.steps | tr -d '\n')"; \
	failed="$$failed$$(sed -n 's/^FAIL \(whole-.*\) (its layout failed)$$/, \1/p' $(LANES)/runs.steps | tr -d '\n')"; \
	if [ -n "$$failed" ]; then echo "failed: $${failed#, }" >&2; exit 1; fi

.PHONY: top-layout
top-layout: $(BUILD)/rsm_top/$(DB_finish).odb

# OWN SIGN-OFF CHECKS
# Scan shift through every chain, four-state outputs after reset, and the targets that the sign-off command
# does not measure. Each has a bad case that must fail it.
CHECK_DIR = $(BUILD)/checks
CELL_MODELS = $(CHECK_DIR)/cells.v
FINAL_NETLIST_rsm_slice = $(BUILD)/rsm_slice/rsm_slice.v
FINAL_NETLIST_rsm_top = $(BUILD)/rsm_slice/rsm_slice.v $(BUILD)/rsm_top/rsm_top.v
SYNTH_NETLIST_rsm_slice = $(BUILD)/rsm_slice/synth.v
SYNTH_NETLIST_rsm_top = $(BUILD)/rsm_slice/synth.v $(BUILD)/rsm_top/synth.v

$(CELL_MODELS): scripts/cell_models.py FORCE
	python3 scripts/cell_models.py --out $@

# $(call expect_failure,MAKE_ARGUMENTS,VERDICT,OUTPUT)
define expect_failure
	if $(MAKE) --no-print-directory $(1) > $(3) 2>&1; then cat $(3); echo "the bad case passed: $(1)" >&2; exit 1; fi
	grep "$(2)" $(3) || { cat $(3); echo "the bad case failed without the verdict $(2)" >&2; exit 1; }
endef

# Scan shift
SCAN_NETLIST ?= $(BUILD)/$(LEVEL)/$(LEVEL).v
SCAN_SLICE_NETLIST ?= $(if $(filter rsm_top,$(LEVEL)),$(BUILD)/rsm_slice/rsm_slice.v)
SCAN_LOG ?= $(CHECK_DIR)/scan_shift_$(LEVEL).log
scan_netlists = --netlist $(SCAN_NETLIST) $(addprefix --slice-netlist ,$(SCAN_SLICE_NETLIST))

.PHONY: scan-shift check-scan-shift check-scan-shift-fails
scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_SLICE_NETLIST)
	python3 scripts/scan_shift.py cycles $(scan_netlists) > $(SCAN_LOG).cycles
	$(call simulate_cells,scan_shift_$(LEVEL:rsm_%=%)_tb,scripts/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_NETLIST),+cycles=$$(cat $(SCAN_LOG).cycles),$(SCAN_LOG))
	python3 scripts/scan_shift.py judge --level $(LEVEL) $(scan_netlists) --log $(SCAN_LOG)

check-scan-shift:
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_slice
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_top

check-scan-shift-fails: $(FINAL_NETLIST_rsm_top)
	mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/check_scan_shift/break_chain.py --mode swap --netlist $(BUILD)/rsm_slice/rsm_slice.v --out $(CHECK_DIR)/bad/rsm_slice.v
	$(call expect_failure,scan-shift LEVEL=rsm_slice SCAN_NETLIST=$(CHECK_DIR)/bad/rsm_slice.v \
	  SCAN_LOG=$(CHECK_DIR)/bad/scan_shift_rsm_slice.log,SCAN SHIFT FAILED,$(CHECK_DIR)/bad/scan_shift_rsm_slice.out)
	python3 tests/cases/check_scan_shift/break_chain.py --mode cut --netlist $(BUILD)/rsm_top/rsm_top.v --out $(CHECK_DIR)/bad/rsm_top.v
	$(call expect_failure,scan-shift LEVEL=rsm_top SCAN_NETLIST=$(CHECK_DIR)/bad/rsm_top.v \
	  SCAN_LOG=$(CHECK_DIR)/bad/scan_shift_rsm_top.log,SCAN SHIFT FAILED,$(CHECK_DIR)/bad/scan_shift_rsm_top.out)
	python3 tests/cases/check_scan_shift/unlink_spare.py --netlist $(BUILD)/rsm_slice/rsm_slice.v --out $(CHECK_DIR)/bad/rsm_slice_spare.v
	$(call expect_failure,scan-shift LEVEL=rsm_slice SCAN_NETLIST=$(CHECK_DIR)/bad/rsm_slice_spare.v \
	  SCAN_LOG=$(CHECK_DIR)/bad/scan_shift_rsm_slice_spare.log,SCAN SHIFT FAILED,$(CHECK_DIR)/bad/scan_shift_rsm_slice_spare.out)
	grep "FAIL chains: .* flops shifted through" $(CHECK_DIR)/bad/scan_shift_rsm_slice_spare.out

# Four-state outputs after reset, on the RTL, the synthesized and the final netlist
XPROP_VIEW ?= rtl
XPROP_FILES_rtl = $(RTL_$(LEVEL))
XPROP_FILES_synth = $(SYNTH_NETLIST_$(LEVEL))
XPROP_FILES_final = $(FINAL_NETLIST_$(LEVEL))
XPROP_CASE ?=
XPROP_DEFINES ?=
XPROP_LOG ?= $(CHECK_DIR)/xprop_$(LEVEL)_$(XPROP_VIEW).log

.PHONY: xprop check-xprop check-xprop-fails
xprop: $(CELL_MODELS) $(XPROP_FILES_$(XPROP_VIEW))
	$(call simulate_cells,xprop_$(LEVEL:rsm_%=%)_tb,scripts/xprop_tb.sv $(XPROP_CASE) $(CELL_MODELS) $(MACRO_MODELS) \
	  $(XPROP_FILES_$(XPROP_VIEW)),,$(XPROP_LOG),$(XPROP_DEFINES))
	grep "^XPROP" $(XPROP_LOG)
	[ "$$(grep '^XPROP' $(XPROP_LOG) | tail -1 | cut -d: -f1)" = "XPROP PASSED" ]

check-xprop:
	failed=0; \
	for level in $(LEVELS); do for view in rtl synth final; do \
	  $(MAKE) --no-print-directory xprop LEVEL=$$level XPROP_VIEW=$$view || failed=1; \
	done; done; \
	exit $$failed

check-xprop-fails: $(SYNTH_NETLIST_rsm_slice)
	mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,xprop LEVEL=rsm_slice XPROP_VIEW=rtl XPROP_CASE=tests/cases/check_xprop/rsm_slice_stale.sv \
	  XPROP_DEFINES=XPROP_SLICE=rsm_slice_stale XPROP_LOG=$(CHECK_DIR)/bad/xprop_rtl.log,XPROP FAILED,$(CHECK_DIR)/bad/xprop_rtl.out)
	$(call expect_failure,xprop LEVEL=rsm_slice XPROP_VIEW=synth XPROP_CASE=tests/cases/check_xprop/rsm_slice_stale.sv \
	  XPROP_DEFINES=XPROP_SLICE=rsm_slice_stale XPROP_LOG=$(CHECK_DIR)/bad/xprop_synth.log,XPROP FAILED,$(CHECK_DIR)/bad/xprop_synth.out)

# The layout scripts of each level, its constraints and, at a top, the slice build whose views it reads
level_flow = $(if $(filter rsm_slice%,$(1)),rsm_slice,rsm_top)
level_sdc = $(or $(SDC_$(1)),constraints/$(call level_flow,$(1)).func.sdc)
level_slice = $(if $(filter rsm_top%,$(1)),$(BUILD)/$(subst top,slice,$(1)))
level_variables = SDC_FILE=$(call level_sdc,$(1)) $(addprefix SLICE_DIR=,$(call level_slice,$(1)))
level_views = $(foreach corner,slow fast,$(addsuffix /rsm_slice.$(corner).lib,$(call level_slice,$(1))))

# Targets: cell area, hold cells, slice utilisation, channels, SLVT share and clock insertion, from the final
# databases. The top reads the slice's report for the slices' own insertion, so the slice runs first. An ECO
# slice keeps the base slice's placement and is held to its placement report.
TARGETS_DB ?= $(BUILD)/$(LEVEL)/$(DB_finish).odb
TARGETS_VARIABLES ?=
TARGETS_LOG ?= check_targets
TARGETS_PLACE = $(if $(filter rsm_slice_eco%,$(LEVEL)),PLACE_REPORT=$(BUILD)/rsm_slice/$(DB_place).rpt)

.PHONY: targets check-targets check-targets-fails
targets: $(TARGETS_DB)
	$(call layout_script,$(call level_flow,$(LEVEL)),scripts/check_targets.tcl,$(TARGETS_LOG),STAGE_DB=$(TARGETS_DB) SIGNED_LEVEL=$(LEVEL) \
	  $(call level_variables,$(LEVEL)) $(TARGETS_PLACE) $(TARGETS_VARIABLES),$(BUILD)/$(LEVEL))
	cat $(or $(TARGETS_DIR),$(BUILD)/$(LEVEL))/targets.rpt

check-targets:
	status=0; \
	for level in $(SIGNED_LEVELS); do \
	  $(MAKE) --no-print-directory hold-tally LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory targets LEVEL=$$level || status=1; \
	done; \
	exit $$status

# The bad slice is given release 2.0's slice tally (run 017), which is over the hold cell limit, the bad top the
# same run's top tally without its total line, and the slice's own database then a tally that does not exist.
BAD_SLICE = $(CHECK_DIR)/bad/rsm_slice
BAD_TOP = $(CHECK_DIR)/bad/rsm_top
BAD_TALLY = $(CHECK_DIR)/bad/rsm_slice_tally
BAD_SLICE_VARIABLES = BUILD_DIR=$(BAD_SLICE) SPEF=$(BUILD)/rsm_slice/rsm_slice.spef TALLY_REPORT=tests/cases/check_targets/hold_tally_over.rpt
BAD_TOP_VARIABLES = BUILD_DIR=$(BAD_TOP) SPEF=$(BUILD)/rsm_top/rsm_top.spef SLICE_DIR=$(BUILD)/rsm_slice \
  TALLY_REPORT=tests/cases/check_targets/hold_tally_no_total.rpt
BAD_TALLY_VARIABLES = BUILD_DIR=$(BAD_TALLY) SPEF=$(BUILD)/rsm_slice/rsm_slice.spef

check-targets-fails: $(BUILD)/rsm_slice/$(DB_finish).odb $(BUILD)/rsm_top/$(DB_finish).odb
	$(call layout_script,rsm_slice,tests/cases/check_targets/bad_targets.tcl,bad_targets,\
	  STAGE_DB=$(BUILD)/rsm_slice/$(DB_finish).odb PLACE_REPORT=$(BUILD)/rsm_slice/$(DB_place).rpt BAD_DIR=$(BAD_SLICE))
	$(call expect_failure,targets LEVEL=rsm_slice TARGETS_DB=$(BAD_SLICE)/final.odb TARGETS_DIR=$(BAD_SLICE) TARGETS_LOG=check_targets_bad \
	  TARGETS_VARIABLES="$(BAD_SLICE_VARIABLES)",TARGETS CHECK FAILED,$(CHECK_DIR)/bad/targets_rsm_slice.out)
	grep "FAIL slvt" $(BAD_SLICE)/targets.rpt
	grep "FAIL utilisation" $(BAD_SLICE)/targets.rpt
	grep "FAIL spares" $(BAD_SLICE)/targets.rpt
	grep "FAIL cell_area: .* not below" $(BAD_SLICE)/targets.rpt
	grep "FAIL hold_cells: .* hold cells, over" $(BAD_SLICE)/targets.rpt
	$(call layout_script,rsm_top,tests/cases/check_targets/bad_targets.tcl,bad_targets,\
	  STAGE_DB=$(BUILD)/rsm_top/$(DB_finish).odb BAD_DIR=$(BAD_TOP))
	$(call expect_failure,targets LEVEL=rsm_top TARGETS_DB=$(BAD_TOP)/final.odb TARGETS_DIR=$(BAD_TOP) TARGETS_LOG=check_targets_bad \
	  TARGETS_VARIABLES="$(BAD_TOP_VARIABLES)",TARGETS CHECK FAILED,$(CHECK_DIR)/bad/targets_rsm_top.out)
	grep "FAIL channels" $(BAD_TOP)/targets.rpt
	grep "FAIL cell_area: .* over" $(BAD_TOP)/targets.rpt
	grep "FAIL hold_cells: no hold_cells_total line" $(BAD_TOP)/targets.rpt
	mkdir -p $(BAD_TALLY)
	rm -f $(BAD_TALLY)/hold_tally_count.rpt
	$(call expect_failure,targets LEVEL=rsm_slice TARGETS_DIR=$(BAD_TALLY) TARGETS_LOG=check_targets_bad_tally \
	  TARGETS_VARIABLES="$(BAD_TALLY_VARIABLES)",TARGETS CHECK FAILED,$(CHECK_DIR)/bad/targets_rsm_slice_tally.out)
	grep "FAIL hold_cells: no tally report" $(BAD_TALLY)/targets.rpt

# Slice budgets: the delay outside every slice pin on the routed top, each mode and corner in a session of its
# own, held to the slice's port delays.
BUDGET_RUNS = func:slow func:fast shift:slow shift:fast
BUDGET_SDC ?= constraints/rsm_slice.func.sdc
BUDGET_OUT ?= $(BUILD)/rsm_top/budgets.rpt
BUDGET_REPORTS = $(foreach run,$(BUDGET_RUNS),$(BUILD)/rsm_top/budgets_$(subst :,_,$(run)).rpt)

.PHONY: budgets check-budgets check-budgets-fails
budgets: $(BUDGET_REPORTS)

$(BUILD)/rsm_top/budgets.sum: $(BUILD)/rsm_top/$(DB_finish).odb $(BUILD)/rsm_slice/$(DB_finish).odb FORCE
	$(call stamp,$(BUILD)/rsm_top/rsm_top.v $(BUILD)/rsm_top/rsm_top.spef $(BUILD)/rsm_slice/rsm_slice.v \
	  $(BUILD)/rsm_slice/rsm_slice.spef flow/budgets.tcl flow/flat_design.tcl flow/settings.tcl flow/measures.tcl \
	  constraints/rsm_top.func.sdc constraints/rsm_top.shift.sdc,$(TOOL_VERSIONS))

$(BUDGET_REPORTS) &: $(BUILD)/rsm_top/budgets.sum
	for run in $(BUDGET_RUNS); do \
	  $(MAKE) --no-print-directory budget-run BUDGET_MODE=$${run%:*} BUDGET_CORNER=$${run#*:} || exit 1; \
	done

.PHONY: budget-run
budget-run:
	$(call layout_script,rsm_top,flow/budgets.tcl,budgets_$(BUDGET_MODE)_$(BUDGET_CORNER),MODE=$(BUDGET_MODE) CORNER=$(BUDGET_CORNER))

check-budgets: $(BUDGET_REPORTS)
	status=0; python3 scripts/check_budgets.py --sdc func=$(BUDGET_SDC) --sdc shift=constraints/rsm_slice.shift.sdc \
	  $(foreach run,$(BUDGET_RUNS),--report $(run)=$(BUILD)/rsm_top/budgets_$(subst :,_,$(run)).rpt) > $(BUDGET_OUT) || status=$$?; \
	  cat $(BUDGET_OUT); exit $$status

check-budgets-fails:
	mkdir -p $(CHECK_DIR)/bad
	sed -f tests/cases/check_budgets/tighten.sed constraints/rsm_slice.func.sdc > $(CHECK_DIR)/bad/rsm_slice.func.sdc
	! cmp -s constraints/rsm_slice.func.sdc $(CHECK_DIR)/bad/rsm_slice.func.sdc
	$(call expect_failure,check-budgets BUDGET_SDC=$(CHECK_DIR)/bad/rsm_slice.func.sdc BUDGET_OUT=$(CHECK_DIR)/bad/budgets.rpt,BUDGETS FAILED,$(CHECK_DIR)/bad/budgets.out)

# Corner order of the timing views: each view is written in a session of its own, and a view written with
# several corners loaded would carry the slow clock-to-output into the fast view, hiding hold misses above it.
# $(call view_libs,LEVEL,FOLDER)
view_libs = $(foreach corner,fast typical slow,--view $(corner)=$(2)/$(1).$(corner).lib)
VIEW_CHECKS = rsm_slice:$(BUILD)/rsm_slice rsm_top:$(BUILD)/rsm_top rsm_slice:$(BUILD)/rsm_slice_eco rsm_top:$(BUILD)/rsm_top_eco \
  rsm_slice:$(BUILD)/rsm_slice_eco2 rsm_top:$(BUILD)/rsm_top_eco2 rsm_slice:$(BUILD)/rsm_slice_eco3 rsm_top:$(BUILD)/rsm_top_eco3
VIEWS_CHECK_OUT ?= $(CHECK_DIR)/views.rpt

.PHONY: check-views check-views-fails
check-views: $(foreach check,$(VIEW_CHECKS),$(foreach corner,fast typical slow,$(word 2,$(subst :, ,$(check)))/$(word 1,$(subst :, ,$(check))).$(corner).lib))
	mkdir -p $(CHECK_DIR)
	status=0; : > $(VIEWS_CHECK_OUT); \
	$(foreach check,$(VIEW_CHECKS),python3 scripts/check_views.py --level $(notdir $(word 2,$(subst :, ,$(check)))) \
	  $(call view_libs,$(word 1,$(subst :, ,$(check))),$(word 2,$(subst :, ,$(check)))) >> $(VIEWS_CHECK_OUT) || status=1;) \
	cat $(VIEWS_CHECK_OUT); exit $$status

# The bad case is the fault itself: the slice's slow view given as its fast one.
check-views-fails: $(BUILD)/rsm_slice/rsm_slice.slow.lib $(BUILD)/rsm_slice/rsm_slice.typical.lib
	mkdir -p $(CHECK_DIR)/bad/views
	cp $(BUILD)/rsm_slice/rsm_slice.slow.lib $(CHECK_DIR)/bad/views/rsm_slice.fast.lib
	cp $(BUILD)/rsm_slice/rsm_slice.typical.lib $(BUILD)/rsm_slice/rsm_slice.slow.lib $(CHECK_DIR)/bad/views/
	$(call expect_failure,check-views VIEW_CHECKS=rsm_slice:$(CHECK_DIR)/bad/views VIEWS_CHECK_OUT=$(CHECK_DIR)/bad/views.rpt,VIEWS FAILED,$(CHECK_DIR)/bad/views.out)

# The ECO levels' own checks: scan shift and four-state outputs on their netlists, flat timing across both
# ECO levels, and the patched bench in both simulators.
# The ECO top keeps the frozen top's layout. Its DEF, netlist and SPEF must equal the frozen top's final ones; the
# sign-off command's frozen check compares it with the frozen top's routed database, before fill.
ECO_TOP_FILES = final.def rsm_top.v rsm_top.spef
ECO_TOP_FROZEN ?= $(BUILD)/rsm_top
ECO_TOP_DIR ?= $(BUILD)/rsm_top_eco

.PHONY: check-eco-top check-eco-top-fails
check-eco-top: $(ECO_TOP_DIR)/final.odb
	status=0; \
	for file in $(ECO_TOP_FILES); do \
	  if cmp -s $(ECO_TOP_FROZEN)/$$file $(ECO_TOP_DIR)/$$file; then echo "same $$file"; \
	  else echo "DIFFERS $$file"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ECO TOP UNCHANGED"; else echo "ECO TOP CHANGED"; fi; \
	exit $$status

check-eco-top-fails: $(BUILD)/rsm_top_eco/final.odb
	mkdir -p $(CHECK_DIR)/bad/rsm_top
	cp $(addprefix $(BUILD)/rsm_top/,$(ECO_TOP_FILES)) $(CHECK_DIR)/bad/rsm_top/
	sed -i -f tests/cases/check_eco_top/move_cell.sed $(CHECK_DIR)/bad/rsm_top/final.def
	! cmp -s $(BUILD)/rsm_top/final.def $(CHECK_DIR)/bad/rsm_top/final.def
	$(call expect_failure,check-eco-top ECO_TOP_FROZEN=$(CHECK_DIR)/bad/rsm_top,ECO TOP CHANGED,$(CHECK_DIR)/bad/eco_top.out)

# Every own check on its bad inputs, each of which must fail it
OWN_CHECK_FAILS = check-place-fails check-floorplan-fails check-scan-shift-fails check-xprop-fails \
  check-targets-fails check-budgets-fails check-eco-top-fails check-views-fails eco-retry-probe-fails tag-alias-fails \
  retire-fairness-fails hold-tally-fails power-report-fails

.PHONY: check-fails
check-fails:
	failed=""; \
	for target in $(OWN_CHECK_FAILS); do $(MAKE) --no-print-directory $$target || failed="$$failed, $$target"; done; \
	if [ -n "$$failed" ]; then echo "bad cases not caught: $${failed#, }" >&2; exit 1; fi; \
	echo "BAD CASES CAUGHT: $(words $(OWN_CHECK_FAILS)) checks"

.PHONY: eco-checks
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory check-eco-top || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_slice SCAN_NETLIST=$(BUILD)/rsm_slice_eco/rsm_slice.v \
	  SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_slice_eco.log || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_top SCAN_NETLIST=$(BUILD)/rsm_top_eco/rsm_top.v \
	  SCAN_SLICE_NETLIST=$(BUILD)/rsm_slice_eco/rsm_slice.v SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_top_eco.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_slice XPROP_VIEW=final FINAL_NETLIST_rsm_slice=$(BUILD)/rsm_slice_eco/rsm_slice.v \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_slice_eco_final.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_top XPROP_VIEW=final \
	  FINAL_NETLIST_rsm_top="$(BUILD)/rsm_slice_eco/rsm_slice.v $(BUILD)/rsm_top_eco/rsm_top.v" \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_top_eco_final.log || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	exit $$status

.PHONY: eco2-checks
eco2-checks:
	status=0; \
	$(MAKE) --no-print-directory check-eco-top ECO_TOP_DIR=$(BUILD)/rsm_top_eco2 || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_slice SCAN_NETLIST=$(BUILD)/rsm_slice_eco2/rsm_slice.v \
	  SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_slice_eco2.log || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_top SCAN_NETLIST=$(BUILD)/rsm_top_eco2/rsm_top.v \
	  SCAN_SLICE_NETLIST=$(BUILD)/rsm_slice_eco2/rsm_slice.v SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_top_eco2.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_slice XPROP_VIEW=final FINAL_NETLIST_rsm_slice=$(BUILD)/rsm_slice_eco2/rsm_slice.v \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_slice_eco2_final.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_top XPROP_VIEW=final \
	  FINAL_NETLIST_rsm_top="$(BUILD)/rsm_slice_eco2/rsm_slice.v $(BUILD)/rsm_top_eco2/rsm_top.v" \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_top_eco2_final.log || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco2 || status=1; \
	exit $$status

# The metal-only ECO: the top and slice scan chains and four-state outputs, and flat timing.
.PHONY: eco3-checks
eco3-checks:
	status=0; \
	$(MAKE) --no-print-directory check-eco-top ECO_TOP_DIR=$(BUILD)/rsm_top_eco3 || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_slice SCAN_NETLIST=$(BUILD)/rsm_slice_eco3/rsm_slice.v \
	  SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_slice_eco3.log || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=rsm_top SCAN_NETLIST=$(BUILD)/rsm_top_eco3/rsm_top.v \
	  SCAN_SLICE_NETLIST=$(BUILD)/rsm_slice_eco3/rsm_slice.v SCAN_LOG=$(CHECK_DIR)/scan_shift_rsm_top_eco3.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_slice XPROP_VIEW=final FINAL_NETLIST_rsm_slice=$(BUILD)/rsm_slice_eco3/rsm_slice.v \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_slice_eco3_final.log || status=1; \
	$(MAKE) --no-print-directory xprop LEVEL=rsm_top XPROP_VIEW=final \
	  FINAL_NETLIST_rsm_top="$(BUILD)/rsm_slice_eco3/rsm_slice.v $(BUILD)/rsm_top_eco3/rsm_top.v" \
	  XPROP_LOG=$(CHECK_DIR)/xprop_rsm_top_eco3_final.log || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco3 || status=1; \
	exit $$status

# TAG ALIAS
# The long test of the coverage tag alias (Design review, row M4) runs in the faster simulator only. On the
# second ECO's build it must pass. Its bad case is the length-check build under the same bench, which must
# fail it: that failure shows the alias.
TAG_ALIAS_PLUSARGS = +test=tag_alias
TAG_ALIAS_BENCH ?= $(BUILD)/sim_eco2/verilator/bench
TAG_ALIAS_LOG ?= $(CHECK_DIR)/tag_alias_eco2.log
ALIAS_DIR = $(BUILD)/sim_alias
ALIAS_SOURCES = $(addprefix $(ECO_SRC)/,$(MACRO_MODELS) tb/cells/ICGx2_ASAP7_75t_R.sv $(RTL_rsm_top)) \
  $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))

.PHONY: tag-alias tag-alias-fails
tag-alias:
	$(if $(filter $(BUILD)/sim_eco2/%,$(TAG_ALIAS_BENCH)),$(MAKE) --no-print-directory $(TAG_ALIAS_BENCH) ECO=2)
	mkdir -p $(CHECK_DIR)
	failed=0; status=0; \
	$(TAG_ALIAS_BENCH) +verilator+seed+1 $(TAG_ALIAS_PLUSARGS) +period_ns=$(PERIOD_NS) > $(TAG_ALIAS_LOG) 2>&1 || status=$$?; \
	$(call bench_verdict,$(TAG_ALIAS_LOG),verilator $(TAG_ALIAS_PLUSARGS)); \
	if [ $$failed -ne 0 ]; then echo "TAG ALIAS FAILED"; exit 1; fi; \
	echo "TAG ALIAS PASSED"

$(ALIAS_DIR)/files.f: $(ECO_DIR)/patched $(ECO2_DIR)/patched
	mkdir -p $(ALIAS_DIR)
	printf '%s\n' $(ALIAS_SOURCES) > $@

$(ALIAS_DIR)/verilator/bench: $(ALIAS_DIR)/files.f
	$(call verilate,$<,$(ALIAS_DIR))

tag-alias-fails: $(ALIAS_DIR)/verilator/bench
	$(call expect_failure,tag-alias TAG_ALIAS_BENCH=$(ALIAS_DIR)/verilator/bench TAG_ALIAS_LOG=$(CHECK_DIR)/tag_alias_eco.log,TAG ALIAS FAILED,$(CHECK_DIR)/tag_alias_eco.out)
	grep -m 3 "BENCH FAIL" $(CHECK_DIR)/tag_alias_eco.log

# RETIREMENT FAIRNESS
# The retirement wait bound of the slot turn (Design review, row C4) is asserted by +test=retire_fairness in the
# third ECO's bench, where it must pass. Its bad case is the tag-clear build under that bench, which must fail
# it: that failure shows the slot-1 starvation.
FAIRNESS_PLUSARGS = +test=retire_fairness
FAIRNESS_BENCH ?= $(BUILD)/sim_eco3/verilator/bench
FAIRNESS_LOG ?= $(CHECK_DIR)/retire_fairness_eco3.log
FAIRNESS_DIR = $(BUILD)/sim_fairness
FAIRNESS_SOURCES = $(addprefix $(ECO2_SRC)/,$(MACRO_MODELS) tb/cells/ICGx2_ASAP7_75t_R.sv $(RTL_rsm_top)) \
  $(addprefix $(ECO3_DIR)/src/,$(BENCH_FILES))

.PHONY: retire-fairness retire-fairness-fails
retire-fairness:
	$(if $(filter $(BUILD)/sim_eco3/%,$(FAIRNESS_BENCH)),$(MAKE) --no-print-directory $(FAIRNESS_BENCH) ECO=3)
	mkdir -p $(CHECK_DIR)
	failed=0; status=0; \
	$(FAIRNESS_BENCH) +verilator+seed+1 $(FAIRNESS_PLUSARGS) +period_ns=$(PERIOD_NS) > $(FAIRNESS_LOG) 2>&1 || status=$$?; \
	$(call bench_verdict,$(FAIRNESS_LOG),verilator $(FAIRNESS_PLUSARGS)); \
	grep -h "retire_wait\|retirement" $(FAIRNESS_LOG) | tail -3; \
	if [ $$failed -ne 0 ]; then echo "RETIRE FAIRNESS FAILED"; exit 1; fi; \
	echo "RETIRE FAIRNESS PASSED"

$(FAIRNESS_DIR)/files.f: $(ECO2_DIR)/patched $(ECO3_DIR)/patched
	mkdir -p $(FAIRNESS_DIR)
	printf '%s\n' $(addprefix +incdir+$(ECO3_DIR)/src/,$(BENCH_INC)) $(filter-out %.svh,$(FAIRNESS_SOURCES)) > $@

$(FAIRNESS_DIR)/verilator/bench: $(FAIRNESS_DIR)/files.f
	$(call verilate,$<,$(FAIRNESS_DIR))

retire-fairness-fails: $(FAIRNESS_DIR)/verilator/bench
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,retire-fairness FAIRNESS_BENCH=$(FAIRNESS_DIR)/verilator/bench FAIRNESS_LOG=$(CHECK_DIR)/retire_fairness_eco2.log,RETIRE FAIRNESS FAILED,$(CHECK_DIR)/retire_fairness_eco2.out)
	grep -m 3 "BENCH FAIL" $(CHECK_DIR)/retire_fairness_eco2.log

# ECO
# The length check is a patch on a copy of the sources, so that the frozen sources and their database still
# rebuild as they were. The copy's design files name the copied sources, from the project's root. The second
# ECO's copy takes the length check's patches and then its own.
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO2_PATCHES = $(ECO_PATCHES) eco/rtl2.patch $(wildcard eco/tb2.patch)
ECO3_PATCHES = $(ECO2_PATCHES) eco/rtl3.patch $(wildcard eco/tb3.patch)
PROBE3_PATCHES = $(ECO2_PATCHES) eco/probe3.patch
ECO_COPIED = rtl tb macros constraints design.json designs

# $(call patched_rules,FOLDER,PATCHES)
define patched_rules
$(1)/src.sum: FORCE
	$$(call stamp,$$(shell find $(ECO_COPIED) -type f | sort) $(2) scripts/eco_design.py,)

$(1)/patched: $(1)/src.sum
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_COPIED) $(1)/src/
	for patch in $(2); do patch -d $(1)/src -p1 -s --no-backup-if-mismatch < $$$$patch; done
	python3 scripts/eco_design.py --src $(1)/src --design design.json --out $(1)/design.json
	python3 scripts/eco_design.py --src $(1)/src --design designs/rsm_slice.json --out $(1)/rsm_slice.json
	touch $$@

$(1)/src/%: $(1)/patched
	@test -e $$@

$(1)/design.json $(1)/rsm_slice.json: $(1)/patched
	@test -e $$@
endef
$(eval $(call patched_rules,$(ECO_DIR),$(ECO_PATCHES)))
$(eval $(call patched_rules,$(ECO2_DIR),$(ECO2_PATCHES)))
$(eval $(call patched_rules,$(ECO3_DIR),$(ECO3_PATCHES)))
$(eval $(call patched_rules,$(PROBE3_DIR),$(PROBE3_PATCHES)))

.PHONY: eco-src
eco-src: $(ECO_DIR)/patched $(ECO2_DIR)/patched $(ECO3_DIR)/patched

# Each ECO's slice is synthesised from its patched copy, with that copy's constraints.
RTL_rsm_slice_eco = $(addprefix $(ECO_SRC)/,$(RTL_rsm_slice))
TOP_rsm_slice_eco = rsm_slice
SDC_rsm_slice_eco = $(ECO_SRC)/constraints/rsm_slice.func.sdc
MACRO_LIBS_rsm_slice_eco = $(MACRO_LIBS_rsm_slice)
PATCHED_rsm_slice_eco = $(ECO_DIR)/patched
$(eval $(call synth_rules,rsm_slice_eco))

RTL_rsm_slice_eco2 = $(addprefix $(ECO2_SRC)/,$(RTL_rsm_slice))
TOP_rsm_slice_eco2 = rsm_slice
SDC_rsm_slice_eco2 = $(ECO2_SRC)/constraints/rsm_slice.func.sdc
MACRO_LIBS_rsm_slice_eco2 = $(MACRO_LIBS_rsm_slice)
PATCHED_rsm_slice_eco2 = $(ECO2_DIR)/patched
$(eval $(call synth_rules,rsm_slice_eco2))

RTL_rsm_slice_eco3 = $(addprefix $(ECO3_SRC)/,$(RTL_rsm_slice))
TOP_rsm_slice_eco3 = rsm_slice
SDC_rsm_slice_eco3 = $(ECO3_SRC)/constraints/rsm_slice.func.sdc
MACRO_LIBS_rsm_slice_eco3 = $(MACRO_LIBS_rsm_slice)
PATCHED_rsm_slice_eco3 = $(ECO3_DIR)/patched
$(eval $(call synth_rules,rsm_slice_eco3))

# The metal-only ECO finds its nets by function in a netlist of the tag-clear design with the signals that
# the patch reads brought out as ports.
RTL_rsm_slice_probe3 = $(addprefix $(PROBE3_DIR)/src/,$(RTL_rsm_slice))
TOP_rsm_slice_probe3 = rsm_slice
SDC_rsm_slice_probe3 = $(PROBE3_DIR)/src/constraints/rsm_slice.func.sdc
MACRO_LIBS_rsm_slice_probe3 = $(MACRO_LIBS_rsm_slice)
PATCHED_rsm_slice_probe3 = $(PROBE3_DIR)/patched
$(eval $(call synth_rules,rsm_slice_probe3))

include eco/eco.mk

# Each ECO top is the frozen top with its ECO slice in all four instances.
# $(call eco_top_rules,SLICE_FOLDER,TOP_FOLDER)
define eco_top_rules
$(2)/final.sum: $(BUILD)/rsm_top/$(DB_finish).odb $(1)/rsm_slice.lef $(1)/rsm_slice.slow.lib $(1)/rsm_slice.fast.lib \
  $(1)/rsm_slice.gds FORCE
	$$(call stamp,$(BUILD)/rsm_top/$(DB_finish).odb $(BUILD)/rsm_top/rsm_top.spef $(1)/rsm_slice.lef $(1)/rsm_slice.slow.lib \
	  $(1)/rsm_slice.fast.lib $(1)/rsm_slice.gds flow/eco_top.tcl flow/settings.tcl flow/merge_gds.py \
	  constraints/rsm_top.func.sdc,$$(TOOL_VERSIONS) THREADS=$$(THREADS))

$(2)/final.odb $(2)/final.def $(2)/rsm_top.gds &: $(2)/final.sum
	$$(call layout_script,rsm_top,flow/eco_top.tcl,eco_top,FROZEN_DIR=$(BUILD)/rsm_top SLICE_DIR=$(1),$(2))

$(eval $(call view_rules,rsm_top,$(2),constraints/rsm_top.func.sdc,SLICE_DIR=$(1),$(1)/rsm_slice.lef \
  $(1)/rsm_slice.slow.lib $(1)/rsm_slice.fast.lib $(1)/rsm_slice.gds $(1)/rsm_slice.typical.lib))
endef

ECO_SLICE_VIEWS = $(BUILD)/rsm_slice_eco/rsm_slice.lef $(BUILD)/rsm_slice_eco/rsm_slice.slow.lib \
  $(BUILD)/rsm_slice_eco/rsm_slice.fast.lib $(BUILD)/rsm_slice_eco/rsm_slice.gds
ECO2_SLICE_VIEWS = $(BUILD)/rsm_slice_eco2/rsm_slice.lef $(BUILD)/rsm_slice_eco2/rsm_slice.slow.lib \
  $(BUILD)/rsm_slice_eco2/rsm_slice.fast.lib $(BUILD)/rsm_slice_eco2/rsm_slice.gds

$(eval $(call view_rules,rsm_slice,$(BUILD)/rsm_slice_eco,$(SDC_rsm_slice_eco),,))
$(eval $(call view_rules,rsm_slice,$(BUILD)/rsm_slice_eco2,$(SDC_rsm_slice_eco2),,))
$(eval $(call eco_top_rules,$(BUILD)/rsm_slice_eco,$(BUILD)/rsm_top_eco))
$(eval $(call eco_top_rules,$(BUILD)/rsm_slice_eco2,$(BUILD)/rsm_top_eco2))
ECO3_SLICE_VIEWS = $(BUILD)/rsm_slice_eco3/rsm_slice.lef $(BUILD)/rsm_slice_eco3/rsm_slice.slow.lib \
  $(BUILD)/rsm_slice_eco3/rsm_slice.fast.lib $(BUILD)/rsm_slice_eco3/rsm_slice.gds
$(eval $(call view_rules,rsm_slice,$(BUILD)/rsm_slice_eco3,$(SDC_rsm_slice_eco3),,))
$(eval $(call eco_top_rules,$(BUILD)/rsm_slice_eco3,$(BUILD)/rsm_top_eco3))

.PHONY: eco eco-top eco2 eco2-top eco3 eco3-top flat-timing-eco flat-timing-eco2 flat-timing-eco3
eco: $(BUILD)/rsm_slice_eco/final.odb $(ECO_SLICE_VIEWS) $(BUILD)/rsm_slice_eco/rsm_slice.typical.lib
eco2: $(BUILD)/rsm_slice_eco2/final.odb $(ECO2_SLICE_VIEWS) $(BUILD)/rsm_slice_eco2/rsm_slice.typical.lib
eco3: $(BUILD)/rsm_slice_eco3/final.odb $(ECO3_SLICE_VIEWS) $(BUILD)/rsm_slice_eco3/rsm_slice.typical.lib
# The frozen top's routed database, as DEF, is the start of each ECO top's frozen check.
eco-top: $(BUILD)/rsm_top_eco/final.odb $(BUILD)/rsm_top/$(DB_route).def
eco2-top: $(BUILD)/rsm_top_eco2/final.odb $(BUILD)/rsm_top/$(DB_route).def
eco3-top: $(BUILD)/rsm_top_eco3/final.odb $(BUILD)/rsm_top/$(DB_route).def

flat-timing-eco: $(BUILD)/rsm_top_eco/final.odb
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_func,MODE=func SLICE_DIR=$(BUILD)/rsm_slice_eco,$(BUILD)/rsm_top_eco)
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_shift,MODE=shift SLICE_DIR=$(BUILD)/rsm_slice_eco,$(BUILD)/rsm_top_eco)

flat-timing-eco2: $(BUILD)/rsm_top_eco2/final.odb
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_func,MODE=func SLICE_DIR=$(BUILD)/rsm_slice_eco2,$(BUILD)/rsm_top_eco2)
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_shift,MODE=shift SLICE_DIR=$(BUILD)/rsm_slice_eco2,$(BUILD)/rsm_top_eco2)

flat-timing-eco3: $(BUILD)/rsm_top_eco3/final.odb
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_func,MODE=func SLICE_DIR=$(BUILD)/rsm_slice_eco3,$(BUILD)/rsm_top_eco3)
	$(call layout_script,rsm_top,flow/flat_timing.tcl,flat_timing_shift,MODE=shift SLICE_DIR=$(BUILD)/rsm_slice_eco3,$(BUILD)/rsm_top_eco3)

# HOLD TALLY
# The hold cells of a level's final database by the stage that inserted them and by the endpoint class that
# each serves, and at the base levels the worst hold of each class on the clock tree stage's database without
# its hold cells. Each earlier database gives the names of its hold cells, beside it, in a session of its own.
# An ECO slice counts the base slice's stages and then each earlier ECO's, and an ECO top keeps the frozen
# top's layout and counts its stages, on the ECO slice's views. The rules stand after the ECO levels' because
# they name those levels' constraints.
TALLY_STAGES_rsm_slice = cts:rsm_slice/$(DB_cts) global_route:rsm_slice/8_global_route route:rsm_slice/$(DB_route)
TALLY_STAGES_rsm_slice_eco = $(TALLY_STAGES_rsm_slice) finish:rsm_slice/$(DB_finish)
TALLY_STAGES_rsm_slice_eco2 = $(TALLY_STAGES_rsm_slice_eco) eco:rsm_slice_eco/$(DB_finish)
TALLY_STAGES_rsm_slice_eco3 = $(TALLY_STAGES_rsm_slice_eco2) eco2:rsm_slice_eco2/$(DB_finish)
TALLY_STAGES_rsm_top = cts:rsm_top/$(DB_cts) global_route:rsm_top/8_global_route route:rsm_top/$(DB_route)
TALLY_STAGES_rsm_top_eco = $(TALLY_STAGES_rsm_top) finish:rsm_top/$(DB_finish)
TALLY_STAGES_rsm_top_eco2 = $(TALLY_STAGES_rsm_top_eco)
TALLY_STAGES_rsm_top_eco3 = $(TALLY_STAGES_rsm_top_eco)
TALLY_DATABASES = $(sort $(foreach level,$(SIGNED_LEVELS),$(foreach stage,$(TALLY_STAGES_$(level)),$(lastword $(subst :, ,$(stage))))))
TALLY_SCRIPTS = scripts/hold_tally.tcl flow/settings.tcl flow/measures.tcl

tally_names = $(foreach stage,$(TALLY_STAGES_$(1)),$(BUILD)/$(lastword $(subst :, ,$(stage))).names)
tally_stages = $(foreach stage,$(TALLY_STAGES_$(1)),$(firstword $(subst :, ,$(stage)))=$(BUILD)/$(lastword $(subst :, ,$(stage))).names)
tally_stage = $(if $(findstring _eco,$(1)),$(lastword $(subst _, ,$(1))),finish)

# The route stage writes the global route's database on its way.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/8_global_route.odb: $(BUILD)/$(level)/$(DB_route).odb))

# $(call names_rules,FOLDER/DATABASE)
define names_rules
$(BUILD)/$(1).names.sum: $(BUILD)/$(1).odb FORCE
	$$(call stamp,$(BUILD)/$(1).odb scripts/hold_tally.tcl,)

$(BUILD)/$(1).names: $(BUILD)/$(1).names.sum
	$$(call layout_script,$(call level_flow,$(patsubst %/,%,$(dir $(1)))),scripts/hold_tally.tcl,names_$(notdir $(1)),\
	  NAMES_OUT=$$@ STAGE_DB=$(BUILD)/$(1).odb,$(BUILD)/$(patsubst %/,%,$(dir $(1))))
endef
$(foreach database,$(TALLY_DATABASES),$(eval $(call names_rules,$(database))))

# $(call tally_rules,LEVEL)
define tally_rules
$(BUILD)/$(1)/hold_tally.sum: $(BUILD)/$(1)/$(DB_finish).odb $(call tally_names,$(1)) $(call level_sdc,$(1)) $(call level_views,$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(DB_finish).odb $(call tally_names,$(1)) $(call level_sdc,$(1)) $(call level_views,$(1)) \
	  $(TALLY_SCRIPTS),$$(TOOL_VERSIONS) $(call tally_stage,$(1)))

$(BUILD)/$(1)/hold_tally_count.rpt: $(BUILD)/$(1)/hold_tally.sum
	$$(call layout_script,$(call level_flow,$(1)),scripts/hold_tally.tcl,hold_tally_count,STAGE_DB=$(BUILD)/$(1)/$(DB_finish).odb \
	  HOLD_NAMES="$(call tally_stages,$(1))" STAGE_NAME=$(call tally_stage,$(1)) TALLY_DIR=$(BUILD)/$(1) $(call level_variables,$(1)),$(BUILD)/$(1))
endef
$(foreach level,$(SIGNED_LEVELS),$(eval $(call tally_rules,$(level))))

# $(call tally_before_rules,LEVEL)
define tally_before_rules
$(BUILD)/$(1)/hold_tally_before.sum: $(BUILD)/$(1)/$(DB_cts).odb $(call level_views,$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(DB_cts).odb $(call level_sdc,$(1)) $(call level_views,$(1)) $(TALLY_SCRIPTS),$$(TOOL_VERSIONS))

$(BUILD)/$(1)/hold_tally_before.rpt: $(BUILD)/$(1)/hold_tally_before.sum
	$$(call layout_script,$(1),scripts/hold_tally.tcl,hold_tally_before,STAGE_DB=$(BUILD)/$(1)/$(DB_cts).odb BEFORE_REPAIR=1 \
	  TALLY_DIR=$(BUILD)/$(1) $(call level_variables,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call tally_before_rules,$(level))))

.PHONY: hold-tally hold-tally-db hold-tally-fails
hold-tally: $(BUILD)/$(LEVEL)/hold_tally_count.rpt $(if $(filter $(LEVEL),$(LEVELS)),$(BUILD)/$(LEVEL)/hold_tally_before.rpt)
	cat $^

# One database counted alone, with every hold cell under the finish stage
HOLD_TALLY_DB ?= $(BUILD)/$(LEVEL)/$(DB_finish).odb
HOLD_TALLY_OUT ?= $(CHECK_DIR)/hold_tally_$(LEVEL)
hold-tally-db: $(HOLD_TALLY_DB)
	$(call layout_script,$(call level_flow,$(LEVEL)),scripts/hold_tally.tcl,hold_tally_db,STAGE_DB=$(HOLD_TALLY_DB) STAGE_NAME=finish \
	  TALLY_DIR=$(HOLD_TALLY_OUT) $(call level_variables,$(LEVEL)),$(HOLD_TALLY_OUT))
	cat $(HOLD_TALLY_OUT)/hold_tally_count.rpt

# Bad cases: a copy of the finished slice in which one hold cell's output is taken off its net, and the tag-clear
# slice counted as one stage, so that the hold cells which it left unloaded in its old cones are its own.
HOLD_TALLY_BAD = $(CHECK_DIR)/bad/hold_tally
hold-tally-fails: $(BUILD)/rsm_slice/$(DB_finish).odb $(BUILD)/rsm_slice_eco2/$(DB_finish).odb
	mkdir -p $(HOLD_TALLY_BAD)
	$(call layout_script,rsm_slice,tests/cases/hold_tally/cut_hold_cell.tcl,cut_hold_cell,STAGE_DB=$< BAD_DB=$(HOLD_TALLY_BAD)/final.odb,$(HOLD_TALLY_BAD))
	$(call expect_failure,hold-tally-db LEVEL=rsm_slice HOLD_TALLY_DB=$(HOLD_TALLY_BAD)/final.odb \
	  HOLD_TALLY_OUT=$(HOLD_TALLY_BAD),HOLD TALLY FAILED,$(HOLD_TALLY_BAD)/tally.out)
	grep "FAIL hold_tally: .* is not connected on both sides" $(HOLD_TALLY_BAD)/hold_tally_count.rpt
	$(call expect_failure,hold-tally-db LEVEL=rsm_slice_eco2 HOLD_TALLY_OUT=$(HOLD_TALLY_BAD)/eco2,HOLD TALLY FAILED,$(HOLD_TALLY_BAD)/eco2.out)
	grep -m 3 "FAIL hold_tally: .* is not connected on both sides" $(HOLD_TALLY_BAD)/eco2/hold_tally_count.rpt

# HOLD ESTIMATES
# How far each stage's parasitic estimate reads from sign-off's parasitics, endpoint by endpoint, on one routed
# level. The hold margins of the tree and route stages are taken from it.
HOLD_ESTIMATE_DB ?= $(BUILD)/$(LEVEL)/$(DB_route).odb
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
HOLD_ESTIMATE_DIR = $(CHECK_DIR)/hold_estimate/$(LEVEL)

.PHONY: hold-estimate
hold-estimate: $(HOLD_ESTIMATE_DB)
	$(call layout_script,$(call level_flow,$(LEVEL)),scripts/hold_estimate.tcl,hold_estimate_placement,STAGE_DB=$(HOLD_ESTIMATE_DB) ESTIMATE=placement \
	  SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(call level_variables,$(LEVEL)),$(HOLD_ESTIMATE_DIR))
	$(call layout_script,$(call level_flow,$(LEVEL)),scripts/hold_estimate.tcl,hold_estimate_global_route,STAGE_DB=$(HOLD_ESTIMATE_DB) ESTIMATE=global_route \
	  SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(call level_variables,$(LEVEL)),$(HOLD_ESTIMATE_DIR))
	$(call layout_script,$(call level_flow,$(LEVEL)),scripts/hold_estimate.tcl,hold_estimate_extracted,STAGE_DB=$(HOLD_ESTIMATE_DB) ESTIMATE=extracted \
	  SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(call level_variables,$(LEVEL)),$(HOLD_ESTIMATE_DIR))
	grep -h '^estimate_error' $(addprefix $(HOLD_ESTIMATE_DIR)/logs/hold_estimate_,placement.log global_route.log extracted.log)

# CONTINUOUS INTEGRATION
# The checks of the sources at both levels, the second and third ECOs' benches, the slice flow through its
# stitched global placement with the placement check, equivalence of that netlist with the RTL, the early
# sign-off runs of all eight levels and the floorplan check. The three lanes share no target (the ECO copies and the top's netlist are
# made before the lanes or in one lane only) and run side by side, each step after the one before it in its
# lane. Every step runs, and any failure, or a lane that does not end, fails the target.
CI_LANES = slice top layout
CI_STEPS_slice = signoff-checks-rsm_slice bench-rsm_slice_eco2 early-rsm_slice_eco2 bench-rsm_slice_eco3 early-rsm_slice_eco3
CI_STEPS_top = signoff-checks-rsm_top
CI_STEPS_layout = 'scan_stitch LEVEL=rsm_slice' 'check-place LEVEL=rsm_slice' \
  'equivalence LEVEL=rsm_slice EQ_STAGE=scan_stitch' early-rsm_slice 'check-floorplan LEVEL=rsm_slice CHECK_STAGE=scan_stitch' \
  early-rsm_top early-rsm_top_eco early-rsm_slice_eco early-rsm_top_eco2 early-rsm_top_eco3
CI_LOGS = $(BUILD)/ci

# $(call ci_lane,LANE)
define ci_lane
( for step in $(CI_STEPS_$(1)); do \
    start=$$(date +%s); verdict=pass; \
    echo "== $$step" >> $(CI_LOGS)/$(1).log; \
    $(MAKE) --no-print-directory $$step >> $(CI_LOGS)/$(1).log 2>&1 || verdict=FAIL; \
    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOGS)/$(1).steps; \
  done; echo "ended" > $(CI_LOGS)/$(1).ended ) &
endef

.PHONY: ci
ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	failed=""; \
	$(MAKE) --no-print-directory eco-src || failed=eco-src; \
	$(foreach lane,$(CI_LANES),$(call ci_lane,$(lane))) \
	wait; \
	for lane in $(CI_LANES); do \
	  echo "==== lane $$lane"; cat $(CI_LOGS)/$$lane.log; \
	  test -e $(CI_LOGS)/$$lane.ended || failed="$$failed, lane $$lane did not end"; \
	done; \
	echo "==== steps"; cat $(addprefix $(CI_LOGS)/,$(addsuffix .steps,$(CI_LANES))); \
	failed="$$failed$$(sed -n 's/^FAIL \(.*\) ([0-9]* s)$$/, \1/p' $(CI_LOGS)/*.steps | tr -d '\n')"; \
	if [ -n "$$failed" ]; then echo "failed: $${failed#, }" >&2; exit 1; fi

.PHONY: clean
clean:
	rm -rf $(BUILD)/rsm_slice $(BUILD)/rsm_top $(BUILD)/sim $(BUILD)/signoff
