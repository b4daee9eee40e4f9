SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# The machine is shared, so no run takes more than four threads.
TOOL_THREADS ?= 4

# SYNTHESIS
# $(call synthesize,LOG): tools/synth.tcl takes its settings from the SYNTH_* variables of the environment.

synthesize = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage script of OpenROAD commands.

layout = $(PNR) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)

simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# EQUIVALENCE
# $(call prove_equivalent,TOP,PARAMETERS,RTL_FILES,LIBERTY_FILES,NETLIST,STAGES,FOLDER,SCAN_OUTPUT[,JOB_LINE,JOB_LINE])
# proves a layout's netlist equal to the RTL, with the macros compared at their pins. The scan output port is taken
# off both sides and scan_en is held at 0. The optional lines go into the job as they are (a reset, say). The checker
# refuses a path through a link and inputs in its own folder, so it runs in the real folder with its inputs one
# folder below. Only exit 0 is a proof.

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))]

define prove_equivalent
	rm -rf $(7)
	mkdir -p $(7)/in
	$(SYNTH) ref --top $(1) $(addprefix -G ,$(2)) $(addprefix --lib ,$(4)) --remove-port $(8) \
	    --findings $(7)/in/reference.findings -o $(7)/in/reference.v $(3) > $(7)/reference.log 2>&1 \
	    || { tail -20 $(7)/reference.log; exit 1; }
	sed -e '/^    $(8),$$/d' -e 's/^ output \(.*\) $(8);/ wire \1 $(8);/' $(5) > $(7)/in/netlist.v
	cp -r $(6) $(7)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call quoted_list,$(abspath $(4)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(9),echo "$(strip $(9))";) $(if $(10),echo "$(strip $(10))";) \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(7)/job.yaml
	cd $$(realpath $(7)) && $(EQCHECK) --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
	@tail -1 $(7)/equivalence.log
endef

# UNIT TESTS
# $(call simulate_unit,FILE_LIST,TOP,PARAMETERS,PLUSARGS,LOG): the list's paths are relative to its own folder.

simulate_unit = $(SIM) sim -F $(1) --top $(2) $(addprefix -G ,$(3)) $(4) > $(5) 2>&1

# $(call simulate_run,FILE_LIST,TOP,PLUSARGS,LOG): one run without specify blocks, so a netlist runs at zero delay.
simulate_run = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(TOOL_THREADS) $(3) > $(4) 2>&1

# REPAIR
# The router's own repair settings, sourced by the group's stages before each repair.

LAYOUT_REPAIR_HOOK := tools/hooks/repair.tcl

# A timing session without LEF (the stand-alone timing of the hand-off views) takes this hook first.
TIMING_SESSION_HOOK := tools/hooks/timing_session.tcl

# CLOCK TREE
# $(call layout_cts_options,SKEW): the router's own tree builder spends skew on timing unless -max_skew bounds it.

layout_cts_options = -max_skew $(1)

# A finished layout's wiring and rules, checked by the router's own commands (the spare stage's last part).
LAYOUT_CHECK_HOOK := tools/hooks/layout_checks.tcl
