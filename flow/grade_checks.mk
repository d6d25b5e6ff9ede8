# Own checks of the 1.2 GHz grade
#
#   make grade-checks           every own check on the grade's routed lane and top
#   make grade-view             the grade's layouts shown under the names the checks read
#   make grade-parasitics       the sign-off's export and parasitics of both levels
#   make grade-checks-selftest  each check, with the grade's settings, on bad inputs
#   make bus-plan-1200          the bus plan's tables of the grade, in doc/generated/grade_1200
#   make port-budgets-1200      the port budgets' tables of the grade, in the same folder
#   make reports-selftest-1200  both reports failing on their bad inputs with the grade's settings
#
# The checks are the released ones with the grade's constraints, floorplan,
# spare regions, pair pitch and port budgets, timed with the sign-off's own
# netlists and parasitics. make signoff runs GRADE_OWN_CHECKS with
# grade_check_settings, and passes its own sign-off folders as
# GRADE_SIGNOFF_LANE and GRADE_SIGNOFF_TOP.

GRADE_VIEW ?= $(BUILD)/grade_view
GRADE_CHECKS ?= $(BUILD)/checks_grade

# Layouts
# The lane's folder is shown whole. The top's final stage is shown under the
# routed top's names, as release 1.3's view does, and its abstract and timing
# views are read where the top's flow writes them.
GRADE_LANE_BUILD ?= $(BUILD)/cdu_lane_1200
GRADE_LANE_STAGE ?= 9_final
GRADE_TOP_BUILD ?= $(BUILD)/cdu_1200
GRADE_TOP_STAGE ?= 10_final
GRADE_TOP_DB ?= $(GRADE_TOP_BUILD)/$(GRADE_TOP_STAGE).odb
GRADE_TOP_DEF ?= $(GRADE_TOP_BUILD)/$(GRADE_TOP_STAGE).def
GRADE_TOP_NETLIST ?= $(GRADE_TOP_BUILD)/$(GRADE_TOP_STAGE).v
GRADE_TOP_SPEF ?= $(GRADE_TOP_BUILD)/$(GRADE_TOP_STAGE).spef
GRADE_TOP_GDS ?= $(GRADE_TOP_BUILD)/$(GRADE_TOP_STAGE).gds
GRADE_TOP_VIEWS ?= $(GRADE_TOP_BUILD)
GRADE_FLOORPLAN_DB ?= $(GRADE_LANE_BUILD)/2_floorplan.odb

grade_lane_shown = $(addprefix $(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE),.odb .def)
grade_top_shown = $(GRADE_TOP_DB):8_drt.odb $(GRADE_TOP_DEF):8_drt.def $(GRADE_TOP_NETLIST):8_drt.v \
  $(GRADE_TOP_SPEF):8_drt.spef $(GRADE_TOP_GDS):9_final.gds

.PHONY: grade-view grade-parasitics grade-views grade-liberty grade-unchanged grade-checks grade-checks-selftest

grade-view:
	@for file in $(grade_lane_shown) $(foreach pair,$(grade_top_shown),$(word 1,$(subst :, ,$(pair)))); do \
	  test -s $$file || { echo "grade_view: FAIL missing $$file"; exit 1; }; \
	done
	@rm -rf $(GRADE_VIEW) && mkdir -p $(GRADE_VIEW)/cdu
	@ln -sfn $(abspath $(GRADE_LANE_BUILD)) $(GRADE_VIEW)/cdu_lane
	@$(foreach pair,$(grade_top_shown),ln -sfn $(abspath $(word 1,$(subst :, ,$(pair)))) $(GRADE_VIEW)/cdu/$(word 2,$(subst :, ,$(pair))) &&) true
	@echo "grade_view: lane $(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE), top $(GRADE_TOP_DB), in $(GRADE_VIEW)"

# The sign-off's parasitics
# Its slack check exports each level and extracts it as the full sign-off
# does, into a folder of its own. A level runs again only when its layout or
# configuration changes. make signoff has both from its full runs instead.
GRADE_LANE_CONFIG ?= signoff/cdu_lane_1200.toml
GRADE_TOP_CONFIG ?= signoff/cdu_1200.toml
GRADE_SIGNOFF_LANE ?= $(SIGNOFF_OUT)/grade_lane
GRADE_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/grade_top

