# Bench tree of the 1.2 GHz grade
#
#   make grade-1200-tree   release 1.3's patched tree with eco/grade_1200_tb.patch
#
# The grade's patch only adds runs to release 1.3's bench, so that the bench's
# own runs, checks and bounds stand in the copy as released. A patch that
# removes or changes a line stops the build.

GRADE_1200_TREE ?= $(BUILD)/cdu_1200_tree
GRADE_1200_PATCH ?= eco/grade_1200_tb.patch

# Patched tree
# The copy is release 1.3's tree, which is made first. Its stamp of inputs
# stands for its patches and sources here.
$(GRADE_1200_TREE).inputs: STAMP_FILES = $(ECO3_TREE).inputs $(GRADE_1200_PATCH)
$(GRADE_1200_TREE).inputs: STAMP_SETTINGS = patch=$(GRADE_1200_PATCH)
$(GRADE_1200_TREE).inputs: $(ECO3_TREE)/stamp
$(GRADE_1200_TREE)/stamp: $(GRADE_1200_TREE).inputs
	@rm -rf $(GRADE_1200_TREE) && mkdir -p $(GRADE_1200_TREE)
	@cp -r $(addprefix $(ECO3_TREE)/,$(ECO1_COPIED)) $(GRADE_1200_TREE)/
	@removed=$$(awk '/^@@ / { split($$2, old, ","); left = old[2] == "" ? 1 : old[2]; next } \
	  left > 0 { if (/^-/) removed++; if (!/^[+]/) left--; } END { print removed + 0 }' $(GRADE_1200_PATCH)); \
	if [ $$removed -ne 0 ]; then echo "grade-1200: $(GRADE_1200_PATCH) removes lines ($$removed), so it is not an addition to the bench"; exit 1; fi
	@patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(GRADE_1200_TREE) < $(GRADE_1200_PATCH) \
	  || { echo "grade-1200: $(GRADE_1200_PATCH) does not apply to release 1.3's patched files"; exit 1; }
	@find $(GRADE_1200_TREE) -name '*.orig' -o -name '*.rej' | grep . && { echo "grade-1200: patch left stray files"; exit 1; } || true
	@echo "grade-1200: release 1.3's patched tree with $(GRADE_1200_PATCH)" > $@

.PHONY: grade-1200-tree
grade-1200-tree: $(GRADE_1200_TREE)/stamp
