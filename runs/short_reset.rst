One-cycle clk reset and the handshake across clk resets
=======================================================

Two protocol findings changed the spine's RTL after the first routed runs.

The handshake model, written to follow the RTL register by register, found three hazards when a clk reset falls in the middle of an exchange: a read could end without error with a torn result, a refused write could execute after a second reset, and a stale acknowledge could complete the next access. The common cause was that a clk reset dropped the acknowledge without the four-phase return while the pclk side still held it, and the clk side then answered the same request level again. Each request now carries a sequence bit that the clk side returns with its answer. The pclk side completes an access only with the answer to that request, and the clk side never answers a request twice. The model passes with the fix and fails on the scheme as it was built (models/README.rst lists each variant).

The testbench then replayed the models' counterexamples at the ports. A clk reset of exactly one cycle in full traffic failed::

  MISMATCH at 116085.312 ns: res_valid is 1 during a clk reset or restamp pass

The links were closed straight from the reset synchronizer, but the spine's flops take the reset one register later, so a one-cycle pulse reopened the links for a cycle before cand_ready and the output register were cleared. A candidate was accepted in that cycle and its result appeared in the restamp pass. The links now stay closed while either the synchronizer or the registered reset is active. The same run showed that an engine assertion could fire across a one-cycle reset in the project's simulator, which tests the disable only at the end of the attempt, so the assertion now requires the reset high in both of its cycles.

=====================================  ===================  =======
Run                                    Before               After
=====================================  ===================  =======
Handshake model, as built              fails (3 hazards)    passes
clk_reset_table, Verilator             fails                passes
clk_reset_table, the simulator         fails (assertion)    passes
All eleven bench runs, sign-off bench  14 of 15 items       15 of 15
=====================================  ===================  =======

The top was routed again on the handshake fix (spine RTL of commit f4d943a) and met timing with the same margins: setup +171.5 ps at SS and hold +9.2 ps at FF in the flow's extracted timing. The top was laid out again on the frozen RTL (run C4): setup +171.3 ps at SS and hold +5.5 ps at FF in the flow's extracted timing, 11,451 cells, no overflow and no router violation. On C4 the flat timing over both levels read +33.4 ps setup and +5.7 ps hold, the skew over every clk sink 57.3 ps at SS, the SLVT share 4.01%, and every chain shifted its pattern.