# grade_parasitics(level, configuration, layout, folder)
define grade_parasitics
$(GRADE_CHECKS)/parasitics_$(1).inputs: STAMP_FILES = $(2) $(3)
$(GRADE_CHECKS)/parasitics_$(1).inputs: STAMP_SETTINGS = $(SIGNOFF) --only slack -j $(CHECK_THREADS) --out $(4)
$(4)/parasitics/SS.spef: $(GRADE_CHECKS)/parasitics_$(1).inputs
	@echo "grade: the sign-off's parasitics of the $(1) from $(2)"
	@mkdir -p $(dir $(4))
	@$(SIGNOFF) run $(2) --only slack -j $(CHECK_THREADS) --out $(4) > $(4).log 2>&1; \
	  grep -h '^figures:' $(4).log; \
	  test -s $$@ || { tail -n 20 $(4).log; echo "grade: FAIL no parasitics in $$@"; exit 1; }
endef
$(eval $(call grade_parasitics,lane,$(GRADE_LANE_CONFIG),$(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).def,$(GRADE_SIGNOFF_LANE)))
$(eval $(call grade_parasitics,top,$(GRADE_TOP_CONFIG),$(GRADE_TOP_DEF),$(GRADE_SIGNOFF_TOP)))

grade-parasitics: $(GRADE_SIGNOFF_LANE)/parasitics/SS.spef $(GRADE_SIGNOFF_TOP)/parasitics/SS.spef

# Views for timing
# Each level's netlist as the sign-off exported it, beside its parasitics,
# so that their names agree. The platform has one set of extraction rules, so
# SS.spef must equal TT.spef and FF.spef and then serves every corner. The
# export must show the layout in the view: its die, components and nets are
# compared with the shown DEF's.
GRADE_VIEWS = $(GRADE_CHECKS)/signoff_views

# grade_signoff_views(name, sign-off folder, shown DEF)
define grade_signoff_views
	@for file in layout/final.v layout/final.def parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	  test -s $(2)/$$file || { echo "grade_views: FAIL missing $(2)/$$file"; exit 1; }; \
	done
	@cmp -s $(2)/parasitics/SS.spef $(2)/parasitics/TT.spef && cmp -s $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef \
	  || { echo "grade_views: FAIL the sign-off's SS, TT and FF parasitics in $(2) differ"; exit 1; }
	@outline() { grep -m 4 -E '^(DIEAREA|COMPONENTS|SPECIALNETS|NETS) ' $$1; }; \
	  exported=$$(outline $(2)/layout/final.def); shown=$$(outline $(3)); \
	  [ -n "$$shown" ] && [ "$$exported" = "$$shown" ] \
	  || { echo "grade_views: FAIL the sign-off's layout in $(2) is not $(3):"; echo "$$exported"; echo "$$shown"; exit 1; }
	@ln -sfn $(abspath $(2))/layout/final.v $(GRADE_VIEWS)/$(1).v
	@ln -sfn $(abspath $(2))/parasitics/SS.spef $(GRADE_VIEWS)/$(1).spef
	@echo "extracted by the sign-off ($(2))" > $(GRADE_VIEWS)/$(1).kind
endef

# The layouts are hashed here and again after the last check, since the
# grade's build folders may be written while the checks read them.
GRADE_HASHED = $(grade_lane_shown) $(GRADE_TOP_DB) $(GRADE_TOP_DEF) \
  $(addprefix $(GRADE_TOP_VIEWS)/,cdu.lef cdu_ss.lib cdu_tt.lib cdu_ff.lib) \
  $(foreach folder,$(GRADE_SIGNOFF_LANE) $(GRADE_SIGNOFF_TOP),$(folder)/layout/final.v $(folder)/parasitics/SS.spef)

