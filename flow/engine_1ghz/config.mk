# Engine partition, 1.0 GHz grade: layout settings

# Take every setting of the 850 MHz engine, and change below only what the
# grade's run record shows that it needs
include $(dir $(lastword $(MAKEFILE_LIST)))../engine/config.mk

export DESIGN_NICKNAME = engine_1ghz
