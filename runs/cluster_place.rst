Cluster placement at 1176 ps
============================

The top was synthesized with the engines as black boxes (spine 8,745 cells) and placed on a die of 254.5 × 302.4 µm, with NW at R0, NE at MY, SW at MX and SE at R180, a plain channel of 4.3 µm between the engine rows and a spine column 24.0 µm wide. The engines were timed by an abstract of the placed engine made for this run, so these figures are estimates until the routed engine's views replace it.

The first run (C1) met timing but its placed check stopped on two unconstrained endpoints, the first stages of the two reset synchronizers::

  placed: setup WNS 127.3 ps, TNS 0.0 ps (slow); hold WNS 3.3 ps, TNS 0.0 ps (fast)
  placed: 1 problems

The reset inputs had a maximum-delay bound but no input delay, so the timer had no start point on them and left the synchronizer stages unconstrained. Each reset now has an input delay of 0 on its own clock in both modes, and the bound times its wire. Run C2 was clean::

  placed: 9970 cells, 3544 flops, 1916.3 um2 of cells, 91.7% of the core with the macros
  placed: 0 problems

=========================  =========  =========
Item                       C1         C2
=========================  =========  =========
Setup WNS (slow)           +127.3 ps  +127.3 ps
Hold WNS (fast)            +3.3 ps    +3.3 ps
Unconstrained endpoints    2          0
=========================  =========  =========

Scan chains 16 to 18 hold 1,135 clk flops each and chain 19 holds the 139 pclk flops, and none ends on a synchronizer's first stage. The early sign-off run on the placed DEF passed all of its checks (lock, taps, exceptions, constrained, sdc). The clock tree, routing and the engines' real views were not part of this run.