grade-views: grade-view
	@rm -rf $(GRADE_VIEWS) && mkdir -p $(GRADE_VIEWS)
	$(call grade_signoff_views,lane,$(GRADE_SIGNOFF_LANE),$(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).def)
	$(call grade_signoff_views,top,$(GRADE_SIGNOFF_TOP),$(GRADE_TOP_DEF))
	@for file in $(GRADE_HASHED); do test -s $$file || { echo "grade_views: FAIL missing $$file"; exit 1; }; done
	@sha256sum $(GRADE_HASHED) > $(GRADE_VIEWS)/layouts.sha256
	@echo "grade_views: PASS netlists and SS parasitics of $(GRADE_SIGNOFF_LANE) and $(GRADE_SIGNOFF_TOP), one SPEF for SS, TT and FF"

# After the last check
grade-unchanged:
	@test -s $(GRADE_VIEWS)/layouts.sha256 || { echo "grade_layouts: FAIL no hashes in $(GRADE_VIEWS), run grade-views first"; exit 1; }
	@sha256sum --check --quiet $(GRADE_VIEWS)/layouts.sha256 \
	  || { echo "grade_layouts: FAIL a layout or the sign-off's views changed while the checks ran"; exit 1; }
	@echo "grade_layouts: PASS the $$(wc -l < $(GRADE_VIEWS)/layouts.sha256) layout, view and parasitics files are those that grade-views hashed"

# The top's Liberty against flat timing
# As for release 1.3: the port arcs timed from the top's abstract and timing
# view of each corner, and flat from both levels' netlists and parasitics.
GRADE_ARCS = $(GRADE_CHECKS)/liberty_arcs

grade-liberty:
	@rm -rf $(GRADE_ARCS) && mkdir -p $(GRADE_ARCS)
	@for corner in ss tt ff; do for side in liberty flat; do \
	  env SIDE=$$side CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(GRADE_ARCS) OUTPUT=$(GRADE_ARCS)/arcs_$${side}_$$corner.txt \
	    TOP_LEF=$(GRADE_TOP_VIEWS)/cdu.lef TOP_LIB=$(GRADE_TOP_VIEWS)/cdu_$$corner.lib \
	    TOP_NETLIST=$(GRADE_VIEWS)/top.v TOP_SPEF=$(GRADE_VIEWS)/top.spef \
	    LANE_NETLIST=$(GRADE_VIEWS)/lane.v LANE_SPEF=$(GRADE_VIEWS)/lane.spef \
	    $(PNR_RUN) checks/liberty_arcs.tcl > $(GRADE_ARCS)/arcs_$${side}_$$corner.log 2>&1 \
	    || { tail -n 5 $(GRADE_ARCS)/arcs_$${side}_$$corner.log; echo "liberty_arcs: FAIL $$side arcs at $$corner not measured"; exit 1; }; \
	done; done
	@awk -f checks/liberty_arcs.awk $(GRADE_ARCS)/arcs_liberty_*.txt $(GRADE_ARCS)/arcs_flat_*.txt > $(GRADE_ARCS)/liberty_arcs.txt \
	  || { cat $(GRADE_ARCS)/liberty_arcs.txt; echo "liberty_arcs: FAIL"; exit 1; }
	@cat $(GRADE_ARCS)/liberty_arcs.txt
	@echo "liberty_arcs: PASS the grade's top Liberty of $(GRADE_TOP_VIEWS) timed beside flat timing at SS, TT and FF"

# Settings
# Every path is passed whole, since the checks see the view folder as BUILD.
GRADE_PAIR_PITCH = 86.40
GRADE_PORT_BUDGETS = period=833 in_max=430 out_max=600
GRADE_SPARES = checks/spares_1200.json
grade_paths = GRADE_VIEW GRADE_CHECKS GRADE_LANE_BUILD GRADE_LANE_STAGE GRADE_TOP_DB GRADE_TOP_DEF GRADE_TOP_NETLIST \
  GRADE_TOP_SPEF GRADE_TOP_GDS GRADE_TOP_VIEWS GRADE_FLOORPLAN_DB GRADE_SIGNOFF_LANE GRADE_SIGNOFF_TOP

