Engine placement at 1176 ps
===========================

The engine netlist (THREADS 6, 20,216 cells) was floorplanned at 54.1% starting utilization on a core of 113.1 × 146.9 µm, scan-swapped, globally placed, stitched into four chains and placed again, all at 1176 ps with the slow and fast corners, 5% derates and 35 ps of setup uncertainty.

::

  placed: setup WNS 93.7 ps, TNS 0.0 ps (slow); hold WNS -15.2 ps, TNS -833.0 ps (fast)
  placed: 21934 cells, 5661 flops, 3933.6 um2 of cells, 57.5% of the core with the macros
  placed: 0 problems

The worst setup path runs in the refill unit, from the E5 product through the refill sum into the E6 operand (about 25 full adders, 911 ps of logic). The hold misses are on inputs into the E0 registers, which have a minimum input delay of −20 ps while the clock is still ideal; the clock tree stage repairs them.

The placed netlist was proved equal to the RTL by the equivalence check, with scan_en held at 0 and the scan outputs removed. The floorplan check passed: aspect 1.300, starting utilization 54.1%, all eight banks mirrored with 8.00 µm channels, every signal pin on the east edge, routing to M6, and four chains of 1,415 or 1,416 flops holding all 5,661 flops. The same check failed on a copy of the DEF with one bank turned, as it must.

Not yet run at this stage: the clock tree, routing, shift-mode timing in the flow, and the IR drop of the grid.
