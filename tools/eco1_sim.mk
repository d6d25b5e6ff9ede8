# Release 1.1 testbench runs in Poppy
#
#   make eco1-sim                    every run that designs/cdu_eco1.json lists
#   make eco1-sim SIM_ONLY=saturate  the runs whose plusargs contain saturate
#   make eco1-sim-preset             the saturate run with DROPPED preset near its bound
#
# Both run on the patched tree that eco1-tree builds, with the internal rules
# as in sim-top. The preset run passes when Poppy exits 0 and the log ends with
# BENCH PASS, and prints "eco1-sim-preset: FAIL" otherwise. It asks for
# +require_preset, because the bench otherwise falls back to the port checks
# where the preset module has no cdu_registers to bind to.

ifndef ECO1_SIM_MK_READ
ECO1_SIM_MK_READ = 1

SIM_RULES.cdu_eco1 = $(addprefix $(ECO1_TREE)/tb/,cdu_clock_gating_rules.sv cdu_lane_rules.sv cdu_top_rules.sv)
ECO1_PRESET_OUT = $(SIM_OUT)/cdu_eco1_preset

.PHONY: eco1-sim eco1-sim-preset
eco1-sim: $(ECO1_TREE)/stamp $(SIM_OUT)/cdu_eco1.f
	$(call sim_bench,cdu_eco1,cdu_tb,cdu)

# The preset module goes ahead of the bench, which needs its package.
$(ECO1_PRESET_OUT)/bench.f: designs/cdu_eco1.json $(SIM_MACRO_MODELS) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	  $< $(SIM_MACRO_MODELS) $(SIM_RULES.cdu_eco1) $(ECO1_TREE)/tb/cdu_dropped_preset.sv > $@
	@echo "-v $(SIM_CELL_MODELS)" >> $@
	@echo "+define+CDU_RULES" >> $@
	@echo "+define+CDU_PRESET" >> $@

eco1-sim-preset: $(ECO1_TREE)/stamp $(ECO1_PRESET_OUT)/bench.f
	@log=$(ECO1_PRESET_OUT)/test=saturate.log; \
	$(SIM) sim -f $(ECO1_PRESET_OUT)/bench.f --timescale 1ns/1ps --top cdu_tb --seed $(SIM_SEED) \
	  --threads $(THREADS) +test=saturate +require_preset $(SIM_SETTINGS) > $$log 2>&1 < /dev/null; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  grep -h '^saturate:' $$log; echo "eco1-sim-preset: PASS"; \
	else \
	  grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
	  echo "eco1-sim-preset: FAIL (exit $$status), see $$log"; exit 1; \
	fi

endif
