1.0 GHz grade
=============

The 1.0 GHz grade builds release 1.2's function, with STATUS.IDLE synthesized in from the patched copy, at a clk period of 1000 ps (plan, section 1.0 GHz grade). Its levels are ``engine_1ghz`` and ``cluster_1ghz``, and their settings take release 1.2's whole. The only inputs that differ are the constraints: the period, the engine's port budgets of 600 ps outside the engine, the scan ports' 400 ps at the top in mode func, and the crossing and reset bounds of 1000 ps in both modes.

Runs GE1 (engine) and GC1 (top) are the first layouts of the grade, from the files of commit 6c0d172 with 8 threads for the engine and 6 for the top. Run GC2 is the top again from synthesis with 8 threads, the thread count of ``make signoff``. It gave a final DEF byte for byte equal to GC1's. The sign-off record of both configurations was written from GE1 and GC2, and the own checks ran on them.

The one attempt
---------------

The starting point was the engine's worst path at 850 MHz (run E16, SS, after the post-route ECO): ``e6_flags[3]`` through the operand select and a ripple of 13 FAx1 carry cells, an XOR, an AO332x2 that drives 18 loads and an AO222 into ``u_cache.g_entry[15].word[43]``, about 1,030 ps of data with the launch clock about 60 ps later than the capture clock. At 1000 ps that path would miss by about 125 ps. At the top, cand_valid into the enable of the spine's root clock gate kept +187 ps at 1176 ps, which leaves about 11 ps at 1000 ps.

Synthesis builds its carry networks for the clock that the constraints give, so the first attempt was the grade's constraints alone, with no other change to synthesis, layout or RTL. At 1000 ps synthesis used 876 full-adder and half-adder cells in the engine against 1,044 at 1176 ps, and built the update's sums with carry-lookahead logic. It gave 21,606 cells against 20,379, and its own estimate of the worst path fell from −65.9 ps at 1176 ps to −80.9 ps at 1000 ps before any repair.

The same path in run GE1, from the flow's extraction at SS::

  e6_flags[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)        462.1
  _23790_/Y (INVx4_ASAP7_75t_SL)                     474.8
  _23804_/Y (OR2x4_ASAP7_75t_SL)                     516.2
  rebuffer915/Y (BUFx6f_ASAP7_75t_L)                 553.0
  ...  17 cells of AO21, OAI21, OA21, OR2 and MAJ
  rebuffer1589/Y (BUFx3_ASAP7_75t_L)                1150.9
  _32489_/Y (AO222x2_ASAP7_75t_R)                   1230.9
  u_cache.g_entry[4].word[46]$_DFF_P_/D             1230.9   slack 51.3

The data now takes 844 ps from the launch clock, against about 1,030 ps. The forwarded value still fans out to the 16 cache entries through one buffer, and no VT or placement setting was needed for it.

==============================================  ==========  ==========  ==========  ==========
Stage (ps)                                      E16 engine  GE1 engine  P3 top      GC2 top
                                                1176 ps     1000 ps     1176 ps     1000 ps
==============================================  ==========  ==========  ==========  ==========
Placed, setup WNS at SS, ideal clocks           +87.8       +31.8       +133.4      +28.6
Global route, setup WNS at SS                   +17.8       +5.3        +163.4      +26.3
After the routed ECO, setup WNS at SS           +44.9       +20.7       +178.0      +44.7
Sign-off, setup at SS                           +50.8       +26.3       +187.0      +49.7
Sign-off, hold at FF                            +15.0       +14.9       +13.4       +13.9
==============================================  ==========  ==========  ==========  ==========

The top's figures for 1176 ps are release 1.1's layout (run C14), which the ECO of run P3 starts from, except the sign-off rows, which are P3's. The placed figure of GC2 is GC1's, because GC2 was run from synthesis to GDS without the placed report.

After the attempt the worst paths had moved. In the engine they are the request ports, now_tick[7] into e0_tick[7] at +26.3 ps and four more within 2 ps, each the port's buffer and four hold delay cells (261 ps at SS) that the minimum input delay of −20 ps asks for at FF. The longest register-to-register path, ``u_contexts.e3_context[2]`` into ``u_refill_group.e4_elapsed[10]``, keeps +24.8 ps in the flow's extraction and in flat timing. At the top, cand_valid into the root gate keeps +49.7 ps and cand_data[25] into ``u_spine.u_input.candidate_hit[2]`` +51.5 ps. Every path meets, so the grade was closed with no second attempt, no RTL change and no change to the floorplan, the tree or the repair settings.

