THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# KIT VIEWS
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIB_PARTS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                 AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIB_PARTS))))
MACRO_LIBS_rsm_slice = $(addprefix $(KIT_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)
MACRO_LIBS_rsm_top = $(addprefix $(KIT_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib)

# Plain rising-edge flops only, whose scan twin exists (DFFHQN to SDFH), no latches, and no scan flops
# before the layout swaps them in.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

TOOL_VERSIONS = $(shell gatesyn --version | head -1; laypnr -version | head -1; poppy --version | head -1; eqcheck --version | head -1)

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,LEVEL)
define synthesize
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) TOP=$(or $(TOP_$(1)),$(1)) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE="$(DONT_USE)" SDC=$(or $(SDC_$(1)),constraints/$(1).func.sdc) \
	  gatesyn --run-record $(BUILD)/$(1)/synth.run.json $(SYNTH_SCRIPT) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log || true
endef

# LAYOUT
# $(call layout_stage,LEVEL,STAGE)
define layout_stage
	mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) laypnr -exit -threads $(THREADS) flow/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# $(call layout_script,LEVEL,SCRIPT,LOG,VARIABLES[,BUILD_FOLDER])
define layout_script
	mkdir -p $(or $(5),$(BUILD)/$(1))/logs
	LEVEL=$(1) BUILD_DIR=$(or $(5),$(BUILD)/$(1)) THREADS=$(THREADS) $(4) laypnr -exit -threads $(THREADS) $(2) \
	  > $(or $(5),$(BUILD)/$(1))/logs/$(3).log 2>&1 || { tail -30 $(or $(5),$(BUILD)/$(1))/logs/$(3).log; exit 1; }
endef

# SIMULATION
# The four-state simulator's own messages, such as a count of repeated warnings after the last line of a run.
SIM_MESSAGES = ^poppy:

# $(call simulate,FILE_LIST,PLUSARGS,LOG)
define simulate
	poppy sim --threads 1 --seed 1 --timescale 1ns/1ps --top $(BENCH_TOP) -f $(1) $(2) > $(3) 2>&1
endef

# $(call simulate_cells,TOP,FILES,PLUSARGS,LOG,DEFINES)
# Netlists and the benches of the own checks, in four states with the kit's cell models, whose timing blocks
# are left out.
define simulate_cells
	poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -nospecify $(addprefix +define+,$(5)) --top $(1) $(2) $(3) \
	  > $(4) 2>&1 || { tail -20 $(4); echo "the simulator stopped on $(1), see $(4)" >&2; exit 1; }
endef

# EQUIVALENCE
# The checker refuses inputs reached through a link and inputs in its working folder, so it runs in the real
# build folder with its inputs one level down.
eq_dir = $(realpath $(BUILD))/$(1)/eqcheck
EQ_WALL_S = 1800

# $(call eq_reference,LEVEL)
define eq_reference
	grep -E '^[0-9a-f]{64}  ' $(BUILD)/$(1)/synth.sum | sha256sum --check --quiet \
	  || { echo "the RTL changed after synthesis of $(1); make the netlist again" >&2; exit 1; }
	mkdir -p $(call eq_dir,$(1))/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS_$(1))) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --remove-port scan_out -o $(call eq_dir,$(1))/in/ref.v $(RTL_$(1)) > $(call eq_dir,$(1))/ref.log 2>&1 || { tail -30 $(call eq_dir,$(1))/ref.log; exit 1; }
endef

# $(call eq_job,LEVEL,CLOCKS,NETLIST)
define eq_job
	cp $(3) $(call eq_dir,$(1))/in/net.v
	rm -rf $(call eq_dir,$(1))/in/stages
	cp -r $(BUILD)/$(1)/synth_stages $(call eq_dir,$(1))/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(2))]"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; } > $(call eq_dir,$(1))/job.yaml
endef

# $(call eq_run,LEVEL)
define eq_run
	status=0; cd $(call eq_dir,$(1)) && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -3 $(call eq_dir,$(1))/run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status, not proved" >&2; exit 1; fi
endef

# ECO POINTS
# The checker compares the frozen and the patched netlist register by register and lists the new registers
# and every register or macro pin whose function differs. Its last round proves the rest equal.
# $(call eco_points,FROZEN_NETLIST,PATCHED_NETLIST,OUT)
define eco_points
	mkdir -p $(dir $(3))logs
	python3 tools/eco_points.py --frozen $(1) --patched $(2) --top rsm_slice \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS_rsm_slice)) --clock clk --const scan_en=0 \
	  --work $(dir $(3))eco_points --threads $(THREADS) --wall $(EQ_WALL_S) --out $(3) \
	  > $(dir $(3))logs/eco_points.log 2>&1 || { tail -20 $(dir $(3))logs/eco_points.log; exit 1; }
	tail -1 $(dir $(3))logs/eco_points.log
endef

# INSTALLED TOOLS
FLOW_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: check-tools
check-tools:
	for tool in $(FLOW_TOOLS); do command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; done
