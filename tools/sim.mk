# Testbench runs in Poppy
#
#   make sim-lane                 every run that designs/cdu_lane.json lists
#   make sim-top SIM_ONLY=test=r5 the runs whose plusargs contain test=r5
#   make sim-faults               the benches against designs with broken ports
#   make sim-gating-selftest      the 1.2 GHz grade's port gating rule on bad pulses
#   make sim-port-1200            the current-port runs on the 1.2 GHz grade's top
#   make sim-top SIM_PERIOD_NS=0.834 SIM_REG_PHASE_PS=300
#                                 at another clk period and reg_clk phase (the
#                                 top's benches put reg_clk's first rising edge
#                                 at SIM_REG_PHASE_PS; the lane's has no reg_clk)
#
# Runs and files come from the design descriptions. A run passes when Poppy
# exits 0 and the log ends with BENCH PASS. Runs that the sign-off starts from
# Verilator's random state (+verilator+rand+reset+2) get Poppy's random
# two-state start on the design instead, since Poppy otherwise runs in four states.

ifndef SIM_MK_READ
SIM_MK_READ = 1

SIM ?= poppy
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIM_OUT = $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.0
SIM_REG_PHASE_PS ?=
SIM_ONLY ?=
SIM_THREADS ?= 1
# The settings every run gets last
SIM_SETTINGS = +period_ns=$(SIM_PERIOD_NS)$(if $(SIM_REG_PHASE_PS), +reg_phase_ps=$(SIM_REG_PHASE_PS))

# The kit's model of the clock gate cell, which Poppy reads as it is, and the
# project's model of the register file macro
SIM_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACRO_MODELS = rtl/fakeregfile_128x64.sv

# The internal rules are bound into the design, which the sign-off's main
# bench may not do, so they come in here and in the sign-off's extra benches.
SIM_RULES.cdu_lane = tb/cdu_clock_gating_rules.sv tb/cdu_lane_rules.sv
SIM_RULES.cdu = $(SIM_RULES.cdu_lane) tb/cdu_top_rules.sv

$(SIM_OUT)/%.f: designs/%.json $(SIM_MACRO_MODELS) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' $< $(SIM_MACRO_MODELS) $(SIM_RULES.$*) > $@
	@echo "-v $(SIM_CELL_MODELS)" >> $@
	@echo "+define+CDU_RULES" >> $@

