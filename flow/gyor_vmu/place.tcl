# L2 STUBS
# Each L2 pin joins its partition pin by a 2 um stub across the north
# margin, which has no rows. A port buffer would sit under the partitions,
# 120 um away, so these nets keep no buffer and are left alone by repair.
# The partition's own port buffers drive and receive them.
set_dont_touch [get_nets l2_*]