grade_check_settings = BUILD=$(GRADE_VIEW) CHECK_BUILD=$(GRADE_CHECKS) REPORT_BUILD=$(GRADE_CHECKS)/reports \
  REPORT_DOCS=$(GRADE_CHECKS)/reports/docs REPORT_CPUS=$(CHECK_CPUS) REPORT_THREADS=$(CHECK_THREADS) \
  TOP_SDC_FILE=$(TOP_1200_SDC) REPORT_TOP_SDC=$(TOP_1200_SDC) REPORT_LANE_SDC=$(LANE_1200_SDC) \
  REPORT_BUDGETS="$(GRADE_PORT_BUDGETS)" CHECK_VIEWS=$(GRADE_VIEWS) REPORT_SHOWN_VIEWS=$(GRADE_VIEWS) \
  LATENCY_SUSTAINED=1 UTIL_FLOORPLAN_DB=$(GRADE_FLOORPLAN_DB) UTIL_SETTINGS=$(LANE_1200_FLOW)/floorplan_settings.tcl \
  CHANNELS_PITCH=$(GRADE_PAIR_PITCH) SPARES_SETTINGS=$(GRADE_SPARES) \
  SPARES_LANE_DB=$(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).odb SPARES_TOP_DB=$(GRADE_TOP_DB) \
  $(foreach name,$(grade_paths),$(name)=$($(name)))

GRADE_OWN_CHECKS = grade-views $(ECO2_OWN_CHECKS) grade-liberty grade-extractions-check grade-unchanged

# Each check runs into a log of its own, and the summary takes its verdict.
grade-checks: grade-parasitics
	@mkdir -p $(GRADE_CHECKS) && rm -f $(GRADE_CHECKS)/summary.txt
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  log=$(GRADE_CHECKS)/$$check.log; \
	  $(MAKE) --no-print-directory $$check $(grade_check_settings) > $$log 2>&1 || status=1; \
	  verdict=$$(grep -h -E '^[a-z_]+: (PASS|FAIL)' $$log | tail -n 1); \
	  echo "grade $$check: $${verdict:-no verdict, see $$log}" | tee -a $(GRADE_CHECKS)/summary.txt; \
	  case "$$verdict" in *": PASS"*) ;; *) status=1;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "grade-checks: PASS every own check of the grade"; \
	else echo "grade-checks: FAIL, logs in $(GRADE_CHECKS)"; fi; \
	exit $$status

# Self-test
# The released checks' cases and the grade's own, each run on the grade's
# layouts with the grade's settings.
grade-checks-selftest: grade-parasitics
	@$(MAKE) --no-print-directory grade-views $(grade_check_settings) | tail -n 1
	@status=0; \
	$(MAKE) --no-print-directory checks-selftest $(grade_check_settings) || status=1; \
	$(MAKE) --no-print-directory checks-selftest-grade $(grade_check_settings) CHECK_BUILD=$(GRADE_CHECKS)/grade_cases \
	  || status=1; \
	if [ $$status -eq 0 ]; then echo "grade-checks-selftest: PASS, every check failed on its bad inputs with the grade's settings"; \
	else echo "grade-checks-selftest: FAIL"; fi; \
	exit $$status

# Bus plan and port budgets of the grade
# The released reports with the grade's settings, on the views that
# grade-views shows, so that they time the sign-off's netlists and parasitics
# as the own checks do. The tables go to doc/generated/grade_1200, and the
# layouts are hashed again at the end.
GRADE_REPORT_DOCS ?= doc/generated/grade_1200

.PHONY: bus-plan-1200 port-budgets-1200
bus-plan-1200 port-budgets-1200: grade-parasitics
	@$(MAKE) --no-print-directory grade-views $(grade_check_settings)
	@mkdir -p $(GRADE_REPORT_DOCS)
	@$(MAKE) --no-print-directory $(patsubst %-1200,%,$@) $(grade_check_settings) \
	  REPORT_DOCS=$(GRADE_REPORT_DOCS) REPORT_TARGET=$@
	@$(MAKE) --no-print-directory grade-unchanged $(grade_check_settings)

# The reports' bad inputs with the grade's settings, on the work folders of
# the last bus-plan-1200 and port-budgets-1200
.PHONY: reports-selftest-1200
reports-selftest-1200: grade-parasitics
	@$(MAKE) --no-print-directory grade-views $(grade_check_settings)
	@$(MAKE) --no-print-directory reports-selftest $(grade_check_settings)

