# Release 1.3: metal-only ECO of the top on release 1.2's spares
#
#   make eco3-tree        release 1.1's patched tree with the patches eco/eco3_*
#   make eco3-synth       the patched top synthesized as release 1.1's was
#   make eco3             the top routed again in metal alone, extracted and streamed
#
# No file of releases 1.0 to 1.2 changes. The patched copy lives in the build
# folder, and every stage works on a database of its own in ECO3_BUILD.

ECO3_BUILD ?= $(BUILD)/cdu_eco3
ECO3_TREE = $(ECO3_BUILD)/tree
ECO3_PATCHES = $(sort $(wildcard eco/eco3_*.patch))
ECO3_FLOW = $(FLOW_DIR)/eco3

# Patched tree
# Release 1.1's patches first, then release 1.3's, each with no fuzz.
$(ECO3_TREE).inputs: STAMP_FILES = $(ECO1_PATCHES) $(ECO3_PATCHES) $(sort $(foreach folder,$(ECO1_COPIED),$(shell find $(folder) -type f)))
$(ECO3_TREE).inputs: STAMP_SETTINGS = patches=$(ECO1_PATCHES) $(ECO3_PATCHES)
$(ECO3_TREE)/stamp: $(ECO3_TREE).inputs
	@rm -rf $(ECO3_TREE) && mkdir -p $(ECO3_TREE)
	@cp -r $(ECO1_COPIED) $(ECO3_TREE)/
	@for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO3_TREE) < $$patch \
	    || { echo "eco3: $$patch does not apply to release 1.1's patched files"; exit 1; }; \
	done
	@find $(ECO3_TREE) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco3: patch left stray files"; exit 1; } || true
	@echo "eco3: patched tree from $(words $(ECO1_PATCHES) $(ECO3_PATCHES)) patches" > $@

.PHONY: eco3-tree
eco3-tree: $(ECO3_TREE)/stamp

# Synthesis
# The patched top goes through release 1.1's synthesis script, settings and
# constraints. Its netlist is what equiv proves the metal fix against.
cdu_eco3.level = cdu
cdu_eco3.rtl = $(addprefix $(ECO3_TREE)/,$(TOP_RTL))
cdu_eco3.sdc = $(ECO1_FLOW_SDC)
cdu_eco3.params =
cdu_eco3.blackboxes = cdu_lane
cdu_eco3.clocks = clk reg_clk

$(ECO3_BUILD)/1_synth.inputs: $(ECO3_TREE)/stamp $(ECO1_FLOW_SDC)

.PHONY: eco3-synth
eco3-synth: $(ECO3_BUILD)/1_synth.v

# Stages
# Release 1.2's routed top, with release 1.2's lanes, is the start. Each
# stage reads the database of the one before and writes its own, with its log
# in logs/. No stage adds, removes or moves a cell.
ECO3_START = $(ECO2_TOP)/5_fill.odb
ECO3_START_SPEF = $(ECO2_TOP)/9_eco.spef
ECO3_PATCH = $(ECO3_FLOW)/patch.json

eco3_environment = LEVEL=cdu BUILD_DIR=$(ECO3_BUILD) FLOW_DIR=$(ECO3_FLOW) ECO2_FLOW_DIR=$(ECO2_FLOW) \
  TOP_FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  START_DB=$(ECO3_START) START_SPEF=$(ECO3_START_SPEF) \
  LANE_LEF=$(ECO2_LANE_LEF) LANE_LIB=$(ECO2_LANE_LIB) LANE_LIB_FF=$(ECO2_LANE_LIB_FF)
eco3_common = $(ECO3_FLOW)/common.tcl $(ECO2_FLOW)/common.tcl $(TOP_FLOW)/common.tcl $(TOP_SDC) \
  $(ECO2_LANE_LEF) $(ECO2_LANE_LIB) $(ECO2_LANE_LIB_FF)

# eco3_stage(stage, settings)
define eco3_stage
	@mkdir -p $(ECO3_BUILD)/logs
	@echo "eco3 stage $(1)"
	@start=$$(date +%s); \
	$(eco3_environment) $(2) $(PNR) $(ECO3_FLOW)/$(1).tcl > $(ECO3_BUILD)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(ECO3_BUILD)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO3_BUILD)/logs/$(1).log; exit $$status; fi
endef

# The patch on spares, with its proofs
ECO3_MAPPED = $(addprefix $(ECO3_BUILD)/,patch.tcl mapping.txt spares_used.txt nets_patched.txt)
$(eval $(call stage_inputs,$(ECO3_BUILD)/patch.tcl,$(ECO3_BUILD)/1_synth.v $(ECO2_TOP)/9_eco.v $(ECO2_TOP)/9_eco.def \
  $(ECO3_PATCH) $(ECO2_SETTINGS) $(ECO3_FLOW)/map_spares.py $(ECO1_FLOW)/patch_cones.py))
$(ECO3_MAPPED) &: $(ECO3_BUILD)/patch.inputs
	@echo "eco3 map"
	@mkdir -p $(ECO3_BUILD)/logs
	@$(PYTHON) $(ECO3_FLOW)/map_spares.py --patch $(ECO3_PATCH) --routed $(ECO2_TOP)/9_eco.v --def $(ECO2_TOP)/9_eco.def \
	  --new $(ECO3_BUILD)/1_synth.v --liberty $(ECO1_LIBS_SS) --settings $(ECO2_SETTINGS) \
	  --tcl $(ECO3_BUILD)/patch.tcl --report $(ECO3_BUILD)/mapping.txt --used $(ECO3_BUILD)/spares_used.txt \
	  --touched $(ECO3_BUILD)/nets_patched.txt > $(ECO3_BUILD)/logs/1_map.log 2>&1 \
	  || { tail -n 20 $(ECO3_BUILD)/logs/1_map.log; exit 1; }
	@tail -n 1 $(ECO3_BUILD)/logs/1_map.log

$(eval $(call stage_inputs,$(ECO3_BUILD)/2_connect.odb,$(ECO3_START) $(ECO3_START_SPEF) $(ECO3_MAPPED) \
  $(ECO3_FLOW)/2_connect.tcl $(eco3_common)))
$(ECO3_BUILD)/2_connect.odb:
	$(call eco3_stage,2_connect)

$(eval $(call stage_inputs,$(ECO3_BUILD)/3_grt.odb,$(ECO3_BUILD)/2_connect.odb $(ECO3_FLOW)/3_grt.tcl $(eco3_common)))
$(ECO3_BUILD)/3_grt.odb:
	$(call eco3_stage,3_grt)

# The detailed route holds the nets near the patch, and the splice takes the
# routed nets back into the connected database. Only the wires that the
# reach leaves free beside the rewired cells may be redrawn.
ECO3_FREE_REACH_UM = 0

$(eval $(call stage_inputs,$(ECO3_BUILD)/4_drt_held.def,$(ECO3_BUILD)/3_grt.odb $(ECO3_FLOW)/4_drt.tcl $(eco3_common),$(ECO3_FREE_REACH_UM)))
$(ECO3_BUILD)/4_drt_held.def $(ECO3_BUILD)/4_drt_wires.tcl $(ECO3_BUILD)/nets_free.txt &: $(ECO3_BUILD)/4_drt_held.inputs
	$(call eco3_stage,4_drt,FREE_REACH_UM=$(ECO3_FREE_REACH_UM))

$(eval $(call stage_inputs,$(ECO3_BUILD)/5_splice.odb,$(ECO3_BUILD)/4_drt_wires.tcl $(ECO3_BUILD)/nets_free.txt \
  $(ECO3_FLOW)/5_splice.tcl $(eco3_common)))
$(ECO3_BUILD)/5_splice.odb $(ECO3_BUILD)/9_eco.def $(ECO3_BUILD)/9_eco.v &: $(ECO3_BUILD)/5_splice.inputs
	$(call eco3_stage,5_splice)

$(eval $(call stage_inputs,$(ECO3_BUILD)/6_rcx.odb,$(ECO3_BUILD)/5_splice.odb $(ECO3_FLOW)/6_rcx.tcl $(eco3_common)))
$(ECO3_BUILD)/6_rcx.odb $(ECO3_BUILD)/9_eco.spef &: $(ECO3_BUILD)/6_rcx.inputs
	$(call eco3_stage,6_rcx)

