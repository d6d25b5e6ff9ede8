# Testbench runs in Poppy over clk periods and reg_clk phases
#
#   make sim-sweep                                   the whole matrix
#   make sim-sweep SWEEP_PERIODS=0.834 SWEEP_PHASES=0.5 SWEEP_CONFIGS=cdu_eco3 SWEEP_ONLY=late_tile
#   make sim-sweep-report                            the table of the last sweep, again
#
# Every bench that a sign-off configuration runs (its design's main bench and
# each [[extra_bench]], with their files, defines and plusargs as the
# configuration gives them) runs once for each run, clk period and reg_clk
# phase, each run with a log of its own in build/sim/sweep. The lane has no
# reg_clk, so its benches run once for each period. A phase is "default" (the
# bench's own, reg_clk's first rising edge at 3.7 ns) or a fraction f of the clk
# period: reg_clk's first rising edge at clk's first (300 ps) plus f periods,
# rounded to the 1 ps grid. At 0 and 0.5 edges of both clocks meet from the
# first reg_clk edge on at every period that divides 10 ns, and at the others
# they meet as clk drifts. The preset bench gets +require_preset, so that its
# saturate run cannot fall back to the port checks.
#
# Each word of SWEEP_ADDED_RUNS is one more run for every top bench (cdu_tb)
# but the preset bench, unless its configuration lists it already. So the
# current-port runs of the 1.2 GHz grade reach the benches of releases 1.0 to
# 1.3, whose configurations stay as released. Each Poppy run is held to
# SIM_THREADS threads, so the sweep takes SWEEP_JOBS x SIM_THREADS cores.
#
# A run passes when Poppy exits 0, the log has no BENCH FAIL, its last line is
# BENCH PASS, and the bench printed the period and phase it was given. The
# sweep fails on any failed run and on any run without a verdict.

ifndef SWEEP_MK_READ
SWEEP_MK_READ = 1

SWEEP_PERIODS ?= 1.0 0.834 0.833 0.9 0.8
SWEEP_PHASES ?= default 0 0.25 0.5 0.75
SWEEP_CONFIGS ?= cdu_lane cdu cdu_eco1 cdu_eco3 cdu_1200
SWEEP_ADDED_RUNS ?= +test=sustained +test=ready_pattern +test=ready_edges +test=first_cycle
SWEEP_ONLY ?=
SWEEP_JOBS ?= 4
SWEEP_OUT ?= $(SIM_OUT)/sweep

# Writes the .f files, one script for each run, and the list of runs.
define SWEEP_PLAN
import json, pathlib, shlex, sys, tomllib
out, seed, cells, periods, phases, configs, only, added, threads = sys.argv[1:10]
out = pathlib.Path(out)
jobs = out / "jobs"
jobs.mkdir(parents=True, exist_ok=True)
for old in jobs.glob("*.sh"):
    old.unlink()
runs = []
for config in configs.split():
    settings = tomllib.loads(pathlib.Path(f"signoff/{config}.toml").read_text())
    design = json.loads(pathlib.Path(settings["design"]).read_text())
    models = [path for macro in settings.get("macro", []) for path in macro.get("model", [])]
    benches = [("main", design["bench"]["top"], design["bench"]["files"], [], design["bench"]["plusargs"])]
    for extra in settings.get("extra_bench", []):
        defines = extra.get("defines", [])
        name = "preset" if "CDU_PRESET" in defines else "rules" if "CDU_RULES" in defines else f"extra{len(benches)}"
        benches.append((name, extra["top"], extra["files"], defines, extra["plusargs"]))
    has_reg_clk = any(clock["port"] == "reg_clk" for clock in design["clocks"])
    for bench, top, files, defines, plusargs in benches:
        if top == "cdu_tb" and bench != "preset":
            plusargs = plusargs + [run for run in added.split() if run not in plusargs]
        listing = out / f"{config}.{bench}.f"
        lines = design["files"] + models + files + [f"-v {cells}"] + [f"+define+{name}" for name in defines]
        listing.write_text("\n".join(lines) + "\n")
        for period in periods.split():
            period_ps = round(float(period) * 1000)
            for phase in (phases.split() if has_reg_clk else ["none"]):
                if phase == "none":
                    phase_ps = None
                elif phase == "default":
                    phase_ps = 3700
                else:
                    phase_ps = 300 + round(float(phase) * period_ps)
                for entry in plusargs:
                    if only and only not in entry:
                        continue
                    name = entry.lstrip("+").replace(" +", ",")
                    words = [word for word in entry.split() if not word.startswith("+verilator+")]
                    if "CDU_PRESET" in defines:
                        words.append("+require_preset")
                    start = []
                    if "+verilator+rand+reset+2" in entry.split():
                        start = [f"--two-state=random:{seed}", "--two-state-module", design["top"]]
                    words.append(f"+period_ns={period}")
                    settings_line = f"({period_ps} ps)"
                    if phase_ps is not None:
                        words.append(f"+reg_phase_ps={phase_ps}")
                        settings_line += f", reg_clk first rising edge at {phase_ps} ps"
                    folder = out / config / bench / f"period_{period}" / f"phase_{phase}"
                    folder.mkdir(parents=True, exist_ok=True)
                    log = folder / f"{name}.log"
                    command = ["poppy", "sim", "-f", str(listing), "--cache", str(out / "cache"),
                               "--threads", threads, "--build-threads", threads,
                               "--timescale", "1ns/1ps", "--top", top, "--seed", seed] + start + words
                    script = jobs / f"{len(runs):05d}.sh"
                    script.write_text(
                        f"rm -f {shlex.quote(str(log))}.verdict\n"
                        f"{shlex.join(command)}"
                        f" > {shlex.quote(str(log))} 2>&1 < /dev/null\n"
                        "status=$$?\n"
                        f"log={shlex.quote(str(log))}\n"
                        f"settings={shlex.quote(settings_line)}\n"
                        "if [ $$status -ne 0 ]; then verdict=\"fail: exit $$status\"; "
                        "elif grep -q 'BENCH FAIL' $$log; then verdict='fail: BENCH FAIL'; "
                        "elif [ \"$$(tail -n 1 $$log)\" != 'BENCH PASS' ]; then verdict='fail: no BENCH PASS at the end'; "
                        "elif ! grep -q -F \"$$settings\" $$log; then verdict='fail: period or phase not printed as given'; "
                        "else verdict=pass; fi\n"
                        "echo \"$$verdict\" > $$log.verdict\n")
                    runs.append("\t".join([config, bench, period, phase, name, str(log)]))
