# Pictures of release 1.2 with its spare groups boxed, drawn by `make eco2-pictures`

KLAYOUT ?= klayout
PICTURE_BUILD ?= build/pictures
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO2_FLOW ?= flow/eco2
ECO2_LANE ?= build/cdu_lane_eco2
ECO2_TOP ?= build/cdu_eco2

# Like the pictures of release 1.0, these are drawn from the GDS already in the
# build folders and never remake it, because each picture names the run whose
# layout it shows.
eco2_lane_gds = $(ECO2_LANE)/9_final.gds
eco2_lane_groups = $(ECO2_LANE)/cells_added.txt
eco2_top_gds = $(ECO2_TOP)/9_final.gds
eco2_top_groups = $(ECO2_TOP)/cells_added.txt

# eco2_picture(view, GDS, lane groups, top groups, picture, width)
define eco2_picture
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(ECO2_FLOW)/spares_picture.py \
	  -rd view=$(1) -rd gds_file=$(2) -rd bank_lef=$(BANK_LEF) -rd lane_groups=$(3) -rd top_groups=$(4) \
	  -rd picture=$(5) -rd width=$(6) > $(PICTURE_BUILD)/eco2_$(1)_picture.log 2>&1 \
	  || { tail -n 20 $(PICTURE_BUILD)/eco2_$(1)_picture.log; exit 1; }
	@tail -n 1 $(PICTURE_BUILD)/eco2_$(1)_picture.log
endef

# The spine is a strip 46 um wide and 360 um tall, drawn upright at about the
# lane picture's scale. At 400 pixels wide its picture would pass 900 kB.
.PHONY: eco2-pictures
eco2-pictures:
	@test -f $(eco2_lane_gds) || { echo "$(eco2_lane_gds) is missing (make eco2-lane)"; exit 1; }
	@test -f $(eco2_lane_groups) || { echo "$(eco2_lane_groups) is missing (make eco2-lane)"; exit 1; }
	@test -f $(eco2_top_gds) || { echo "$(eco2_top_gds) is missing (make eco2-top)"; exit 1; }
	@test -f $(eco2_top_groups) || { echo "$(eco2_top_groups) is missing (make eco2-top)"; exit 1; }
	@mkdir -p $(PICTURE_BUILD)
	$(call eco2_picture,assembled,$(eco2_top_gds),$(eco2_lane_groups),$(eco2_top_groups),doc/layout.png,560)
	$(call eco2_picture,lane,$(eco2_lane_gds),$(eco2_lane_groups),,doc/spares_lane.png,700)
	$(call eco2_picture,spine,$(eco2_top_gds),,$(eco2_top_groups),doc/spares_spine.png,240)
