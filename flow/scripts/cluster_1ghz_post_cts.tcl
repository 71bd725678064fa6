# Grade top after the tree

# Walk the spine's chains in the order of the tree, so that most shift
# links join flops of one leaf and need no hold cells
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Timing repair as at 850 MHz
source $::env(FLOW_SCRIPTS)/cluster_post_cts.tcl
