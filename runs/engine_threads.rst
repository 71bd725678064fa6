Engine size and the thread-select path
======================================

The specification lets the engine have 4 to 6 contexts and asks for the count that brings the engine nearest 22,000 cells. The engine was synthesized at SS with each count, with registers kept as written.

=======  ======  =========  ===============  ==========================
THREADS  Cells   Registers  Slack estimate   Run
=======  ======  =========  ===============  ==========================
4        18,701  4,763      −83 ps           E1
5        19,440  5,197      −85 ps           E1 with THREADS 5
6        20,992  5,661      −112 ps          E2
=======  ======  =========  ===============  ==========================

THREADS is set to 6. The engine stays about 5% under the estimate at 6, and no logic was added to close the gap.

At 6 contexts the worst path ran from the E0 request register through the node compares, the count of older contexts that share a node, and the new context's ready count into the thread select that loads e3_context::

  Endpoint u_contexts.e3_context[2]$_DFF_P_/D, slack -111.8687
  Startpoint e0_op[0]$_DFF_P_/CLK, rising edge of clk

A context allocated in E0 always has a bank read outstanding, so it can never be selected in the next cycle. The select now takes the ready count of contexts that are not being allocated, computed apart from the allocated one's. This is the same function, and the compare and count no longer reach the select. The engine smoke test and the spine smoke test passed after the change.

=====================  ===========  ==========
Worst endpoint         Before (E2)  After (E3)
=====================  ===========  ==========
e3_context             −112 ps      −52 ps
Whole engine           −112 ps      −65 ps
=====================  ===========  ==========

The worst path is now the refill multiply (E4 to E5), which the placement repair closes (run E4). Slacks here are the synthesis estimate, by ideal clocks and fan-out wires before any repair.
