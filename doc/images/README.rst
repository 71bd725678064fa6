Pictures
========

Generated files: ``make images`` writes them from the routed levels that ``make signoff`` builds, with ``scripts/readme_image.tcl`` and ``scripts/eco_image.tcl``. engine_final.png, cluster_final.png and eco_cells.png come from the clean-checkout build of release 1.2 (commit b6938af, runs E16 and P3), and the grade's two from runs GE1 and GC2 (commit 6c0d172), whose final DEFs equal those of the clean-checkout build of release 1.3 (runs GE2 and GC3). The derivative's three come from runs WE6 and WC3 (commits 5da9e11 and 6176acd), whose placed and final DEFs equal those of the clean-checkout build of release 1.5 (runs WE7 and WC4).

- engine_final.png: the routed engine, without the grid above M4.
- cluster_final.png: the routed top after the STATUS.IDLE ECO, without the grid above M4.
- engine_1ghz_final.png: the routed engine of the 1.0 GHz grade, without the grid above M4.
- cluster_1ghz_final.png: the routed top of the 1.0 GHz grade, without the grid above M4, shown in the README.
- engine_w32_floorplan.png: the placed engine of the 32-bit memory derivative, with its eight pairs of 256x32 macros and the channel between the halves of each pair, shown in the derivative's run record.
- engine_w32_final.png: the routed engine of the derivative, without the grid above M4.
- cluster_w32_final.png: the routed top of the derivative, without the grid above M4.
- eco_cells.png: the spine of the top after the ECO, cells only, with fill and decap hidden; the 34 cells that the released top does not hold (10 copied gates, 3 flops and 21 repair and hold buffers) are highlighted.

The ECO picture's step fails when no cell of the top after the ECO is new against the released top; it was seen to fail so with the top after the ECO given as the released one. The viewer's window returns no exit status, so make reads the step's log for the line that names the written picture.
