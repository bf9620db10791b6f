# level: channel
# expect: register over 25 um
# Cluster 2 stands in the middle of the channel's south half. Its cells become fill again, as if
# it had never been placed, so that the component count stays right.
/^COMPONENTS /,/^END COMPONENTS/s/^\( *- \)spare_2_\([^ ]*\) [^ ]* /\1FILLER_spare_2_\2 FILLER_ASAP7_75t_R /
