# Cluster top, 1.0 GHz grade: layout settings

# The engine views of the grade's engine, unless the make call names others
export ENGINE_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/engine_1ghz)

# Take every setting of the 850 MHz top, and change below only what the
# grade's run record shows that it needs
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk
