# tools of each step
SYNTHESIS = gatesyn
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = eqcheck
export LAYOUT_HOOKS = tools/layout_hooks.tcl

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# $(call synthesize): netlist of the level into $(BUILD)/synth.v
define synthesize
	mkdir -p $(BUILD)/logs
	TOP=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) LIB_FILES="$(SLOW_LIBS) $(MACRO_SLOW_LIBS)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" BLACKBOXES="$(BLACKBOXES)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) RESETS="$(RESETS)" SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	$(SYNTHESIS) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/logs/synth.log
endef

# $(call synthesize_unit,TOP,FILES,NETLIST): one unit of the RTL alone, for a
# comparison of releases, with every register kept in its polarity
define synthesize_unit
	mkdir -p $(dir $(3))
	$(SYNTHESIS) --top $(1) --lib $(word 1,$(SLOW_LIBS)) --lef $(TECH_LEF) --threads $(THREADS) --same-polarity \
	  -o $(3) $(2) > $(3:.v=.log) 2>&1 || { tail -5 $(3:.v=.log); exit 1; }
endef

# $(call layout,SCRIPT,STAGE[,SETTINGS]): one layout stage, logged under the stage name
define layout
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(3) $(LAYOUT) -log $(BUILD)/logs/$(2).log $(1) > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef

# $(call layout_check,SCRIPT): a check run in the layout tool, whose exit code is its verdict
layout_check = $(LAYOUT) $(1)

# $(call equivalence,NETLIST): the layout netlist against the RTL, with scan held
# off and the scan outputs left out of both. eqcheck refuses paths through links
# and inputs in its own folder, so it runs in the resolved folder.
EQ_DIR = $(BUILD)/eqcheck
define equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $(LEVEL) --lib $(SLOW_LIBS) $(MACRO_SLOW_LIBS:%=--lib %) $(BLACKBOXES:%=--blackbox %) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(1) $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  $(if $(word 2,$(CLOCKS)),"control_rule: off") \
	  > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,

# $(call simulate,TOP): the simulator on a harness, four-state from X, which
# exits 1 on $error or a failed assertion; netlists run without cell timing
simulate = poppy sim --threads $(THREADS) --seed 1 --top $(1)
simulate_define = +define+$(1)
SIMULATE_NETLIST = -nospecify

# $(call changed_points,OLD,NEW,FOLDER,POINTS): the points at which two
# synthesis netlists of the level differ, register by register, with the
# named tie cells cut to inputs in copies of both. Every difference is listed,
# so the list is not cut at the checker's default of 16. The run's exit code
# and its report both go to the reader, which fails on any point left open.
define changed_points
	rm -rf $(3)
	mkdir -p $(3)/in
	$(PYTHON_EXE) scripts/eco_points.py inputs $(1) $(2) --out $(3)/in > $(3)/inputs.log 2>&1 \
	  || { cat $(3)/inputs.log; exit 1; }
	printf '%s\n' \
	  "input_paths: ['in/old.v', 'in/new.v']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(realpath $(SLOW_LIBS) $(MACRO_SLOW_LIBS))))]" \
	  "mode: strict" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS))]" \
	  "max_reported_differences: 100000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  $(if $(word 2,$(CLOCKS)),"control_rule: off") \
	  > $(3)/job.yaml
	cd "$$(realpath $(3))" && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	tail -3 $(3)/eqcheck.log
	$(PYTHON_EXE) scripts/eco_points.py read --report $(3)/report.json --status $$(cat $(3)/status) \
	  --netlist $(2) --out $(4) > $(3)/points.log 2>&1 || { cat $(3)/points.log; exit 1; }
	cat $(3)/points.log
endef