.PHONY: eco3-map eco3-connect eco3-route eco3-rcx
eco3-map: $(ECO3_MAPPED)
eco3-connect: $(ECO3_BUILD)/2_connect.odb
eco3-route: $(ECO3_BUILD)/5_splice.odb
eco3-rcx: $(ECO3_BUILD)/6_rcx.odb

# Stream out
# As release 1.2's top, with the technology file's LEF paths counted from the
# ECO's folder and release 1.2's lane merged eight times.
$(ECO3_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO2_LANE_LEF)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO2_LANE_LEF) \
	  --reference-dir $(ECO3_BUILD)

$(ECO3_BUILD)/9_stream.inputs: STAMP_FILES = $(ECO3_BUILD)/9_eco.def $(ECO3_BUILD)/klayout.lyt $(ECO2_LANE_GDS)
$(ECO3_BUILD)/9_stream.inputs: $(ECO3_BUILD)/9_eco.def $(ECO3_BUILD)/klayout.lyt $(ECO2_LANE_GDS)
$(ECO3_BUILD)/9_final.gds: $(ECO3_BUILD)/9_stream.inputs
	@echo "eco3 stream"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=cdu -rd in_def=$(ECO3_BUILD)/9_eco.def \
	  -rd tech_file=$(ECO3_BUILD)/klayout.lyt \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO2_LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO3_BUILD)/logs/9_stream.log 2>&1 \
	  || { tail -n 20 $(ECO3_BUILD)/logs/9_stream.log; rm -f $@; exit 1; }

.PHONY: eco3 eco3-gds
eco3-gds: $(ECO3_BUILD)/9_final.gds $(ECO3_BUILD)/6_rcx.odb
eco3: eco2-lane-views eco3-gds

# Timing before and after
# One session a corner and mode, on release 1.2's routed top and on the
# patched one, each with its own extracted parasitics.
ECO3_PATHS = $(ECO3_BUILD)/paths.txt

$(ECO3_PATHS): $(ECO3_BUILD)/6_rcx.odb $(ECO3_FLOW)/paths.tcl
	@rm -f $@.new
	@for side in release eco; do \
	  if [ $$side = release ]; then database=$(ECO3_START); spef=$(ECO3_START_SPEF); \
	  else database=$(ECO3_BUILD)/5_splice.odb; spef=$(ECO3_BUILD)/9_eco.spef; fi; \
	  for corner in SS FF; do for mode in func shift; do \
	    $(eco3_environment) DATABASE=$$database SPEF=$$spef CORNER=$$corner MODE=$$mode \
	      NETS=$(ECO3_BUILD)/nets_touched.txt REGISTERS=$(ECO3_BUILD)/registers_patched.txt \
	      REPORT=$(ECO3_BUILD)/paths_$$side.part $(PNR) $(ECO3_FLOW)/paths.tcl \
	      > $(ECO3_BUILD)/logs/paths_$${side}_$${corner}_$${mode}.log 2>&1 \
	      || { tail -n 10 $(ECO3_BUILD)/logs/paths_$${side}_$${corner}_$${mode}.log; exit 1; }; \
	    sed "s/^/$$side  /" $(ECO3_BUILD)/paths_$$side.part >> $@.new; \
	  done; done; \
	done
	@mv $@.new $@
	@cat $@

.PHONY: eco3-paths
eco3-paths: $(ECO3_PATHS)

# Hand-off constraints
# The hand-off SDC keeps dont_touch on the spare and tie cells that the fix
# left unused, and on the tie nets, which still hold their inputs.
ECO3_DONT_TOUCH = $(ECO3_BUILD)/spares_dont_touch.sdc

