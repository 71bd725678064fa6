# Engine partition, 1.0 GHz grade: layout settings

# Take every setting of the 850 MHz engine, and change below only what the
# grade's run record shows that it needs
include $(dir $(lastword $(MAKEFILE_LIST)))../engine/config.mk

export DESIGN_NICKNAME = engine_1ghz

# Power recovery: leaves of the tree at a slower edge and in larger
# clusters, since the library's 37.5 ps bounded each leaf to about eight
# registers (runs/recovery_engine.rst)
export CTS_LEAF_SLEW = 60
export CTS_CLUSTER_SIZE = 64
export CTS_CLUSTER_DIAMETER = 40

# Move LVT and SLVT cells back to RVT on the routed level where their paths
# keep 20 ps of setup slack
export VT_RECOVERY_MARGIN = 20