Before the grade's plan was read by its reviewer, the two layouts had been built, but nothing had been changed for them. The review's five findings changed the plan and the documents only (design review, V1 to V5).

Figures against release 1.2
---------------------------

Release 1.2's figures are those of the clean-checkout run of b6938af (runs E16 and P3). The grade's are GE1 and GC2.

==============================================  =================  =================  ========
Figure                                          Release 1.2        1.0 GHz grade      Limit
==============================================  =================  =================  ========
Period (ps)                                     1176               1000
Engine setup WNS at SS, sign-off (ps)           +50.8              +26.3              0
Engine setup TNS at SS (ps)                     0                  0
Engine hold at FF, sign-off (ps)                +15.0              +14.9              0
Top setup WNS at SS, sign-off (ps)              +187.0             +49.7              0
Top setup TNS at SS (ps)                        0                  0
Top hold at FF, sign-off (ps)                   +13.4              +13.9              0
Flat setup, func SS (ps)                        +44.9              +24.8              0
Flat hold, SS / FF (ps)                         +33.7 / +15.1      +27.8 / +15.0      0
Spine-engine setup at SS, flat, worst (ps)      +464.1             +336.9             0
Spine-engine hold at FF, flat, worst (ps)       +70.4              +82.8              0
Engine cells, synthesized                       20,371             21,598             66,000
Engine cells, routed                            23,758             25,258
Top cells, synthesized                          8,547              8,516              36,000
Top cells, routed                               11,228             11,941
SLVT share, flat                                3.95%              3.84%              25%
SLVT share, engine / top                                           4.22% / 0.59%      25%
Full-load standard-cell power (mW)              18.920             22.005
Idle standard-cell power (mW)                   1.237              1.417
Idle share                                      6.54%              6.44%              15%
Engine power, sign-off (mW)                     29.07              33.65
Cluster power, sign-off (mW)                    117.4              135.9
IR drop summed, VDD / VSS                       2.013% / 1.326%    2.331% / 1.535%    3%
Skew over every clk sink, SS / FF (ps)          55.5 / 32.4        54.5 / 22.6        100
==============================================  =================  =================  ========

The synthesized counts are the sign-off's. Release 1.2's top rows are those of the top after the ECO, whose netlist was synthesized from the patched RTL at 1176 ps and whose layout is release 1.1's with the ECO's 34 cells. The grade's top was synthesized from the same RTL at 1000 ps and laid out in full, and it took 713 more cells, most of them hold buffers (1,913 after the routed ECO against 1,369 before it). The engine's power and the cluster's are the sign-off's averages over the workload run, with the SRAMs at 2.5 mW each at 850 MHz and 2.95 mW each in the grade, as the grade's limits scale them. Full-load and idle power are the idle-power check's, both measured at the level's own period.

Failures on the way
-------------------

- The floorplan check read each setting only from the level's own settings file, and failed on the grade's engine with ``MAX_ROUTING_LAYER is '', expected M6``, because the grade's file takes the engine's by an include. The check now follows the include (commit a8c9011), and passed on both grade levels.
- The first sign-off of each grade configuration failed its record check, as it must before the configuration has rows in runs/signoff.csv, and the top's failed its levels check as well, while the engine's report still said FAIL. Both were run again with ``--record`` (GE1 and GC2) and passed.
- ``make -n signoff`` runs the sign-off command and the own checks for real, because make runs every recipe line that calls make, and each half of the target is one such line. A dry run of the target therefore rebuilt nothing but overwrote sign-off reports. It was stopped, and the reports that it had touched were written again by the record runs above. The target and its halves now return at once when make is given -n (commit 17b76fb), which was seen to work on a dry run of ``make signoff``.

Not run
-------

- The grade's engine was not placed again with another seed, and no margin was traded for area. The engine's inputs keep about 26 ps between their SS maximum and their FF minimum (plan, section Budgets at 1.0 GHz).
- The grade's views were not timed against a chip's tree. The integration notes give the insertion delays that such a tree must meet.