$(ECO3_DONT_TOUCH): $(ECO3_BUILD)/9_eco.v $(ECO3_BUILD)/spares_used.txt
	@{ echo "# Generated by flow/eco3.mk from $(ECO3_BUILD)/9_eco.v and $(ECO3_BUILD)/spares_used.txt; do not edit"; \
	  echo "# Spare and tie cells of release 1.2 that release 1.3's fix left unused"; \
	  grep -oE '^ +[A-Za-z0-9_]+ +spare_g[0-9]{2}_[a-z0-9]+_[0-9]+ ' $< | awk '{print $$2}' | sort -u \
	    | grep -vxF -f $(ECO3_BUILD)/spares_used.txt | awk '{printf "set_dont_touch [get_cells {%s}]\n", $$1}'; \
	  echo "set_dont_touch [get_nets spare_g*_low_*]"; } > $@.new
	@used=$$(grep -c . $(ECO3_BUILD)/spares_used.txt); kept=$$(grep -c '^set_dont_touch \[get_cells' $@.new); \
	  total=$$(grep -oE '^ +[A-Za-z0-9_]+ +spare_g[0-9]{2}_[a-z0-9]+_[0-9]+ ' $< | sort -u | wc -l); \
	  if [ $$((used + kept)) -ne $$total ]; then echo "eco3: $$used used and $$kept kept spares, of $$total"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# The mapping's proofs fail on their bad input: a patch whose flag is set by
# any TILE write, the particle path left out.
ECO3_MAP_CASE = tests/cases/eco3_patch_path_ignored

.PHONY: eco3-map-selftest
eco3-map-selftest: $(ECO3_BUILD)/1_synth.v $(ECO2_TOP)/9_eco.v $(ECO2_TOP)/9_eco.def
	@rm -rf $(ECO3_BUILD)/map_case && mkdir -p $(ECO3_BUILD)/map_case
	@$(PYTHON) $(ECO3_FLOW)/map_spares.py --patch $(ECO3_MAP_CASE)/patch.json --routed $(ECO2_TOP)/9_eco.v \
	  --def $(ECO2_TOP)/9_eco.def --new $(ECO3_BUILD)/1_synth.v --liberty $(ECO1_LIBS_SS) --settings $(ECO2_SETTINGS) \
	  --tcl $(ECO3_BUILD)/map_case/patch.tcl --report $(ECO3_BUILD)/map_case/mapping.txt \
	  --used $(ECO3_BUILD)/map_case/spares_used.txt --touched $(ECO3_BUILD)/map_case/nets_patched.txt \
	  > $(ECO3_BUILD)/map_case/map.log 2>&1; status=$$?; \
	verdict=$$(grep -h '^map_spares: \(PASS\|FAIL\)' $(ECO3_BUILD)/map_case/map.log | head -n 1); \
	if [ $$status -ne 0 ] && grep -qE -f $(ECO3_MAP_CASE)/expect <<< "$$verdict"; then \
	  echo "selftest map_spares: fails on $(ECO3_MAP_CASE) as it should: $$verdict"; \
	else \
	  tail -n 5 $(ECO3_BUILD)/map_case/map.log; \
	  echo "selftest map_spares: FAIL, not the expected failure on $(ECO3_MAP_CASE) (exit $$status)"; exit 1; \
	fi

# Picture of the foot with the spares in use
# Drawn from the GDS already in the build folder, like the other pictures,
# since it names the run whose layout it shows.
.PHONY: eco3-picture
eco3-picture:
	@test -f $(ECO3_BUILD)/9_final.gds || { echo "$(ECO3_BUILD)/9_final.gds is missing (make eco3)"; exit 1; }
	@mkdir -p $(ECO3_BUILD)/picture
	@awk 'NR == FNR { wanted[$$1] = 1; next } \
	  /^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && ($$2 in wanted) { for (i = 3; i <= NF; i++) if ($$i == "(") { \
	    printf "%s %s %.3f %.3f\n", $$2, $$3, $$(i + 1) / 1000, $$(i + 2) / 1000; break } }' \
	  $(ECO3_BUILD)/cells_rewired.txt $(ECO3_BUILD)/9_eco.def > $(ECO3_BUILD)/picture/rewired.txt
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(ECO3_FLOW)/foot_picture.py \
	  -rd gds_file=$(ECO3_BUILD)/9_final.gds -rd groups=$(ECO2_TOP)/cells_added.txt \
	  -rd used=$(ECO3_BUILD)/spares_used.txt -rd rewired=$(ECO3_BUILD)/picture/rewired.txt \
	  -rd picture=doc/foot_release_1_3.png -rd width=520 > $(ECO3_BUILD)/picture/picture.log 2>&1 \
	  || { tail -n 20 $(ECO3_BUILD)/picture/picture.log; exit 1; }
	@tail -n 1 $(ECO3_BUILD)/picture/picture.log
