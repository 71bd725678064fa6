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

# Build the tree from BUFx4 and BUFx8 below its root: BUFx12f and BUFx6f
# drew more internal power for the same leaves
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R

# Keep the repairs from the tree on to RVT and LVT. They had moved about
# 750 more cells to SLVT, on paths that RVT and LVT close as well.
export REPAIR_DONT_USE_CELLS += *_ASAP7_75t_SL

# Move LVT and SLVT cells to RVT, or SLVT to LVT, on the routed level where
# their paths keep 20 ps of setup slack
export VT_RECOVERY_MARGIN = 20
