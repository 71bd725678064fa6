# Cluster top after the STATUS.IDLE ECO

# Take every setting of the released top, whose routed database the ECO
# starts from
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk
