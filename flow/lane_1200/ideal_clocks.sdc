# The grade's constraints with ideal clocks, for timing a placed lane in a
# session that has set clock_tree_built
set ::clock_tree_built 0
source flow/sdc/cdu_lane_1200.sdc