# $(call netlists_equal,OLD,NEW,FOLDER,REPORT,MODE): two netlists of the level
# equal, with scan held off. In mode strict every register pairs with its
# namesake; in mode reset the outputs are equal in every cycle after a reset
# of two clocks, with registers free to differ. Only an exit of 0 passes.
define netlists_equal
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/old.v
	cp $(2) $(3)/in/new.v
	printf '%s\n' \
	  "input_paths: ['in/old.v', 'in/new.v']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(realpath $(SLOW_LIBS) $(MACRO_SLOW_LIBS))))]" \
	  "mode: $(5)" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS))]" \
	  $(if $(filter reset,$(5)),"reset: {$(subst $(eval) ,: 0$(comma) ,$(strip $(RESETS))): 0}" "reset_cycles: 2") \
	  "constants: {scan_en: 0$(if $(filter vpa_top,$(LEVEL)),$(comma) test_mode: 0)}" \
	  "max_reported_differences: 100000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  $(if $(word 2,$(CLOCKS)),"control_rule: off") \
	  > $(3)/job.yaml
	cd "$$(realpath $(3))" && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	grep -E 'Verdict' $(3)/eqcheck.log > $(4).part || { tail -5 $(3)/eqcheck.log; echo "FAIL  no verdict in $(3)/eqcheck.log"; exit 1; }
	test "$$(cat $(3)/status)" = 0 || { cat $(4).part; echo "FAIL  the netlists differ, or no answer (exit $$(cat $(3)/status))"; exit 1; }
	mv $(4).part $(4)
	cat $(4)
endef

# $(call netlists_differ,FOLDER): passes only where the comparison that
# netlists_equal ran in FOLDER found the netlists different, and shows its
# verdict; no verdict, an undecided one or an equal one fails
netlists_differ = grep -h 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.log

# $(call synthesize_shell,TOP,BOXES,FILES,NETLIST): the level's own logic with
# the named units as black boxes and every register kept, for a comparison of
# releases; NETLIST.boxes gets the boxes' ports, which the checker reads
define synthesize_shell
	mkdir -p $(dir $(4))
	TOP=$(1) LIB_FILES="$(word 1,$(SLOW_LIBS))" TECH_LEF=$(TECH_LEF) THREADS=$(THREADS) BLACKBOXES="$(2)" RTL_FILES="$(3)" \
	NETLIST=$(4) $(SYNTHESIS) tools/synth_shell.tcl > $(4:.v=.log) 2>&1 || { tail -5 $(4:.v=.log); exit 1; }
	$(SYNTHESIS) ref --top $(1) --lib $(word 1,$(SLOW_LIBS)) $(2:%=--blackbox %) --boxes-by-parameters \
	  -o $(4:.v=.ref.v) $(3) > $(4:.v=.ref.log) 2>&1 || { tail -5 $(4:.v=.ref.log); exit 1; }
	mv $(4:.v=.ref.v).boxes $(4).boxes
endef

# $(call shells_equal,OLD,NEW,FOLDER,REPORT,CYCLES): two shells of a level
# equal at every output and box pin in every cycle after a reset held for
# CYCLES cycles of each clock, with registers free; what the shells do while
# the reset is held is not compared. Only an exit of 0 passes.
define shells_equal
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/old.v
	cp $(1).boxes $(3)/in/old.v.boxes
	cp $(2) $(3)/in/new.v
	cp $(2).boxes $(3)/in/new.v.boxes
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/old.v', 'in/old.v.boxes']" \
	  "  - ['in/new.v', 'in/new.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(realpath $(word 1,$(SLOW_LIBS)))]" \
	  "mode: reset" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(CLOCKS))]" \
	  "reset: {$(subst $(eval) ,: 0$(comma) ,$(strip $(RESETS))): 0}" \
	  "reset_cycles: $(5)" \
	  "settle_on: each_clock" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "max_reported_differences: 100000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  $(if $(word 2,$(CLOCKS)),"control_rule: off") \
	  > $(3)/job.yaml
	cd "$$(realpath $(3))" && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	grep -E 'Verdict' $(3)/eqcheck.log > $(4).part || { tail -5 $(3)/eqcheck.log; echo "FAIL  no verdict in $(3)/eqcheck.log"; exit 1; }
	test "$$(cat $(3)/status)" = 0 || { cat $(4).part; echo "FAIL  the shells differ, or no answer (exit $$(cat $(3)/status))"; exit 1; }
	mv $(4).part $(4)
	cat $(4)
endef
