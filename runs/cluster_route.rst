Cluster from clock tree to sign-off
===================================

Run C3 took the top of run C2 through its clock tree, routing, fill and the GDS merge with the engine's layout, on the routed engine's views of run E5, and then through the full sign-off run.

The top's tree is built by its own script. It checks the structure it expects (on clk one root gate with 104 leaf gates, 203 ungated registers and the four engine pins, on pclk one root gate), builds both trees with RVT buffers, and reads each engine's insertion delay from its slow and fast views. The tree builder lines each engine pin up by the late insertion, so the script then moves each engine pin (delay buffers, or a driver higher in the tree) until the engine's registers arrive with the spine's mean at both corners. The engines started up to 43.2 ps off and ended within 11.4 ps, with 8 delay buffers.

On trial views the router's repair added 2,238 buffers against crosstalk, which no limit asks for. With that cure off it added 7.

===========================================  ===============  ===============
Figure                                       Flow             Sign-off
===========================================  ===============  ===============
Setup WNS, func, SS / FF                     +152.1 / +406.5  +160.9 / +403.0
Hold WNS, func, SS / FF                      +33.3 / +8.6     +32.5 / +8.4
Setup WNS, shift, SS / FF                    +678.9 / +932.3  +691.1 / +935.2
Overflow, router violations                  0, 0
Top skew, port skew, clock slew (TT)                          20, 7, 32.2 ps
Top clock latency at SS                                       509 ps
Cells                                        11,473
===========================================  ===============  ===============

The project's own checks on the same databases (routed engine of run E5):

::

  flat timing, both levels: worst setup +33.4 ps (func, SS), worst hold +8.6 ps (func, FF), TNS 0
  skew over 26,081 clk sinks: 54.9 ps at SS, 32.2 ps at FF (limit 100)
  SLVT share: 4.00% of 104,845 cells flat (engine 4.49%, top 4 of 11,473)
  idle standard-cell power: 1.287 mW against 18.691 mW, 6.88% (limit 15%)
  scan shift: every chain of both levels shifts its pattern after its traced length

The sign-off run failed on checks that the layout does not decide:

- mutants: 22 of 30 caught, as in the bench run;
- gatesim: the engine's assertions, simulated as RTL at the top, fired at 1 ns from random starts, before any reset. They are now armed only after a reset has been seen;
- crossings: the shift-mode entry for the resets matched nothing, because the func entry takes both inputs;
- levels: the engine's GDS had been streamed again after its own run, so no engine run judged the GDS in use;
- record: no recorded figures yet.

With the bump sources (M9 strap segments under 16 µm pads on a 50 µm pitch per rail) and each engine at its sign-off power of 29.05 mW, a separate run of the power and drop checks read 1.76% on VDD and 1.09% on VSS against the top's 2.5%. The run above fed the grid over all its straps and gave the engines no power, so its 0.16% does not count.
