# Buffers added by port buffering and timing-driven placement join the
# supplies here, so that the checks after global placement see every cell.
global_connect