# sim_bench(design, bench top, design top)
define sim_bench
	@mkdir -p $(SIM_OUT)/$(1)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  designs/$(1).json | grep -e '$(SIM_ONLY)' > $(SIM_OUT)/$(1)/runs.txt || true
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  start=; \
	  case "$$plusargs" in *+verilator+rand+reset+2*) start="--two-state=random:$(SIM_SEED) --two-state-module $(3)";; esac; \
	  args=$$(echo "$$plusargs" | sed 's/+verilator+[^ ]*//g'); \
	  log=$(SIM_OUT)/$(1)/$$name.log; \
	  $(SIM) sim -f $(SIM_OUT)/$(1).f --timescale 1ns/1ps --top $(2) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$start \
	    $$args $(SIM_SETTINGS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "fail $$name (exit $$status), see $$log"; \
	    grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	done < $(SIM_OUT)/$(1)/runs.txt; \
	echo "$(1) bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: sim-lane sim-top
sim-lane: $(SIM_OUT)/cdu_lane.f
	$(call sim_bench,cdu_lane,cdu_lane_tb,cdu_lane)

sim-top: $(SIM_OUT)/cdu.f
	$(call sim_bench,cdu,cdu_tb,cdu)

# Fault runs: a wrapper in tb/faults stands in for the design, around the real
# one under another name, and breaks one promise of its ports. Each run must
# fail with the message given, and the wrapper with no fault must pass.
#   level fault test message
SIM_FAULTS = \
  cdu_lane:0:basic:BENCH.PASS \
  cdu_lane:1:basic:without.a.current.credit \
  cdu_lane:2:basic:before.the.clear \
  cdu_lane:3:basic:part_credit.with.no.word \
  cdu_lane:4:basic:lane_ready.high.with.particle \
  cdu_lane:5:basic:lane_ready.high.with.beat \
  cdu_lane:6:basic:beat.0:.got \
  cdu_lane:7:basic:watchdog \
  cdu_lane:8:same_cell:neither.9.nor.18 \
  cdu_lane:9:basic:overflow:.a.word.pushed \
  cdu_lane:10:basic:credit_limit:.the.flush.engine.holds \
  cdu_lane:11:basic:underflow:.a.pop \
  cdu_lane:12:basic:exclusive_issue:.a.deposit \
  cdu_lane:13:basic:release_full:.slot.0.released \
  cdu_lane:14:basic:land_empty:.a.row.landed \
  cdu_lane:15:basic:clear_alone:.plane.operations \
  cdu:0:match:BENCH.PASS \
  cdu:1:match:changed.while.c_ready.was.low \
  cdu:2:rst:p_ready.high.while.CONTROL.ENABLE \
  cdu:3:regrst:reg_ack.rose.with.no.request \
  cdu:4:match:reg_rdata.changed \
  cdu:5:regrst:reg_ack.fell.while.reg_req \
  cdu:6:match:p_ready.high.while.CONTROL.ENABLE \
  cdu:7:rst:beyond.the.0.expected \
  cdu:8:workload:neither.9.nor.4.5 \
  cdu:9:r5:matches.no.split \
  cdu:10:match:credit_limit:.the.flush.engine.holds \
  cdu:11:sustained:cycles.without.a.beat.between.its.beats \
  cdu:12:ready_edges:beat.shown.with.every.expected.beat.taken \
  cdu:13:ready_pattern:ready.pattern.at.lane.0.s.first.beat:.beats.0.0.2.3.3.4.taken \
  cdu:14:first_cycle:beat.shown.with.every.expected.beat.taken..0.

$(SIM_OUT)/faults/%.f: designs/%.json $(SIM_MACRO_MODELS) FORCE
	@mkdir -p $(@D)
	@sed -E 's/^module $* ?(\(|#)/module $*_true \1/' rtl/$*.sv > $(@D)/$*_true.sv
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  files = [sys.argv[2] if f == "rtl/" + sys.argv[3] + ".sv" else f for f in d["files"]]; \
	  print("\n".join(files + sys.argv[4:] + ["tb/faults/" + sys.argv[3] + "_fault.sv"] + d["bench"]["files"]))' \
	  $< $(@D)/$*_true.sv $* $(SIM_MACRO_MODELS) $(SIM_RULES.$*) > $@
	@echo "-v $(SIM_CELL_MODELS)" >> $@
	@echo "+define+CDU_RULES" >> $@

.PHONY: sim-faults
sim-faults: $(SIM_OUT)/faults/cdu_lane.f $(SIM_OUT)/faults/cdu.f
	@passed=0; failed=0; \
	for entry in $(SIM_FAULTS); do \
	  level=$$(echo $$entry | cut -d: -f1); fault=$$(echo $$entry | cut -d: -f2); \
	  test=$$(echo $$entry | cut -d: -f3); message=$$(echo $$entry | cut -d: -f4-); \
	  log=$(SIM_OUT)/faults/$$level.fault$$fault.log; \
	  $(SIM) sim -f $(SIM_OUT)/faults/$$level.f --timescale 1ns/1ps --top $${level}_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    +test=$$test +fault=$$fault $(SIM_SETTINGS) > $$log 2>&1 < /dev/null; \
	  if grep -q -E "$$message" $$log && { [ $$fault -ne 0 ] || [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; }; then \
	    passed=$$((passed + 1)); echo "pass $$level fault $$fault"; \
	  else \
	    failed=$$((failed + 1)); echo "fail $$level fault $$fault: no '$$message' in $$log"; \
	  fi; \
	done; \
	echo "fault runs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Current-port runs on the 1.2 GHz grade's top, one by one, from its own file
# list and the grade's bench tree, at its clk period, without the internal
# rules. The sign-off's bench check runs them in turn, as the main bench's
# current_port run, so this is the quick run while the port is worked on.
SIM_PORT_RUNS = +test=sustained +test=ready_pattern +test=ready_edges +test=first_cycle
SIM_PORT_OUT = $(SIM_OUT)/cdu_1200_port

$(SIM_PORT_OUT)/bench.f: designs/cdu_1200.json $(SIM_MACRO_MODELS) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' $< $(SIM_MACRO_MODELS) > $@
	@echo "-v $(SIM_CELL_MODELS)" >> $@

.PHONY: sim-port-1200
sim-port-1200: grade-1200-tree $(SIM_PORT_OUT)/bench.f
	@period=$$(python3 -c 'import json; print(json.load(open("designs/cdu_1200.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	for run in $(SIM_PORT_RUNS); do \
	  log=$(SIM_PORT_OUT)/$${run#+}.log; \
	  $(SIM) sim -f $(SIM_PORT_OUT)/bench.f --timescale 1ns/1ps --top cdu_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$run +period_ns=$$period > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $${run#+} at $$period ns"; \
	  else \
	    failed=$$((failed + 1)); echo "fail $${run#+} (exit $$status), see $$log"; \
	    grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-port-1200: PASS"; else echo "sim-port-1200: FAIL, $$failed of $(words $(SIM_PORT_RUNS)) runs"; exit 1; fi

# Gating rule of the 1.2 GHz grade's current port, bound into a module that
# only carries the names it reads (tests/cases/gating_1200). The good mode
# must pass, and each bad mode must fail once for every pulse it prints.
SIM_GATING_CASE = tests/cases/gating_1200
SIM_GATING_OUT = $(SIM_OUT)/gating_1200

.PHONY: sim-gating-selftest
sim-gating-selftest:
	@mkdir -p $(SIM_GATING_OUT)
	@status=0; \
	for entry in good:0:none first:1:first second:2:second; do \
	  mode=$${entry%%:*}; gate=$$(echo $$entry | cut -d: -f2); \
	  log=$(SIM_GATING_OUT)/$$mode.log; \
	  $(SIM) sim tb/cdu_clock_gating_rules.sv tb/cdu_top_rules.sv $(SIM_GATING_CASE)/cdu_current_path.sv \
	    $(SIM_GATING_CASE)/gating_tb.sv -v $(SIM_CELL_MODELS) +define+CDU_GRADE_1200 --timescale 1ns/1ps \
	    --top gating_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +mode=$$mode > $$log 2>&1 < /dev/null; \
	  exit_status=$$?; \
	  pulses=$$(sed -n 's/^gating_tb: mode [a-z]*, [0-9]* gated pulses, \([0-9]*\) of them.*/\1/p' $$log); \
	  caught=$$(grep -c "clock gating: current path .* $$gate pulsed with its condition false" $$log); \
	  if ! grep -q '^BENCH PASS$$' $$log || [ -z "$$pulses" ]; then \
	    echo "fail $$mode: the bench did not finish, see $$log"; status=1; \
	  elif [ $$mode = good ] && [ $$exit_status -eq 0 ] && ! grep -q 'clock gating' $$log; then \
	    echo "pass good: no rule error"; \
	  elif [ $$mode != good ] && [ $$exit_status -ne 0 ] && [ $$pulses -gt 0 ] && [ $$caught -eq $$pulses ]; then \
	    echo "pass $$mode: the rule failed at all $$pulses pulses with gate $$gate disabled"; \
	  else \
	    echo "fail $$mode: exit $$exit_status, $$caught rule errors for $$pulses bad pulses, see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "sim-gating-selftest: PASS"; else echo "sim-gating-selftest: FAIL"; fi; \
	exit $$status

.PHONY: FORCE
FORCE:

endif
