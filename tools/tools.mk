# the four tools

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# the stock layout flow runs every stage on the place and route tool
export OPENROAD_EXE := /usr/local/bin/$(LAYPNR)

TOOL_THREADS ?= 8

# slow-corner cell libraries in the three threshold flavours, memory macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# synthesis settings
SYNTH_VTS ?= LVT,RVT,SLVT
SYNTH_LEAK ?= 0.04
SYNTH_EFFORT ?= medium

# $(call synthesize_netlist,TOP,OUT_DIR,SDC,SOURCES,MORE_WORDS)
define synthesize_netlist
mkdir -p $(2)
$(GATESYN) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) threads=$(TOOL_THREADS) vts=$(SYNTH_VTS) leak=$(SYNTH_LEAK) effort=$(SYNTH_EFFORT) $(5) -- $(4) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log
endef

# the prover refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below
# $(call prove_equivalence,TOP,NETLIST,STAGES,WORK_DIR,SOURCES,CLOCKS)
define prove_equivalence
rm -rf $(4)
mkdir -p $(4)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(5) > $(4)/ref.log 2>&1 || { cat $(4)/ref.log; exit 1; }
python3 scripts/remove_output_port.py $(1) scan_out < $(2) > $(4)/in/net.v
cp -r $(3) $(4)/in/stages
{ \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  $(foreach lib,$(SS_CELL_LIBS) $(MACRO_LIBS),echo "  - '$(lib)'";) \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock:"; \
  $(foreach clock,$(6),echo "  - '$(clock)'";) \
  $(if $(word 2,$(6)),echo "control_rule: off";) \
  echo "hints: ['in/stages']"; \
  echo "constants: {scan_en: 0, scan_mode: 0}"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: 1200"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log; exit $$status
endef

# the project's own checks: one simulation of a file list, {files}, {top} and {plusargs} filled in by the scripts
CHECK_SIMULATE = $(POPPY) sim -nospecify --threads 4 --seed 1 -f {files} --top {top} {plusargs}
# the project's own checks: one timing session of a Tcl script in OpenROAD's commands
CHECK_TIMING = $(LAYPNR) -no_init -exit -threads 4

# the cluster bench at another lane size, built through the simulator's Verilator interface with the
# options of the sign-off bench build, since Verilator itself refuses a defparam more than one level down;
# {top}, {row_slots}, {files} and {dir} filled in by the script
ROW_SLOTS_BUILD = $(POPPY) verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module {top} -GROW_SLOTS={row_slots} -Mdir {dir} -o bench -f {files}
ROW_SLOTS_RUN = {dir}/bench +verilator+seed+1 {plusargs}
