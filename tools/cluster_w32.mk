# Cluster top, 32-bit memory derivative: the derivative engine's views and
# boxed engines, as for the 850 MHz top
ENGINE_LEVEL := engine_w32
include $(ROOT)/tools/cluster.mk
