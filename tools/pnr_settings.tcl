# Repair must not buffer against crosstalk, which no limit asks for: at the top it added
# 26,050 buffers into and over the partitions and global routing then failed (logs/route_noise_cures.log).
set_signoff_parts -noise_cures 0
