# Setup margins of the top's two ECO stages, in ps. Both stages read this file's content as an
# input, so a changed margin redoes them.
#
# The repair stage on the routed top keeps more setup margin than the kit update costs, so that
# the update leaves the top with positive slack before its own ECO. On run 018's route the update
# cost 20.7 ps at SS (make whatif-top), and the route from the guides came out up to 14.6 ps worse
# than the repair's estimate, which leaves the nets that the repair made without parasitics. At
# 10 ps the repaired top read +14.4 ps on the stock kit and -6.3 ps under the update.
TOP_REPAIR_SETUP_MARGIN := 40
# The ECO under the kit update: at 10 ps its repair estimated +11.5 ps and its route -3.1 ps
# (run 018), so the margin covers that loss with room.
TOP_ECO_SETUP_MARGIN := 25
