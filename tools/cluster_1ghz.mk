# Cluster top, 1.0 GHz grade: the grade's engine views and boxed engines,
# as for the 850 MHz top
ENGINE_LEVEL := engine_1ghz
include $(ROOT)/tools/cluster.mk
