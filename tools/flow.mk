# Tools of the flow, their command lines and options

THREADS ?= 8

# synthesis: $(SYNTH) NETLIST SDC INCLUDE_DIR SOURCES..
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# place and route: $(PNR) SCRIPT, a script of OpenROAD commands
PNR = laypnr -threads $(THREADS) -exit

# simulation
SIM = poppy

# equivalence
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV = eqcheck

# Warnings that fail a synthesis or layout stage: a constraint that the tool cannot run,
# or a name in the constraints that matches nothing.
SYNTH_FAILS = Warning: \[SDC-
PNR_FAILS = \[WARNING STA-[0-9]+\] .* not found\.|does nothing: one of its lists is empty

# open tools
OPENROAD = openroad -threads $(THREADS) -exit -no_init -no_splash
GDS_MERGE = $(or $(PYTHON_EXE),python3)
SIGNOFF = signoff

# Equivalence of a netlist with the RTL: $(call equiv_check,FOLDER,NETLIST,LIBS).
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with the inputs one level down. scan_en is held low, as in functional
# mode, where the scan outputs are low as in the RTL. Both designs start from four clocks of
# both resets, which the reset synchronizers need; registers without a reset stay free.
# Where the reference holds an x (a read past the end of a table, say), any value of the
# netlist passes there.
define equiv_check
rm -rf $(1)
mkdir -p $(1)/in
$(EQUIV_REF) --top $(DESIGN) $(addprefix --lib ,$(3)) -I rtl \
	-o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL) > $(1)/ref.log 2>&1
tclsh tools/eqcheck_netlist.tcl $(2) $(1)/in/net.v
cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages
golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && echo dont_care || echo free); \
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(DESIGN)'" \
	"verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: [$$(printf "'%s', " $(3) | sed 's/, $$//')]" \
	"mode: replace" \
	"reset: {rst_n: 0, hresetn: 0}" \
	"reset_cycles: 6" \
	"golden_x: $$golden_x" \
	"coarse_cells: true" \
	"clock: [clk, hclk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 3600" \
	"report_json: 'report.json'" \
	"log_file: 'eqcheck.log'" > $(1)/job.yaml
cd $(1) && $(EQUIV) --config job.yaml
endef