# Both extractions
# The grade's levels are timed by the sign-off's timer on the final DEF once
# with the router's own parasitics, which the hand-off gives, and once with
# the sign-off's, at SS and FF in both modes. The router's extraction reads
# about a tenth more capacitance on the top's nets, so both must show no
# negative slack.
# The lane's views are read from GRADE_LANE_BUILD, which the checks' settings
# pass whole, since the checks see the view folder as BUILD.
GRADE_EXTRACTIONS ?= $(GRADE_CHECKS)/extractions
grade_lane_lefs = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)
grade_top_lefs = $(TECH_LEF) $(SC_LEFS) $(GRADE_LANE_BUILD)/cdu_lane.lef
grade_extraction_runs = $(foreach level,lane top,$(foreach source,router signoff,\
  $(foreach session,SS_func FF_func SS_shift FF_shift,$(GRADE_EXTRACTIONS)/$(level)/$(source)/$(session).tsv)))

# grade_timing(level, DEF, router's SPEF, sign-off folder, LEFs, SDC, lane views prefix)
define grade_timing
	@for source in router signoff; do \
	  mkdir -p $(GRADE_EXTRACTIONS)/$(1)/$$source; \
	  for session in SS_func FF_func SS_shift FF_shift; do \
	    corner=$${session%_*}; mode=$${session#*_}; \
	    spef=$$( [ $$source = router ] && echo $(3) || echo $(4)/parasitics/$$corner.spef ); \
	    lane_lib=$$( [ -n "$(7)" ] && echo $(7)_$$(echo $$corner | tr A-Z a-z).lib ); \
	    env LEVEL=$(if $(7),cdu,cdu_lane) DATABASE=$(2) LEFS="$(5)" SPEF=$$spef SDC=$(6) LANE_LIB=$$lane_lib \
	      CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	      OUTPUT=$(GRADE_EXTRACTIONS)/$(1)/$$source/$$session.tsv REPORT=$(GRADE_EXTRACTIONS)/$(1)/$$source/$$session.rpt \
	      $(OPENROAD) checks/path_classes.tcl > $(GRADE_EXTRACTIONS)/$(1)/$$source/$$session.log 2>&1 & \
	  done; \
	  wait; \
	done
endef

# grade-extractions makes the sign-off's parasitics first when they are out
# of date. The own checks of make signoff and grade-checks run
# grade-extractions-check, which only reads them: make signoff passes its
# whole runs' folders, which a partial run must not overwrite (run 40).
.PHONY: grade-extractions grade-extractions-check
grade-extractions: grade-parasitics
	@$(MAKE) --no-print-directory grade-extractions-check

grade-extractions-check:
	@for file in $(GRADE_SIGNOFF_LANE)/parasitics/SS.spef $(GRADE_SIGNOFF_LANE)/parasitics/FF.spef \
	  $(GRADE_SIGNOFF_TOP)/parasitics/SS.spef $(GRADE_SIGNOFF_TOP)/parasitics/FF.spef \
	  $(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).spef $(GRADE_TOP_SPEF) $(GRADE_LANE_BUILD)/cdu_lane.lef \
	  $(GRADE_LANE_BUILD)/cdu_lane_ss.lib $(GRADE_LANE_BUILD)/cdu_lane_ff.lib; do \
	  test -s $$file || { echo "extractions: FAIL missing $$file"; exit 1; }; \
	done
	@rm -rf $(GRADE_EXTRACTIONS) && mkdir -p $(GRADE_EXTRACTIONS)
	$(call grade_timing,lane,$(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).def,$(GRADE_LANE_BUILD)/$(GRADE_LANE_STAGE).spef,$(GRADE_SIGNOFF_LANE),$(grade_lane_lefs),$(LANE_1200_SDC),)
	$(call grade_timing,top,$(GRADE_TOP_DEF),$(GRADE_TOP_SPEF),$(GRADE_SIGNOFF_TOP),$(grade_top_lefs),$(TOP_1200_SDC),$(GRADE_LANE_BUILD)/cdu_lane)
	@$(PYTHON) checks/extractions.py --levels cdu_lane cdu -- $(grade_extraction_runs) > $(GRADE_EXTRACTIONS)/summary.txt; \
	  status=$$?; cat $(GRADE_EXTRACTIONS)/summary.txt; exit $$status