(out / "runs.tsv").write_text("\n".join(runs) + "\n")
print(f"sim-sweep: {len(runs)} runs planned")
endef
export SWEEP_PLAN

# Reads every verdict, prints the matrix of passed runs and each failure.
define SWEEP_REPORT
import collections, pathlib, sys
out = pathlib.Path(sys.argv[1])
listing = out / "runs.tsv"
if not listing.exists():
    sys.exit("sim-sweep: no runs.tsv; run make sim-sweep first")
rows = [line.split("\t") for line in listing.read_text().splitlines() if line]
cells = collections.defaultdict(lambda: [0, 0])
periods, phases, failures = [], [], []
for config, bench, period, phase, name, log in rows:
    if period not in periods:
        periods.append(period)
    if phase not in phases:
        phases.append(phase)
    verdict_file = pathlib.Path(log + ".verdict")
    verdict = verdict_file.read_text().strip() if verdict_file.exists() else "fail: no verdict"
    cell = cells[(config, bench, period, phase)]
    cell[1] += 1
    if verdict == "pass":
        cell[0] += 1
    else:
        errors = []
        if pathlib.Path(log).exists():
            errors = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
                      if line.startswith("ERROR") or "BENCH FAIL" in line][:2]
        failures.append((log, verdict, errors))
benches = list(dict.fromkeys((config, bench) for config, bench, *_ in rows))
print("bench           period  " + "  ".join(f"{phase:>9}" for phase in phases))
for config, bench in benches:
    for period in periods:
        counts = []
        for phase in phases:
            passed, total = cells.get((config, bench, period, phase), (0, 0))
            counts.append(f"{passed:>4}/{total:<4}" if total else f"{'-':>9}")
        print(f"{config + '.' + bench:<15} {period:>6}  " + "  ".join(counts))
for log, verdict, errors in failures:
    print(f"{verdict}: {log}")
    for line in errors:
        print("    " + line)
failed = len(failures)
print(f"sim-sweep: {len(rows) - failed} passed, {failed} failed")
sys.exit(1 if failed or not rows else 0)
endef
export SWEEP_REPORT

.PHONY: sim-sweep sim-sweep-report
sim-sweep: $(ECO1_TREE)/stamp $(ECO3_TREE)/stamp $(GRADE_1200_TREE)/stamp
	@mkdir -p $(SWEEP_OUT)
	@python3 -c "$$SWEEP_PLAN" $(SWEEP_OUT) $(SIM_SEED) $(SIM_CELL_MODELS) '$(SWEEP_PERIODS)' '$(SWEEP_PHASES)' \
	  '$(SWEEP_CONFIGS)' '$(SWEEP_ONLY)' '$(SWEEP_ADDED_RUNS)' $(SIM_THREADS)
	@start=$$(date +%s); \
	ls $(SWEEP_OUT)/jobs/ | sed 's|^|$(SWEEP_OUT)/jobs/|' | xargs -r -P $(SWEEP_JOBS) -n 1 bash; \
	echo "sim-sweep took $$(( ($$(date +%s) - start) / 60 )) min"
	@python3 -c "$$SWEEP_REPORT" $(SWEEP_OUT) | tee $(SWEEP_OUT)/report.txt; exit $${PIPESTATUS[0]}

sim-sweep-report:
	@python3 -c "$$SWEEP_REPORT" $(SWEEP_OUT)

endif
